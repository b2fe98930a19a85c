# deliberate test bug: the top BIST address bit of macro 5 (u_layout1) is tied to 0 in a copy of the netlist, so its upper half aliases the lower
#
# python3 tests/faults/mbist_address_stuck.py NETLIST DAMAGED_NETLIST
# make mbist MBIST_NETLIST=DAMAGED_NETLIST must then fail on macro 5 with first failing address 256.

import re
import sys

netlist_path, damaged_path = sys.argv[1:3]
text = open(netlist_path).read()

# Find the macro's address bus on its BIST port, most significant bit first
instance = re.search(r"\\u_layout1\.u_macro\s*\(.*?\);", text, re.S)
if instance is None:
    sys.exit("fault: u_layout1.u_macro not found")
address = re.search(r"\.A_BIST_ADDR\(\{\s*([^,]*?)\s*,", instance.group(0))
if address is None:
    sys.exit("fault: A_BIST_ADDR of u_layout1.u_macro not found")
print(f"fault: A_BIST_ADDR[8] of u_layout1.u_macro taken from {address.group(1)} to 1'b0")

start = instance.start() + address.start(1)
end = instance.start() + address.end(1)
with open(damaged_path, "w") as output:
    output.write(text[:start] + "1'b0" + text[end:])
print(f"fault: written {damaged_path}")
