# deliberate test bug: the written func constraints give clk_core 0.35 ns of setup uncertainty instead of 0.25 ns, in a copy of the constraint views
#
# python3 tests/faults/sdc_uncertainty.py VIEWS_DIR DAMAGED_DIR
# scripts/check_mode_sdc.tcl with VIEWS_DIR=DAMAGED_DIR must then fail on the setup slack of func.

import pathlib
import re
import shutil
import sys

views, damaged = (pathlib.Path(argument) for argument in sys.argv[1:3])
damaged.mkdir(parents=True, exist_ok=True)
for sdc in views.glob("rbs_top_*.sdc"):
    shutil.copy(sdc, damaged / sdc.name)

func = damaged / "rbs_top_func.sdc"
text = func.read_text()
changed, count = re.subn(r"set_clock_uncertainty -setup 0\.2500 clk_core\b", "set_clock_uncertainty -setup 0.3500 clk_core", text)
if count != 1:
    sys.exit(f"fault: the setup uncertainty of clk_core found {count} times in {func}")
func.write_text(changed)
print(f"fault: written {func} with 0.35 ns of setup uncertainty on clk_core")
