# deliberate test bug: a stray row 1 mm north of the die enlarges the core of a copy of the DEF, so utilization falls far below 56%
#
# python3 tests/faults/clock_report_stray_row.py DEF DAMAGED_DEF
# make clock-report CLOCK_DEF=DAMAGED_DEF must then fail on utilization.

import re
import sys

def_path, damaged_path = sys.argv[1:3]
lines = open(def_path).read().split("\n")

# Copy the first row, moved 1 mm above the die's top edge
die = next(line for line in lines if line.startswith("DIEAREA"))
top = int(re.findall(r"-?\d+", die)[3])
first_row = next(index for index, line in enumerate(lines) if line.startswith("ROW "))
fields = lines[first_row].split()
fields[1] = "ROW_STRAY"
fields[4] = str(top + 1000000)
lines.insert(first_row, " ".join(fields))
print(f"fault: added {lines[first_row]}")

with open(damaged_path, "w") as output:
    output.write("\n".join(lines))
print(f"fault: written {damaged_path}")
