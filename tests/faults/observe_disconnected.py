# deliberate test bug: the data inputs of every collar's observation flops are tied to 0 in a copy of the stitched netlist
#
# python3 tests/faults/observe_disconnected.py NETLIST DAMAGED_NETLIST
# make scan-capture CAPTURE_NETLIST=DAMAGED_NETLIST must then report as not detected every fault that a collar caught.

import re
import sys

netlist_path, damaged_path = sys.argv[1:3]
text = open(netlist_path).read()

# Find the observation flops and cut each one's D from its compression logic
pattern = re.compile(r"(\\u_collar_\w+\.observe\[\d+\]\S*\s*\([^;]*?\.D\()([^()]*)(\))", re.S)
count = 0


def tie(found):
    global count
    count += 1
    return found.group(1) + "1'b0" + found.group(3)


damaged = pattern.sub(tie, text)
if count == 0:
    sys.exit("fault: no observation flop found")
print(f"fault: D of {count} observation flops taken to 1'b0")
with open(damaged_path, "w") as output:
    output.write(damaged)
print(f"fault: written {damaged_path}")
