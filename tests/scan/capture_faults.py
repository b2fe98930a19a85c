#!/usr/bin/env python3
"""Scan capture of stuck-at faults on the functional SRAM inputs"""

import argparse
import collections
import itertools
import math
import os
import random
import re
import subprocess
import sys
import time

FUNCTIONAL = re.compile(r"^[AB]_(MEN|WEN|REN|ADDR|DIN|BM)$")
TIE_CELLS = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}

# Inputs that the capture bench holds, all others draw a new random value for each pattern
HELD_INPUTS = {"test_mode": 1, "scan_en": 0, "rst_core_n": 1, "rst_cfg_n": 1, "trst_n": 0, "tick": 0, "tck": 0,
               "tms": 1, "tdi": 0}

# Expected number of detectable faults that the patterns leave unexcited, over the whole list
ESCAPE_BOUND = 0.05


def pin_name(pin, index, width):
    return pin if width == 1 else f"{pin}[{index}]"


def plain(name):
    return name.lstrip("\\").strip()


class Netlist:
    """Cells, pins and nets of a flat gate-level netlist"""

    instance_pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)

    def __init__(self, path, libraries):
        self.text = open(path).read()
        self.outputs = read_outputs(libraries)
        self.cells = {}
        self.spans = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)

        # Read each instance with its connections, buses most significant bit first
        for found in self.instance_pattern.finditer(self.text):
            kind, name, connections = found.group(1), plain(found.group(2)), found.group(3)
            if kind not in self.outputs:
                sys.exit(f"capture: no model gives the pins of {kind}")
            pins = {}
            for pin, expression in self.pin_pattern.findall(connections):
                expression = expression.strip()
                nets = [part.strip() for part in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
                pins[pin] = nets
            self.cells[name] = (kind, pins)
            self.spans[name] = (found.start(), found.end())

        # Connect nets to drivers and loads
        for name, (kind, pins) in self.cells.items():
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if net == "":
                        continue
                    bit = pin_name(pin, len(nets) - 1 - position, len(nets))
                    if pin in self.outputs[kind]:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, bit))
        for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+ |\S+)\s*;", self.text, re.M):
            self.loads[net.strip()].append(("port", port))
        print(f"capture: {len(self.cells)} cells in {path}")

    def kind(self, name):
        return self.cells[name][0] if name in self.cells else "port"

    # Chance that a net is 1 in the capture cycle, with every scan flop loaded at random
    # Gate inputs count as independent, so reconvergent logic is estimated. Constants from held inputs, tie cells
    # and flops held in reset are exact.
    def probability(self, net, functions, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            inputs, evaluate = self.evaluation(current, functions)
            waiting = [source for source in inputs if source not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = evaluate([memo[source] for source in inputs])
            stack.pop()
        return memo[net]

    # Return the nets that a net's value depends on, and how it follows from their chances
    def evaluation(self, net, functions):
        constant = re.match(r"1'b([01])$", net)
        if constant:
            return [], lambda values: float(constant.group(1))
        if net not in self.driver:
            port = re.sub(r"\[\d+\]$", "", plain(net))
            return [], lambda values: float(HELD_INPUTS.get(port, 0.5))
        name, pin = self.driver[net]
        kind, pins = self.cells[name]
        if kind in TIE_CELLS:
            return [], lambda values: float(TIE_CELLS[kind])
        if kind.startswith("sg13g2_dfrbpq") and "RESET_B" in pins:
            reset = pins["RESET_B"][0]
            return [reset], lambda values: 0.0 if values[0] == 0.0 else 0.5
        function = functions.get(kind, {}).get(pin)
        if function is None:
            return [], lambda values: 0.5
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)) - {"and", "or", "not"})
        sources = [pins[input_pin][0] for input_pin in names]
        expression = compile(function.strip(), kind, "eval")

        def evaluate(values):
            total = 0.0
            for bits in itertools.product((0, 1), repeat=len(names)):
                weight = 1.0
                for bit, value in zip(bits, values):
                    weight *= value if bit else 1.0 - value
                if weight and eval(expression, {}, dict(zip(names, bits))):
                    total += weight
            return total

        return sources, evaluate

    def macros(self):
        return sorted(name for name, (kind, pins) in self.cells.items() if kind.startswith("RM_"))

    def net_of(self, macro, port, pin, index):
        nets = self.cells[macro][1].get(f"{port}_{pin}")
        if nets is None:
            return None
        return nets[len(nets) - 1 - (index or 0)]

    # Follow a net forward to the scan flops that capture it in one cycle
    # A net that reaches a scan input, scan enable, reset, unswitched clock, latch or plain flop disturbs the shift.
    # Test mode blocks the macros, so a net passes through them to their outputs only when the caller asks for caution.
    def cone(self, start, through_macros):
        affected = set()
        observers = set()
        shift = False
        seen = {start}
        stack = [(start, False)]
        while stack:
            net, clock = stack.pop()
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                following = []
                if kind == "port":
                    shift = True
                elif kind.startswith("sg13g2_sdf"):
                    affected.add(name)
                    if pin == "D" and ".observe[" in name:
                        observers.add(name)
                    if pin not in ("D", "CLK") or (pin == "CLK" and not clock):
                        shift = True
                elif kind.startswith("sg13g2_df") or kind.startswith("sg13g2_dll"):
                    shift = True
                elif kind.startswith("sg13g2_slgcp"):
                    if pin == "GATE":
                        following = [(self.cells[name][1]["GCLK"][0], True)]
                    else:
                        shift = True
                elif kind.startswith("RM_"):
                    if through_macros:
                        pins = self.cells[name][1]
                        following = [(out, clock) for out in pins.get("A_DOUT", []) + pins.get("B_DOUT", [])]
                else:
                    pins = self.cells[name][1]
                    following = [(pins[out][0], clock) for out in self.outputs[kind] if out in pins]
                for out, out_clock in following:
                    if out and out not in seen:
                        seen.add(out)
                        stack.append((out, out_clock))
        return affected, observers, shift

    # Walk back through repeaters to the first net that a collar observes
    def observed_upstream(self, net):
        for steps in range(1, 12):
            name, pin = self.driver.get(net, ("port", ""))
            kind = self.kind(name)
            if not re.match(r"sg13g2_(buf|inv)_", kind):
                return None
            net = self.cells[name][1]["A"][0]
            if self.cone(net, False)[1]:
                return net, steps
        return None


