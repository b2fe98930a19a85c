# deliberate test bug: the first lockup latch is taken out of its chain in copies of the stitched netlist and the chain report, so the chain passes between clock trees without one
#
# python3 tests/faults/scan_lockup_removed.py NETLIST CHAIN_REPORT DAMAGED_NETLIST DAMAGED_REPORT
# scripts/scan_chains.py on DAMAGED_NETLIST and DAMAGED_REPORT must then stop at the change of clock.

import re
import sys

netlist_path, report_path, damaged_netlist_path, damaged_report_path = sys.argv[1:5]

# Drop the first lockup latch from the chain report
report = open(report_path).read()
latch = re.search(r"^  (scan_lockup_\S+)\n", report, re.M)
if latch is None:
    sys.exit("fault: no lockup latch in the chain report")
name = latch.group(1)
with open(damaged_report_path, "w") as output:
    output.write(report[:latch.start()] + report[latch.end():])

# Drive every load of the latch's output from the latch's input instead
text = open(netlist_path).read()
instance = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
if instance is None:
    sys.exit(f"fault: instance {name} not found")
data = re.search(r"\.D\(([^()]*)\)", instance.group(1)).group(1).strip()
output_net = re.search(r"\.Q\(([^()]*)\)", instance.group(1)).group(1).strip()
before, after = text[:instance.start()], text[instance.end():]
pattern = re.compile(r"(\.\w+\()\s*" + re.escape(output_net) + r"\s*\)")
damaged = pattern.sub(lambda found: found.group(1) + data + " )", before) + instance.group(0) + \
    pattern.sub(lambda found: found.group(1) + data + " )", after)
with open(damaged_netlist_path, "w") as output:
    output.write(damaged)
print(f"fault: {name} bypassed, its loads now on {data}")
