# deliberate test bug: every load pin of one status cell's output is left open in a copy of the netlist
#
# python3 tests/faults/status_output_disconnected.py NETLIST CELL DAMAGED_NETLIST
# make scan-capture-cells CAPTURE_CELLS_NETLIST=DAMAGED_NETLIST must then report both faults of CELL as not detected
# and fail.

import re
import sys

netlist_path, cell, damaged_path = sys.argv[1:4]
text = open(netlist_path).read()

# Find the cell's output net
found = re.search(r"^\s*sg13g2_\w+\s+" + re.escape(cell) + r"\s*\((.*?)\);", text, re.S | re.M)
if found is None:
    sys.exit(f"fault: cell {cell} not found")
output = re.search(r"\.(X|Y)\(\s*([^()\s]+)\s*\)", found.group(1))
if output is None:
    sys.exit(f"fault: {cell} has no output X or Y")
net = output.group(2)

# Leave open every other pin on that net
count = 0


def cut(pin):
    global count
    count += 1
    return f".{pin.group(1)}()"


start, end = found.span()
pattern = re.compile(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)")
damaged = pattern.sub(cut, text[:start]) + text[start:end] + pattern.sub(cut, text[end:])
if count == 0:
    sys.exit(f"fault: {net} of {cell} has no load")
print(f"fault: {count} load pins of {net}, the output of {cell}, left open")
with open(damaged_path, "w") as output_file:
    output_file.write(damaged)
print(f"fault: written {damaged_path}")