# Read the output pins of each cell from its simulation model
def read_outputs(libraries):
    outputs = {}
    for path in libraries:
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(part.strip() for part in found.group(1).split(","))
    return outputs


# Read the function of each combinational output from the Liberty file, as a Python expression
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            function = found.group(1)
            if re.search(r"\bIQN?\b", function):
                continue
            function = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
            functions[cell][pin] = function
    if not functions:
        sys.exit(f"capture: no cell functions read from {path}")
    return functions


class Fault:
    def __init__(self, net, value, pins, driver, tie):
        self.net = net
        self.value = value
        self.pins = pins
        self.driver = driver
        self.tie = tie
        self.affected = set()
        self.observers = set()
        self.shift = False
        self.detection = None
        self.unknown = 0
        self.excitation = None

    def name(self):
        return f"{self.pins[0]} stuck-at-{self.value}"


# Count the functional input nets of every macro by what captures them
def census(netlist):
    print("capture: functional input pins of each macro: all, tied, observed by a collar, by other flops, on a shift path, "
          "by none")
    totals = collections.Counter()
    for macro in netlist.macros():
        counts = collections.Counter()
        for pin, nets in netlist.cells[macro][1].items():
            if not FUNCTIONAL.match(pin):
                continue
            for net in nets:
                counts["pins"] += 1
                driver = netlist.driver.get(net, ("port", ""))[0]
                if netlist.kind(driver) in TIE_CELLS or net.startswith("1'b"):
                    counts["tied"] += 1
                    if netlist.cone(net, False)[1]:
                        counts["tied observed"] += 1
                    continue
                affected, observers, shift = netlist.cone(net, False)
                if shift:
                    counts["shift"] += 1
                elif observers:
                    counts["collar"] += 1
                elif affected:
                    counts["flops"] += 1
                else:
                    counts["none"] += 1
        totals.update(counts)
        print(f"capture:   {plain(macro).split('.')[0]:<10} {counts['pins']:4} {counts['tied']:4} {counts['collar']:4} "
              f"{counts['flops']:4} {counts['shift']:4} {counts['none']:4}")
    driven = totals["pins"] - totals["tied"]
    print(f"capture:   {'all':<10} {totals['pins']:4} {totals['tied']:4} {totals['collar']:4} {totals['flops']:4} "
          f"{totals['shift']:4} {totals['none']:4}")
    print(f"capture: {totals['collar']} of {driven} driven functional input pins reach a collar's observation flop, "
          f"{totals['collar'] + totals['flops'] + totals['shift']} reach any scan flop, {totals['none']} reach none")
    print(f"capture: {totals['tied observed']} of {totals['tied']} tied functional input pins reach an observation flop")


