# deliberate test bug: the first flop of chain 0 is bypassed in a copy of the stitched netlist, so that chain is one cycle short
#
# python3 tests/faults/scan_bypass_flop.py NETLIST CHAIN_REPORT DAMAGED_NETLIST
# make scan SCAN_NETLIST=DAMAGED_NETLIST must then fail on chain 0.

import re
import sys

netlist_path, report_path, damaged_path = sys.argv[1:4]

# Take the first two flops of chain 0
members = []
with open(report_path) as report:
    in_first_chain = False
    for line in report:
        if line.startswith("chain "):
            in_first_chain = line.split()[1] == "0"
        elif in_first_chain and line.startswith("  ") and not line.strip().startswith("scan_lockup_"):
            members.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
first, second = members[:2]
print(f"fault: {second} takes its scan input from ahead of {first}")


# Find an instance's connection block in the netlist
def instance_block(text, name):
    pattern = re.compile(r"\s(?:\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\((.*?)\);", re.S)
    found = pattern.search(text)
    if found is None:
        sys.exit(f"fault: instance {name} not found")
    return found


text = open(netlist_path).read()
first_scan_input = re.search(r"\.SCD\(([^()]*)\)", instance_block(text, first).group(1)).group(1)
block = instance_block(text, second)
damaged = re.sub(r"\.SCD\([^()]*\)", ".SCD(" + first_scan_input + ")", block.group(0), count=1)
with open(damaged_path, "w") as output:
    output.write(text[:block.start()] + damaged + text[block.end():])
print(f"fault: written {damaged_path}")
