#!/usr/bin/env python3
"""Scan chain definition of rbs_top"""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"scan_chains: {text}")


def read(path):
    with open(path) as handle:
        return handle.read()


# Strip the escape of a Verilog or database name
def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


# Read the output functions and clock gate pins of each cell from Liberty
def read_liberty(path):
    cells = {}
    depth = 0
    cell = None
    pin = None
    for line in read(path).splitlines():
        opened = line.count("{")
        closed = line.count("}")
        header = re.match(r"\s*(cell|pin)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", line)
        if header and header.group(1) == "cell" and depth == 1:
            cell = {"outputs": {}, "gate_clock": None, "gate_output": None}
            cells[header.group(2)] = cell
        elif header and header.group(1) == "pin" and depth == 2 and cell is not None:
            pin = header.group(2)
        elif depth == 3 and cell is not None and pin is not None:
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute:
                key, value = attribute.groups()
                if key == "direction" and value == "output":
                    cell["outputs"].setdefault(pin, None)
                elif key == "function":
                    cell["outputs"][pin] = value
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell["gate_clock"] = pin
                elif key == "clock_gate_out_pin" and value == "true":
                    cell["gate_output"] = pin
        depth += opened - closed
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    if not cells:
        fail(f"no cells in {path}")
    return cells


# Return (input pin, inverted) of a buffer or inverter output, or None
def single_input(function):
    if function is None:
        return None
    found = re.fullmatch(r"(!?)\(?(\w+)\)?|!\((\w+)\)", function.replace(" ", ""))
    if found is None:
        return None
    if found.group(3):
        return found.group(3), True
    return found.group(2), found.group(1) == "!"


# Read ports, instances and assignments of a flat netlist
def read_netlist(path, top):
    text = read(path)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if module is None:
        fail(f"no module {top} in {path}")
    body = re.sub(r"//[^\n]*", "", module.group(1))
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = plain_name(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if direction == "input" else outputs).update(bits)
    assigns = {plain_name(left): plain_name(right)
               for left, right in re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", body)}
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(),{}\s]*)\s*\)", connections):
            if net:
                pins[pin] = plain_name(net)
        instances[plain_name(name)] = (master, pins)
    if not instances:
        fail(f"no instances in {top} of {path}")
    return inputs, outputs, assigns, instances


class Netlist:
    def __init__(self, path, top, cells):
        self.inputs, self.outputs, self.assigns, self.instances = read_netlist(path, top)
        self.cells = cells
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)

    # Follow a net back through buffers, inverters and clock gates to a port or another cell's output
    def source(self, net, through_gates):
        inverted = False
        seen = set()
        while True:
            if net in seen:
                fail(f"the net {net} lies on a loop of buffers")
            seen.add(net)
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net in self.inputs:
                return ("port", net, None), inverted
            if net not in self.drivers:
                fail(f"nothing in the netlist drives {net}")
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            cell = self.cells[master]
            passed = single_input(cell["outputs"].get(pin))
            if passed and passed[0] in pins:
                net = pins[passed[0]]
                inverted ^= passed[1]
            elif through_gates and cell["gate_output"] == pin and cell["gate_clock"] in pins:
                net = pins[cell["gate_clock"]]
            else:
                return (name, pin, master), inverted

    # Return the clock port that reaches a pin, marked when it arrives inverted
    def clock_of(self, name, pin):
        master, pins = self.instances[name]
        if pin not in pins:
            fail(f"{name} has no {pin} connection")
        (kind, port, _), inverted = self.source(pins[pin], True)
        if kind != "port":
            fail(f"the {pin} pin of {name} is driven by {kind}, not by a clock port")
        return port, inverted


# Read the chain report of placement: chain number, ports and members in shift order
def read_report(path):
    chains = []
    for line in read(path).splitlines():
        header = re.match(r"chain (\d+) (\S+) (\S+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "in": plain_name(header.group(2)),
                           "out": plain_name(header.group(3)), "members": []})
        elif line.startswith("  ") and chains:
            chains[-1]["members"].append(plain_name(line))
        elif line.strip():
            fail(f"unparsed line in {path}: {line}")
    if not chains:
        fail(f"no chains in {path}")
    return chains


# Read the clock periods and the case analysis of a mode's constraints
def read_mode(path):
    text = read(path)
    periods = {}
    for name, period in re.findall(r"create_clock\s+-name\s+\{?(\w+)\}?\s+-period\s+([\d.]+)", text):
        periods[name] = float(period)
    cases = {}
    for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text):
        cases[port] = int(value)
    for name in ("clk_core", "clk_cfg", "tck"):
        if name not in periods:
            fail(f"no clock {name} in {path}")
    for port in ("scan_en", "test_mode"):
        if port not in cases:
            fail(f"no case analysis of {port} in {path}")
    return periods, cases