# List a fault for each value on every net that drives a functional macro input, tie nets included
def fault_list(netlist):
    faults = {}
    for macro in netlist.macros():
        for pin, nets in sorted(netlist.cells[macro][1].items()):
            if not FUNCTIONAL.match(pin):
                continue
            for position, net in enumerate(nets):
                label = f"{plain(macro).split('.')[0]} {pin_name(pin, len(nets) - 1 - position, len(nets))}"
                driver = netlist.driver.get(net)
                if driver is None:
                    sys.exit(f"capture: net {net} of {label} has no driver")
                tie = TIE_CELLS.get(netlist.kind(driver[0]))
                for value in (0, 1):
                    key = (net, value)
                    if key in faults:
                        faults[key].pins.append(label)
                    else:
                        faults[key] = Fault(net, value, [label], driver, tie)
    return list(faults.values())


# Derive the pattern count from the chance that each fault is excited
# Every tree between a macro input net and its observation flop passes a change on in every pattern: parity trees
# do so by construction, and the OR and AND trees of the pair and tie terms do because all their other inputs hold
# the value that lets it through in a working design. A fault is then detected in a pattern when that pattern drives
# its net to the opposite of the stuck value, which happens with chance q. N patterns leave it undetected with
# chance (1 - q)^N, so N = ln(bound / F) / ln(1 - q_min) keeps the expected number of undetected faults among F
# below the bound.
def pattern_count(faults, netlist, functions):
    memo = {}
    for fault in faults:
        one = netlist.probability(fault.net, functions, memo)
        fault.excitation = one if fault.value == 0 else 1.0 - one
    excited = [fault for fault in faults if fault.excitation > 0.0]
    if not excited:
        sys.exit("capture: no fault can be excited")
    lowest = min(excited, key=lambda fault: fault.excitation)
    count = math.ceil(math.log(ESCAPE_BOUND / len(excited)) / math.log(1.0 - lowest.excitation))
    print(f"capture: {len(excited)} faults can be excited, the least often {lowest.name()} (net {lowest.net}) "
          f"with q = {lowest.excitation:.4f}")
    print(f"capture: N = ln({ESCAPE_BOUND} / {len(excited)}) / ln(1 - {lowest.excitation:.4f}) = {count} patterns")
    histogram = collections.Counter(round(fault.excitation, 3) for fault in excited)
    print("capture: excitation chances: " + ", ".join(f"{q} x{n}" for q, n in sorted(histogram.items())[:12]))
    return count


# Group faults whose captured flops do not overlap, so that one run serves them all
def group(faults):
    batches = []
    for fault in faults:
        if fault.shift:
            batches.append(([fault], set(fault.affected)))
            continue
        for members, taken in batches:
            if members[0].shift or fault.affected & taken or any(other.net == fault.net for other in members):
                continue
            members.append(fault)
            taken |= fault.affected
            break
        else:
            batches.append(([fault], set(fault.affected)))
    return [members for members, taken in batches]


# Write a copy of the netlist with each fault's net cut from its driver and held at the stuck value
def write_faulty(netlist, members, path):
    edits = []
    for fault in members:
        name, pin = fault.driver
        start, end = netlist.spans[name]
        block = netlist.text[start:end]
        found = re.search(r"\." + pin + r"\(\s*" + re.escape(fault.net) + r"\s*\)", block)
        if found is None:
            sys.exit(f"capture: driver pin {name}/{pin} of {fault.net} not found")
        edits.append((start + found.start(), start + found.end(), f".{pin}()"))
    edits.sort()
    text = netlist.text
    for start, end, new in reversed(edits):
        text = text[:start] + new + text[end:]
    held = "".join(f" assign {fault.net} = 1'b{fault.value};\n" for fault in members)
    last = text.rindex("endmodule")
    with open(path, "w") as output:
        output.write(text[:last] + held + text[last:])


