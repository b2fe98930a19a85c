# deliberate test bug: the wire delay into one pin is 6 ns longer (or --late NS) in a copy of the SDF, so that a run with those delays fails
#
# python3 tests/faults/sdf_late_net.py SDF DAMAGED_SDF --chain-report CHAIN_REPORT
#   delays the clock of the second flop of chain 0; make scan-results SCAN_SDF=max:DAMAGED_SDF must then fail on
#   chain 0, and with --late 1.15 on the timing checks of that flop as well.
# python3 tests/faults/sdf_late_net.py SDF DAMAGED_SDF --pin u_heads.u_macro/A_BIST_CLK
#   delays that macro's BIST clock; make mbist with MBIST_SDF=max:DAMAGED_SDF must then fail.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf")
parser.add_argument("damaged")
choice = parser.add_mutually_exclusive_group(required=True)
choice.add_argument("--chain-report")
choice.add_argument("--pin")
parser.add_argument("--late", type=float, default=6.0)
arguments = parser.parse_args()
LATE_NS = arguments.late

# Take the pin, or the clock pin of the second flop of chain 0
if arguments.pin:
    pin = arguments.pin
else:
    members = []
    with open(arguments.chain_report) as report:
        in_first_chain = False
        for line in report:
            if line.startswith("chain "):
                in_first_chain = line.split()[1] == "0"
            elif in_first_chain and line.startswith("  ") and not line.strip().startswith("scan_lockup_"):
                members.append(line.split()[0].replace("\\[", "[").replace("\\]", "]"))
    pin = members[1] + "/CLK"
instance, pin_name = pin.rsplit("/", 1)
sdf_name = re.sub(r"([.\[\]$])", r"\\\1", instance) + "/" + pin_name
print(f"fault: the wire into {pin} made {LATE_NS} ns longer")


# Add the delay to every value of a delay triple
def later(triple):
    values = triple.group(1).split(":")
    return "(" + ":".join(f"{float(value) + LATE_NS:.4f}" if value else "" for value in values) + ")"


text = open(arguments.sdf).read()
pattern = re.compile(r"(\(INTERCONNECT \S+ " + re.escape(sdf_name) + r" )(.*)\)")
found = pattern.search(text)
if found is None:
    sys.exit(f"fault: no interconnect delay to {sdf_name}")
damaged = found.group(1) + re.sub(r"\(([-0-9.:]*)\)", later, found.group(2)) + ")"
with open(arguments.damaged, "w") as output:
    output.write(text[:found.start()] + damaged + text[found.end():])
print(f"fault: written {arguments.damaged}")