# Read the levels that a scan testbench holds at the ports, and the clocks that it toggles
def read_bench(path, held):
    text = read(path)
    tied = {port: int(value) for port, value in re.findall(r"\.(\w+)\(1'b([01])\)", text)}
    toggled = set()
    for block in re.findall(r"always\s+#\(?\s*\w+\s*\)?\s*begin(.*?)end", text, re.S):
        toggled.update(re.findall(r"(\w+)\s*=\s*~\s*\1\s*;", block))
    for port in held:
        if port not in tied:
            fail(f"{path} does not hold {port} at a constant level")
    if not toggled:
        fail(f"{path} toggles no clock")
    return tied, toggled


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain definition of rbs_top")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--shift-constraints", required=True)
    parser.add_argument("--capture-constraints", required=True)
    parser.add_argument("--shift-bench", required=True)
    parser.add_argument("--capture-bench", required=True)
    parser.add_argument("--top", default="rbs_top")
    arguments = parser.parse_args()

    # Read the sources
    print(f"scan_chains: reading {arguments.liberty}")
    cells = read_liberty(arguments.liberty)
    print(f"scan_chains: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top, cells)
    print(f"scan_chains: {len(netlist.instances)} instances, {len(netlist.inputs)} input and "
          f"{len(netlist.outputs)} output bits")
    chains = read_report(arguments.report)
    shift_periods, shift_cases = read_mode(arguments.shift_constraints)
    capture_periods, capture_cases = read_mode(arguments.capture_constraints)
    held = ("tck", "tms", "rst_core_n", "rst_cfg_n", "trst_n")
    tied, toggled = read_bench(arguments.shift_bench, held + ("scan_en", "test_mode"))
    capture_tied, capture_toggled = read_bench(arguments.capture_bench, held + ("test_mode",))

    # Check the setup of the testbenches against the constraints
    for port in ("scan_en", "test_mode"):
        if tied[port] != shift_cases[port]:
            fail(f"the shift testbench holds {port} at {tied[port]}, the shift constraints at {shift_cases[port]}")
    if capture_tied["test_mode"] != capture_cases["test_mode"]:
        fail(f"the capture testbench holds test_mode at {capture_tied['test_mode']}, the capture constraints at "
             f"{capture_cases['test_mode']}")
    if capture_toggled != toggled:
        fail(f"the shift testbench pulses {sorted(toggled)}, the capture testbench {sorted(capture_toggled)}")
    if shift_cases["scan_en"] != 1 or capture_cases["scan_en"] != 0:
        fail("scan_en is not 1 in shift and 0 in capture")
    pulsed = sorted(toggled & {"clk_core", "clk_cfg", "tck"})
    for clock in pulsed:
        if shift_periods[clock] != capture_periods[clock]:
            fail(f"{clock} has {shift_periods[clock]} ns in shift and {capture_periods[clock]} ns in capture")

    # Trace each chain in the final netlist from its scan output back to its scan input
    # The cells found must be those of the chain report, in its order, so that no stage after placement has
    # reordered, dropped or bypassed a cell. Buffers and delay cells that repair added are passed over.
    rows = {}
    for chain in chains:
        members = chain["members"]
        for name in members:
            if name not in netlist.instances:
                fail(f"chain {chain['index']}: {name} of the chain report is not in the netlist")
        if chain["out"] not in netlist.outputs or chain["in"] not in netlist.inputs:
            fail(f"chain {chain['index']}: no port {chain['out']} or {chain['in']} in the netlist")
        traced = []
        (name, pin, master), inverted = netlist.source(chain["out"], False)
        while name != "port":
            if inverted:
                fail(f"chain {chain['index']}: an inverter lies on the scan path after {name}")
            traced.append(name)
            if len(traced) > len(members) + 1:
                fail(f"chain {chain['index']}: the traced path is longer than the chain report")
            master, pins = netlist.instances[name]
            data_pin = "SCD" if "SCD" in pins else "D"
            (name, pin, master), inverted = netlist.source(pins[data_pin], False)
        if pin != chain["in"]:
            fail(f"chain {chain['index']}: the path starts at {pin}, not at {chain['in']}")
        traced.reverse()
        if traced != members:
            for position, (expected, found) in enumerate(zip(members, traced)):
                if expected != found:
                    break
            else:
                position = min(len(members), len(traced))
            fail(f"chain {chain['index']}: the netlist differs from the chain report at position {position} "
                 f"({len(traced)} cells traced, {len(members)} reported)")

        # Give each cell its clock, and check the lockup latches at every change of clock
        chain_rows = []
        for name in members:
            master, pins = netlist.instances[name]
            if "GATE_N" in pins:
                clock, inverted = netlist.clock_of(name, "GATE_N")
                kind = "lockup"
            elif "CLK" in pins:
                clock, inverted = netlist.clock_of(name, "CLK")
                kind = "flop"
            else:
                fail(f"chain {chain['index']}: {name} ({master}) has neither a clock nor a gate pin")
            if clock not in pulsed:
                fail(f"chain {chain['index']}: {name} is clocked by {clock}, which does not pulse in shift")
            if inverted:
                fail(f"chain {chain['index']}: the clock of {name} arrives inverted")
            chain_rows.append([name, master, clock, kind])
        for position, row in enumerate(chain_rows):
            if row[3] == "lockup":
                before = chain_rows[position - 1] if position > 0 else None
                after = chain_rows[position + 1] if position + 1 < len(chain_rows) else None
                if before is None or after is None or "lockup" in (before[3], after[3]):
                    fail(f"chain {chain['index']}: the lockup latch {row[0]} does not stand between two flops")
                if before[2] == after[2] or row[2] != before[2]:
                    fail(f"chain {chain['index']}: the lockup latch {row[0]} stands at no change of clock")
            elif position > 0 and chain_rows[position - 1][3] == "flop" and chain_rows[position - 1][2] != row[2]:
                fail(f"chain {chain['index']}: {row[0]} on {row[2]} follows a flop on {chain_rows[position - 1][2]} "
                     f"without a lockup latch")
        rows[chain["index"]] = chain_rows
        flops = sum(1 for row in chain_rows if row[3] == "flop")
        latches = len(chain_rows) - flops
        print(f"scan_chains: chain {chain['index']} from {chain['in']} to {chain['out']}, {flops} flops and "
              f"{latches} lockup latches, order matches the netlist")

    # Write the definition
    lengths = [sum(1 for row in rows[chain["index"]] if row[3] == "flop") for chain in chains]
    period = shift_periods[pulsed[0]]
    width = max(len(row[0]) for chain_rows in rows.values() for row in chain_rows) + 2
    with open(arguments.output, "w") as handle:
        write = handle.write
        write("Scan chain definition of rbs_top\n")
        write("Generated by scripts/scan_chains.py from the final netlist, the chain report of placement, the scan\n")
        write("mode constraints written from the final database and the scan testbenches.\n\n")

        write("Test setup\n")
        write(f"{'Port':<14}{'Shift':<30}Capture\n")
        write(f"{'test_mode':<14}{shift_cases['test_mode']:<30}{capture_cases['test_mode']}\n")
        write(f"{'scan_en':<14}{shift_cases['scan_en']:<30}{capture_cases['scan_en']}\n")
        for clock in pulsed:
            text = f"pulses, {shift_periods[clock]:g} ns ({1000 / shift_periods[clock]:g} MHz)"
            write(f"{clock:<14}{text:<30}one pulse, {capture_periods[clock]:g} ns cycle\n")
        for port in held:
            write(f"{port:<14}{'held at ' + str(tied[port]):<30}held at {capture_tied[port]}\n")
        write("\n")
        write("The clocks that pulse rise together and are active on the rising edge. The tester applies scan_in\n")
        write(f"and strobes scan_out {period / 2:g} ns after each rising edge, at the falling edge. The TAP is not on the\n")
        write("chains and stays in reset. A lockup latch passes its bit on in the same cycle and adds no shift cycle.\n\n")

        write("Order\n")
        write("Cells are listed in shift order, from the cell next to scan_in to the cell that drives scan_out.\n")
        write("The generator traced every scan input in the final netlist back to the cell before it, through the\n")
        write("buffers and delay cells that repair added, and stopped on any difference from the chain report.\n")
        write("That the chains shift in this order after the clock tree, repair and ECO stages is shown by the scan\n")
        write("shift check on the routed netlist (make scan with SCAN_NETLIST set to the final netlist). The scan\n")
        write("results view repeats it with the chains of this file, without delays and with those of the slow and\n")
        write("fast corners.\n\n")

        write(f"{'Chain':<7}{'scan_in':<13}{'scan_out':<13}{'Flops':<7}Lockup latches\n")
        for chain, length in zip(chains, lengths):
            latches = len(rows[chain["index"]]) - length
            write(f"{chain['index']:<7}{chain['in']:<13}{chain['out']:<13}{length:<7}{latches}\n")
        write(f"{'Total':<33}{sum(lengths):<7}{sum(len(rows[c['index']]) for c in chains) - sum(lengths)}\n\n")

        write("Each chain gives its cells with their master and clock.\n")
        for chain, length in zip(chains, lengths):
            write(f"\nchain {chain['index']} {chain['in']} {chain['out']} length {length}\n")
            for name, master, clock, kind in rows[chain["index"]]:
                note = f"lockup latch, open while {clock} is low" if kind == "lockup" else ""
                write(f"  {name:<{width}}{master:<18}{clock:<10}{note}".rstrip() + "\n")
    print(f"scan_chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, wrote {arguments.output}")


if __name__ == "__main__":
    main()