def read_stream(path, patterns):
    stream = {}
    for line in open(path):
        found = re.match(r"pattern (\d+) chain (\d+) ([01x]*)$", line.strip())
        if found:
            stream[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    if len(stream) != patterns * 8:
        sys.exit(f"capture: {path} holds {len(stream)} chain unloads, expected {patterns * 8}")
    return stream


def read_members(path):
    members = collections.defaultdict(list)
    chain = None
    for line in open(path):
        found = re.match(r"chain (\d+) ", line)
        if found:
            chain = int(found.group(1))
        elif chain is not None and line.startswith("  ") and not line.strip().startswith("scan_lockup_"):
            flop = line.strip().replace("\\[", "[").replace("\\]", "]")
            members[chain].append(flop)
    return members


# Run the simulations, at most jobs at once
def simulate(runs, command, chains, jobs):
    waiting = sorted(runs, key=lambda run: -run[4])
    running = []
    failed = []
    while waiting or running:
        while waiting and len(running) < jobs:
            name, netlist_path, stream_path, log_path, patterns = waiting.pop(0)
            arguments = command + [netlist_path, f"+chains={chains}", f"+stream={stream_path}", f"+patterns={patterns}"]
            log = open(log_path, "w")
            running.append((name, subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT), log, log_path))
            print(f"capture: started {name}")
        time.sleep(1)
        for entry in list(running):
            name, process, log, log_path = entry
            if process.poll() is None:
                continue
            log.close()
            running.remove(entry)
            if process.returncode != 0 or "stream written" not in open(log_path).read():
                failed.append(name)
                print(f"capture: {name} ended with status {process.returncode}, see {log_path}")
            else:
                print(f"capture: finished {name}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work")
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sample", type=int, default=0)
    parser.add_argument("--pins", default="", help="only the faults whose pins match this expression")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    if "--" not in sys.argv:
        sys.exit("capture: give the simulator command after --")
    split = sys.argv.index("--")
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    started = time.time()
    os.makedirs(options.work, exist_ok=True)

    # Read the netlist and count what observes the functional inputs
    netlist = Netlist(options.netlist, options.library)
    census(netlist)

    # List the faults, or a sample of them, and derive the pattern count
    faults = fault_list(netlist)
    print(f"capture: {len(faults)} faults on {len(set(f.net for f in faults))} nets that drive functional macro inputs")
    if options.pins:
        faults = [fault for fault in faults if any(re.search(options.pins, pin) for pin in fault.pins)]
        print(f"capture: {len(faults)} of them on pins that match {options.pins}")
    if options.sample:
        faults = random.Random(options.seed).sample(faults, min(options.sample, len(faults)))
        print(f"capture: {len(faults)} of them sampled with seed {options.seed}")
    options.patterns = pattern_count(faults, netlist, read_functions(options.liberty))

    # Share runs among faults whose captured flops do not overlap
    for fault in faults:
        fault.affected, fault.observers, fault.shift = netlist.cone(fault.net, True)
    batches = group(faults)
    print(f"capture: {len(faults)} faults on {len(set(f.net for f in faults))} nets of {len(netlist.macros())} macros, "
          f"{len(batches)} faulty copies")
    runs = [("fault-free", options.netlist, f"{options.work}/good.txt", f"{options.work}/good.log", options.patterns)]
    for number, members in enumerate(batches):
        path = f"{options.work}/faulty{number}.v"
        write_faulty(netlist, members, path)
        # Unload one pattern where the fault holds a chain still, since every pattern shows it
        patterns = 1 if members[0].shift else options.patterns
        runs.append((f"faulty copy {number}", path, f"{options.work}/faulty{number}.txt", f"{options.work}/faulty{number}.log",
                     patterns))
        print(f"capture: faulty copy {number}: " + ", ".join(fault.name() for fault in members))

    # Simulate the fault-free netlist and every copy with the same patterns
    failed_runs = simulate(runs, command, options.chains, options.jobs)
    if failed_runs:
        print(f"capture: {len(failed_runs)} runs did not finish")
        print(f"0 passed, {len(faults)} failed")
        sys.exit(1)

    # Compare each copy's unloaded bits with the fault-free ones and credit each difference to its fault
    members_of = read_members(options.chains)
    good = read_stream(f"{options.work}/good.txt", options.patterns)
    unexplained = 0
    for number, members in enumerate(batches):
        faulty = read_stream(f"{options.work}/faulty{number}.txt", runs[number + 1][4])
        for (pattern, chain), bits in sorted(faulty.items()):
            reference = good[(pattern, chain)]
            for position, (expected, found) in enumerate(zip(reference, bits)):
                if expected == found:
                    continue
                flop = members_of[chain][position]
                # Grouped faults capture into disjoint flops, so every difference belongs to one of them
                owners = [fault for fault in members if fault.shift or flop in fault.affected]
                if len(owners) != 1:
                    unexplained += 1
                    if unexplained <= 10:
                        print(f"capture: faulty copy {number}: {flop} differs in pattern {pattern}, outside every fault's cone")
                    continue
                owner = owners[0]
                if "x" in (expected, found):
                    owner.unknown += 1
                elif owner.detection is None:
                    owner.detection = (pattern, flop)

    # Report every fault
    passed = 0
    failed = 0
    detected = 0
    classes = collections.defaultdict(collections.Counter)
    for fault in faults:
        macro = fault.pins[0].split()[0]
        shared = f" (net {fault.net}, also {', '.join(fault.pins[1:])})" if len(fault.pins) > 1 else f" (net {fault.net})"
        if fault.detection is not None:
            pattern, flop = fault.detection
            how = "a shift" if fault.shift else "capture"
            print(f"capture: {fault.name()}{shared} detected by {how} in pattern {pattern} at {flop}")
            passed += 1
            detected += 1
            classes[macro]["detected"] += 1
            continue
        listed = None
        if fault.tie == fault.value:
            listed = "tied"
            reason = f"the pin is tied to {fault.value}, so this is the fault-free netlist"
        elif fault.pins[0].endswith("_MEN") and fault.value == 0 and fault.excitation == 0.0:
            listed = "held"
            reason = "the wrapper holds MEN at 0 in test mode, so stuck-at-0 is never excited"
        if listed:
            print(f"capture: {fault.name()}{shared} not detected, listed: {reason}")
            passed += 1
            classes[macro][listed] += 1
            continue
        classes[macro]["missed"] += 1
        reach, observers, shift = netlist.cone(fault.net, False)
        if fault.tie is not None:
            reason = f"tied to {fault.tie} by {fault.driver[0]}, and only the macro reads the net"
        elif not reach:
            reason = "only macro pins read the net"
            upstream = netlist.observed_upstream(fault.net)
            if upstream:
                net, steps = upstream
                reason += f", the collar observes {net}, {steps} repeater{'s' if steps > 1 else ''} upstream"
        else:
            reason = (f"{len(reach)} scan flop{'s capture' if len(reach) > 1 else ' captures'} the net, {len(observers)} of them "
                      f"observation flops, and none differed in {options.patterns} patterns")
        if fault.unknown:
            reason += f", {fault.unknown} bits unknown"
        print(f"capture: {fault.name()}{shared} NOT DETECTED: {reason}")
        failed += 1

    # Count the classes by macro
    print("capture: faults by macro: detected, untestable as tied value, untestable as enable held in test mode, missed")
    totals = collections.Counter()
    for macro in sorted(classes):
        counts = classes[macro]
        totals.update(counts)
        print(f"capture:   {macro:<10} {counts['detected']:5} {counts['tied']:5} {counts['held']:5} {counts['missed']:5}")
    print(f"capture:   {'all':<10} {totals['detected']:5} {totals['tied']:5} {totals['held']:5} {totals['missed']:5}")

    if unexplained:
        print(f"capture: {unexplained} differing bits lie outside the cone of every fault of their copy")
        failed += 1
    minutes = (time.time() - started) / 60
    print(f"capture: {detected} of {len(faults)} faults detected, {options.patterns} patterns, {minutes:.1f} minutes")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
