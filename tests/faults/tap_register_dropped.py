# deliberate test bug: MBIST_STATUS loses the bit that tdi enters in a copy of the TAP, so the code selects no register of known length
#
# python3 tests/faults/tap_register_dropped.py rtl/rbs_tap.sv DAMAGED_TAP
# python3 scripts/tap_map.py DAMAGED_TAP rtl/rbs_pkg.sv MAP must then stop, naming IR_MBIST_STATUS.

import re
import sys

tap_path, damaged_path = sys.argv[1:3]
text = open(tap_path).read()
damaged, count = re.subn(r"\n\s*IR_MBIST_STATUS:\s*dr_shifted\[[^\]]+\]\s*=\s*tdi;", "", text)
if count != 1:
    sys.exit(f"fault: the shift of MBIST_STATUS found {count} times in {tap_path}")
with open(damaged_path, "w") as output:
    output.write(damaged)
print(f"fault: written {damaged_path} without the shift of MBIST_STATUS")
