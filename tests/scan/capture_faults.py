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


# Three-valued truth table of a Liberty function, inputs and output in 0, 1 and 2 for unknown, with the prime
# cubes that set the output to each value
def truth_table(function):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)) - {"and", "or", "not"})
    expression = compile(function.strip(), "function", "eval")
    rows = {bits: int(bool(eval(expression, {}, dict(zip(names, bits))))) for bits in itertools.product((0, 1), repeat=len(names))}
    table = {}
    for key in itertools.product((0, 1, 2), repeat=len(names)):
        choices = [(value,) if value < 2 else (0, 1) for value in key]
        results = {rows[bits] for bits in itertools.product(*choices)}
        table[key] = results.pop() if len(results) == 1 else 2

    def covers(wide, narrow):
        return wide != narrow and all(a == 2 or a == b for a, b in zip(wide, narrow))

    cubes = {}
    for value in (0, 1):
        setting = [key for key, out in table.items() if out == value]
        cubes[value] = [key for key in setting if not any(covers(other, key) for other in setting)]
    return names, table, cubes


class TopUp:
    """Deterministic capture patterns for faults whose cone is too deep for random loads"""

    def __init__(self, netlist, functions, members, decisions):
        self.netlist = netlist
        self.functions = functions
        self.decisions = decisions
        self.position = {flop: (chain, index) for chain, flops in members.items() for index, flop in enumerate(flops)}
        self.tables = {}
        self.ids = {}
        self.names = []
        self.gates = []
        self.gate_of = {}
        self.source = {}
        self.level = []
        self.static_memo = {}
        self.differ_memo = {}
        self.unconnected = self.node_id("(unconnected)")
        self.source[self.unconnected] = ("free", "an unconnected pin")

    def node_id(self, net):
        if net not in self.ids:
            self.ids[net] = len(self.names)
            self.names.append(net)
            self.level.append(0)
        return self.ids[net]

    def table(self, kind, pin):
        if (kind, pin) not in self.tables:
            function = self.functions.get(kind, {}).get(pin)
            self.tables[(kind, pin)] = truth_table(function) if function is not None else None
        return self.tables[(kind, pin)]

    # Value of a net in capture from held inputs and tie cells alone, every flop unknown
    def static_value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.static_memo:
                stack.pop()
                continue
            constant = re.match(r"1'b([01])$", current)
            if constant or current not in self.netlist.driver:
                port = re.sub(r"\[\d+\]$", "", plain(current))
                self.static_memo[current] = int(constant.group(1)) if constant else HELD_INPUTS.get(port, 2)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            kind, pins = self.netlist.cells[name]
            found = self.table(kind, pin)
            if kind in TIE_CELLS or found is None:
                self.static_memo[current] = TIE_CELLS.get(kind, 2)
                stack.pop()
                continue
            inputs = [pins[input_pin][0] if pins.get(input_pin, [""])[0] else None for input_pin in found[0]]
            waiting = [source for source in inputs if source is not None and source not in self.static_memo]
            if waiting:
                stack.extend(waiting)
                continue
            key = tuple(2 if source is None else self.static_memo[source] for source in inputs)
            self.static_memo[current] = found[1][key]
            stack.pop()
        return self.static_memo[net]

    # A scan flop on a chain whose set and reset stay released in capture
    def scan_flop(self, name):
        kind, pins = self.netlist.cells[name]
        if not kind.startswith("sg13g2_sdf") or name not in self.position:
            return False
        return all(self.static_value(pins[pin][0]) == 1 for pin in ("RESET_B", "SET_B") if pin in pins)

    # Classify a net as a source or as the output of a gate, and read its cone back to the sources
    def build(self, net):
        root = self.node_id(net)
        stack = [root]
        visited = set()
        while stack:
            current = stack[-1]
            if current in self.source or current in self.gate_of:
                stack.pop()
                continue
            name_of_net = self.names[current]
            constant = re.match(r"1'b([01])$", name_of_net)
            gate = None
            if constant:
                self.source[current] = ("const", int(constant.group(1)))
            elif name_of_net not in self.netlist.driver:
                port = re.sub(r"\[\d+\]$", "", plain(name_of_net))
                held = HELD_INPUTS.get(port)
                self.source[current] = ("const", held) if held is not None else ("free", f"input {plain(name_of_net)}")
            else:
                name, pin = self.netlist.driver[name_of_net]
                kind, pins = self.netlist.cells[name]
                found = self.table(kind, pin)
                if kind in TIE_CELLS:
                    self.source[current] = ("const", TIE_CELLS[kind])
                elif kind.startswith("sg13g2_sdf") and pin in ("Q", "Q_N") and self.scan_flop(name):
                    self.source[current] = ("flop", name, int(pin == "Q_N"))
                elif found is None:
                    self.source[current] = ("free", f"{kind} {name}")
                else:
                    inputs = [self.node_id(pins[input_pin][0]) if pins.get(input_pin, [""])[0] else self.unconnected
                              for input_pin in found[0]]
                    gate = (current, tuple(inputs), found[1], found[2], name)
            if gate is None:
                stack.pop()
                continue
            waiting = [source for source in gate[1] if source not in self.source and source not in self.gate_of]
            if waiting and current not in visited:
                visited.add(current)
                stack.extend(waiting)
                continue
            if waiting:
                sys.exit(f"capture: combinational loop through {self.names[current]}")
            self.gate_of[current] = len(self.gates)
            self.gates.append(gate)
            self.level[current] = 1 + max((self.level[source] for source in gate[1]), default=0)
            stack.pop()
        return root

    # Forward cone of a fault site to the D pins of scan flops, and the gates that set its values
    def prepare(self, fault):
        site = self.build(fault.net)
        observed = {}
        seen = {fault.net}
        stack = [fault.net]
        while stack:
            net = stack.pop()
            for name, pin in self.netlist.loads.get(net, []):
                kind = self.netlist.kind(name)
                if kind == "port":
                    continue
                pins = self.netlist.cells[name][1]
                if kind.startswith("sg13g2_sdf") and pin == "D":
                    if self.scan_flop(name) and self.static_value(pins["SCE"][0]) == 0:
                        observed[self.build(net)] = name
                    continue
                for out in self.netlist.outputs[kind]:
                    if out in pins and pins[out][0] and self.table(kind, out) is not None and pins[out][0] not in seen:
                        seen.add(pins[out][0])
                        stack.append(pins[out][0])
        forward_nets = {self.build(net) for net in seen}
        forward = sorted((self.gate_of[net] for net in forward_nets if net in self.gate_of and net != site),
                         key=lambda index: self.level[self.gates[index][0]])

        # Gather every gate that the fault-free values need
        needed = set()
        stack = [site] + [self.gates[index][0] for index in forward]
        while stack:
            net = stack.pop()
            if net in needed:
                continue
            needed.add(net)
            if net in self.gate_of:
                stack.extend(self.gates[self.gate_of[net]][1])
        good = sorted((self.gate_of[net] for net in needed if net in self.gate_of), key=lambda index: self.level[self.gates[index][0]])
        sources = [net for net in needed if net in self.source]

        # Count the gates from each forward net to the nearest observed D pin
        distance = {net: 0 for net in observed}
        for index in reversed(forward):
            out = self.gates[index][0]
            if out in distance:
                for source in self.gates[index][1]:
                    if source in forward_nets:
                        distance[source] = min(distance.get(source, 1 << 30), distance[out] + 1)
        return {"site": site, "forward": forward, "good": good, "sources": sources, "observed": observed,
                "distance": distance}

    # Lowest number of assigned sources that sets each net to 0 and to 1
    def costs(self, cone, free_controlled):
        infinite = float("inf")
        cost = {}
        for net in cone["sources"]:
            kind = self.source[net]
            if kind[0] == "const":
                cost[net] = (0, infinite) if kind[1] == 0 else (infinite, 0)
            elif kind[0] == "flop" or free_controlled:
                cost[net] = (1, 1)
            else:
                cost[net] = (infinite, infinite)
        for index in cone["good"]:
            out, inputs, table, cubes, name = self.gates[index]
            cost[out] = tuple(1 + min((sum(cost[source][bit] for source, bit in zip(inputs, cube) if bit != 2)
                                       for cube in cubes[value]), default=infinite) for value in (0, 1))
        return cost

    def simulate(self, cone, assigned, stuck):
        good = {}
        for net in cone["sources"]:
            kind = self.source[net]
            if kind[0] == "const":
                good[net] = kind[1]
            else:
                key = kind[1] if kind[0] == "flop" else self.names[net]
                value = assigned.get(key, 2)
                good[net] = value if value == 2 or kind[0] != "flop" else value ^ kind[2]
        for index in cone["good"]:
            out, inputs, table, cubes, name = self.gates[index]
            good[out] = table[tuple(good[source] for source in inputs)]
        faulty = dict(good)
        faulty[cone["site"]] = stuck
        for index in cone["forward"]:
            out, inputs, table, cubes, name = self.gates[index]
            faulty[out] = table[tuple(faulty[source] for source in inputs)]
        return good, faulty

    # Walk an objective back through the cheapest cubes to an unassigned source, the hardest input of a cube first
    def backtrace(self, net, value, good, cost):
        while net in self.gate_of:
            out, inputs, table, cubes, name = self.gates[self.gate_of[net]]
            best = None
            for cube in cubes[value]:
                if any(bit != 2 and good[source] != 2 and good[source] != bit for source, bit in zip(inputs, cube)):
                    continue
                total = sum(cost[source][bit] for source, bit in zip(inputs, cube) if bit != 2 and good[source] == 2)
                if best is None or total < best[0]:
                    best = (total, cube)
            if best is None or best[0] == float("inf"):
                return None
            open_inputs = [(cost[source][bit], source, bit) for source, bit in zip(inputs, best[1])
                           if bit != 2 and good[source] == 2]
            if not open_inputs:
                return None
            hardest = max(open_inputs)
            net, value = hardest[1], hardest[2]
        kind = self.source.get(net)
        if kind is None or kind[0] == "const" or cost[net][value] == float("inf"):
            return None
        if kind[0] == "flop":
            return kind[1], value ^ kind[2]
        return self.names[net], value

    # Objectives that carry a difference through a gate: the inputs of its cheapest open values that make the
    # output differ, hardest first, then single inputs that keep the difference open
    def propagation(self, index, good, faulty, cost):
        out, inputs, table, cubes, name = self.gates[index]
        open_inputs = [position for position, source in enumerate(inputs) if good[source] == 2]
        best = None
        for values in itertools.product((0, 1, 2), repeat=len(open_inputs)):
            chosen = dict(zip(open_inputs, values))
            good_key = tuple(chosen.get(position, good[source]) for position, source in enumerate(inputs))
            faulty_key = tuple(chosen[position] if position in chosen and faulty[source] == 2 else faulty[source]
                               for position, source in enumerate(inputs))
            good_out, faulty_out = table[good_key], table[faulty_key]
            if good_out == 2 or faulty_out == 2 or good_out == faulty_out:
                continue
            total = sum(cost[inputs[position]][value] for position, value in chosen.items() if value != 2)
            if best is None or total < best[0]:
                best = (total, chosen)
        objectives = []
        if best is not None and best[0] != float("inf"):
            needed = sorted(((cost[inputs[position]][value], inputs[position], value) for position, value in best[1].items()
                             if value != 2), reverse=True)
            objectives.extend((source, value) for total, source, value in needed)
        for position in open_inputs:
            source = inputs[position]
            for value in sorted((0, 1), key=lambda value: cost[source][value]):
                objectives.append((source, value))
        return objectives

    # Choose the next source to assign, or None when every source of the cone is assigned
    def decide(self, cone, good, faulty, stuck, cost, assigned):
        site = cone["site"]
        objectives = []
        if good[site] == 2:
            objectives.append((site, 1 - stuck))
        else:
            frontier = []
            for index in cone["forward"]:
                out, inputs, table, cubes, name = self.gates[index]
                if (good[out] == 2 or faulty[out] == 2) and any(
                        good[source] != 2 and faulty[source] != 2 and good[source] != faulty[source] for source in inputs):
                    frontier.append((cone["distance"].get(out, 1 << 30), index))
            for distance, index in sorted(frontier):
                objectives.extend(self.propagation(index, good, faulty, cost))
        for net, value in objectives:
            found = self.backtrace(net, value, good, cost)
            if found is not None and found[0] not in assigned:
                return found

        # Fall back to any open source, which keeps the search complete
        for net in cone["sources"]:
            kind = self.source[net]
            key = kind[1] if kind[0] == "flop" else self.names[net]
            if kind[0] != "const" and key not in assigned and cost[net][0] != float("inf"):
                return key, 0
        return None

    # Branch on source values until the fault shows at an observed D pin or no open path remains
    # Returns ("test", values, flop, good value), ("untestable", decisions) or ("aborted", decisions).
    def search(self, fault, cone, free_controlled=False):
        stuck = fault.value
        cost = self.costs(cone, free_controlled)
        assigned = {}
        stack = []
        decisions = 0
        while True:
            good, faulty = self.simulate(cone, assigned, stuck)
            for net, flop in cone["observed"].items():
                if good[net] != 2 and faulty[net] != 2 and good[net] != faulty[net]:
                    return "test", dict(assigned), flop, good[net]
            choice = self.decide(cone, good, faulty, stuck, cost, assigned) if self.open_path(cone, good, faulty) else None
            if choice is not None:
                decisions += 1
                if decisions > self.decisions:
                    return "aborted", decisions
                stack.append([choice[0], choice[1], False])
                assigned[choice[0]] = choice[1]
                continue
            while stack and stack[-1][2]:
                assigned.pop(stack.pop()[0])
            if not stack:
                return "untestable", decisions
            stack[-1][1] ^= 1
            stack[-1][2] = True
            assigned[stack[-1][0]] = stack[-1][1]

    # A path from the fault site to an observed D pin along which the difference can still pass
    # A gate passes it on only if some values of its open inputs make the good and faulty outputs differ, where an
    # input off the path has one value in both.
    def open_path(self, cone, good, faulty):
        site = cone["site"]
        if good[site] != 2 and good[site] == faulty[site]:
            return False
        reached = {site}
        for index in cone["forward"]:
            out, inputs, table, cubes, name = self.gates[index]
            if not any(source in reached for source in inputs):
                continue
            pairs = tuple((good[source], faulty[source]) if source in reached else (good[source], None) for source in inputs)
            if self.may_differ(table, pairs):
                reached.add(out)
        return any(net in reached for net in cone["observed"])

    def may_differ(self, table, pairs):
        key = (id(table), pairs)
        if key not in self.differ_memo:
            choices = []
            for good_value, faulty_value in pairs:
                good_choices = (good_value,) if good_value != 2 else (0, 1)
                if faulty_value is None:
                    choices.append([(value, value) for value in good_choices])
                else:
                    faulty_choices = (faulty_value,) if faulty_value != 2 else (0, 1)
                    choices.append([(a, b) for a in good_choices for b in faulty_choices])
            self.differ_memo[key] = any(table[tuple(a for a, b in combination)] != table[tuple(b for a, b in combination)]
                                        for combination in itertools.product(*choices))
        return self.differ_memo[key]

    def detects(self, fault, cone, assigned):
        good, faulty = self.simulate(cone, assigned, fault.value)
        for net, flop in cone["observed"].items():
            if good[net] != 2 and faulty[net] != 2 and good[net] != faulty[net]:
                return flop, good[net]
        return None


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
        self.expected = None
        self.untested = None
        self.redundant = False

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


# List a fault for each value on the output net of every cell whose name matches
def cell_faults(netlist, expression):
    matched = sorted(name for name in netlist.cells if re.search(expression, name))
    faults = {}
    open_outputs = []
    for name in matched:
        kind, pins = netlist.cells[name]
        for pin in sorted(netlist.outputs[kind]):
            net = pins.get(pin, [""])[0]
            if not net:
                open_outputs.append(f"{name}/{pin}")
                continue
            for value in (0, 1):
                if (net, value) in faults:
                    faults[(net, value)].pins.append(f"{name}/{pin}")
                else:
                    faults[(net, value)] = Fault(net, value, [f"{name}/{pin}"], (name, pin), TIE_CELLS.get(kind))
    return matched, list(faults.values()), open_outputs


# Find flop values that detect each fault and pack them into as few patterns as they allow
# A test leaves every other source unknown, so any values the generator puts there keep it a test, and two tests
# that ask nothing different of the same flop share a pattern.
def top_up(faults, netlist, functions, members, decisions):
    search = TopUp(netlist, functions, members, decisions)
    patterns = []
    started = time.time()
    for fault in faults:
        cone = search.prepare(fault)
        if not cone["observed"]:
            fault.untested = "the net reaches no D pin of a scan flop"
            print(f"capture: {fault.name()}: {fault.untested}")
            continue
        for number, values in enumerate(patterns):
            found = search.detects(fault, cone, values)
            if found:
                fault.expected = (number, found[0], found[1])
                print(f"capture: {fault.name()}: pattern {number} already detects it at {found[0]}")
                break
        if fault.expected:
            continue
        result = search.search(fault, cone)
        if result[0] == "test":
            values = result[1]
            for number, pattern in enumerate(patterns):
                if all(pattern.get(flop, value) == value for flop, value in values.items()):
                    pattern.update(values)
                    break
            else:
                patterns.append(dict(values))
                number = len(patterns) - 1
            fault.expected = (number, result[2], result[3])
            print(f"capture: {fault.name()}: test of {len(values)} flop values in pattern {number}, observed at {result[2]}")
            continue
        if result[0] == "aborted":
            fault.untested = f"no test found in {result[1]} decisions"
            print(f"capture: {fault.name()}: {fault.untested}")
            continue

        # Search again with the inputs, macro outputs and plain flops set as well, to tell a redundant fault
        sources = sum(1 for net in cone["sources"] if search.source[net][0] != "const")
        relaxed = search.search(fault, cone, free_controlled=True)
        if relaxed[0] == "untestable":
            fault.redundant = True
            fault.untested = (f"redundant: no values of the {sources} sources of its cone excite it and propagate it to a "
                              f"scan flop (complete search, {relaxed[1]} decisions)")
        elif relaxed[0] == "test":
            needed = sorted(key for key in relaxed[1] if key not in search.position)
            fault.untested = (f"no scan flop values excite it and propagate it, a test needs values at "
                              f"{', '.join(plain(key) for key in needed[:4])}{' and more' if len(needed) > 4 else ''}, "
                              f"which capture does not set")
        else:
            fault.untested = f"no scan flop values excite it and propagate it, and no test with the other sources was found in {relaxed[1]} decisions"
        print(f"capture: {fault.name()}: {fault.untested}")

    forced = sum(len(values) for values in patterns)
    print(f"capture: {len(patterns)} top-up patterns with {forced} forced flop values, search took {time.time() - started:.1f} s")
    return patterns


# Write the values of the first patterns as the chain positions that the bench forces
def write_forced(patterns, count, members, path):
    positions = {flop: (chain, index) for chain, flops in members.items() for index, flop in enumerate(flops)}
    with open(path, "w") as output:
        for number, values in enumerate(patterns[:count]):
            for flop, value in sorted(values.items(), key=lambda item: positions[item[0]]):
                chain, position = positions[flop]
                output.write(f"pattern {number} chain {chain} position {position} value {value}\n")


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


# Run the simulations, at most jobs at once, each with the forced values of its pattern count if there are any
def simulate(runs, command, chains, jobs, forced):
    waiting = sorted(runs, key=lambda run: -run[4])
    running = []
    failed = []
    while waiting or running:
        while waiting and len(running) < jobs:
            name, netlist_path, stream_path, log_path, patterns = waiting.pop(0)
            arguments = command + [netlist_path, f"+chains={chains}", f"+stream={stream_path}", f"+patterns={patterns}"]
            if patterns in forced:
                arguments.append(f"+force={forced[patterns]}")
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
    parser.add_argument("--cells", default="", help="faults on the outputs of the cells whose names match, with top-up patterns")
    parser.add_argument("--decisions", type=int, default=20000, help="decisions of the top-up search for one fault")
    parser.add_argument("--elsewhere", default="", help="file of faults that another test detects, each as NAME: REASON")
    if "--" not in sys.argv:
        sys.exit("capture: give the simulator command after --")
    split = sys.argv.index("--")
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    started = time.time()
    os.makedirs(options.work, exist_ok=True)

    # Read the faults that another test detects
    elsewhere = {}
    if options.elsewhere:
        with open(options.elsewhere) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                if ": " not in line:
                    sys.exit(f"capture: unparsed line in {options.elsewhere}: {line}")
                name, reason = line.split(": ", 1)
                elsewhere[name] = f"detected by another test: {reason}"
        print(f"capture: {len(elsewhere)} faults of {options.elsewhere} are detected by another test")

    # Read the netlist and count what observes the functional inputs
    netlist = Netlist(options.netlist, options.library)
    members_of = read_members(options.chains)
    top_up_patterns = []
    open_outputs = []
    if options.cells:
        matched, faults, open_outputs = cell_faults(netlist, options.cells)
        if not matched:
            sys.exit(f"capture: no cell matches {options.cells}")
        print(f"capture: {len(faults)} faults on the outputs of {len(matched)} cells that match {options.cells}")
        for output in open_outputs:
            print(f"capture: {output} drives no net")
    else:
        census(netlist)
        faults = fault_list(netlist)
        print(f"capture: {len(faults)} faults on {len(set(f.net for f in faults))} nets that drive functional macro inputs")
    if options.pins:
        faults = [fault for fault in faults if any(re.search(options.pins, pin) for pin in fault.pins)]
        print(f"capture: {len(faults)} of them on pins that match {options.pins}")
    if options.sample:
        faults = random.Random(options.seed).sample(faults, min(options.sample, len(faults)))
        print(f"capture: {len(faults)} of them sampled with seed {options.seed}")
    if options.cells:
        top_up_patterns = top_up(faults, netlist, read_functions(options.liberty), members_of, options.decisions)
        options.patterns = max(1, len(top_up_patterns))
    else:
        options.patterns = pattern_count(faults, netlist, read_functions(options.liberty))

    # Share runs among faults whose captured flops do not overlap
    for fault in faults:
        fault.affected, fault.observers, fault.shift = netlist.cone(fault.net, True)
    batches = group(faults)
    where = f"{len(set(fault.pins[0].split('/')[0] for fault in faults))} cells" if options.cells else f"{len(netlist.macros())} macros"
    print(f"capture: {len(faults)} faults on {len(set(f.net for f in faults))} nets of {where}, {len(batches)} faulty copies")
    runs = [("fault-free", options.netlist, f"{options.work}/good.txt", f"{options.work}/good.log", options.patterns)]
    for number, members in enumerate(batches):
        path = f"{options.work}/faulty{number}.v"
        write_faulty(netlist, members, path)
        # Unload one pattern where the fault holds a chain still, since every pattern shows it
        patterns = 1 if members[0].shift else options.patterns
        # Stop a copy of top-up faults after the last pattern that its search tests ask for
        if options.cells and all(fault.expected for fault in members):
            patterns = min(patterns, 1 + max(fault.expected[0] for fault in members))
        runs.append((f"faulty copy {number}", path, f"{options.work}/faulty{number}.txt", f"{options.work}/faulty{number}.log",
                     patterns))
        print(f"capture: faulty copy {number}: " + ", ".join(fault.name() for fault in members))

    # Simulate the fault-free netlist and every copy with the same patterns
    forced = {}
    for count in sorted(set(run[4] for run in runs)) if top_up_patterns else []:
        forced[count] = f"{options.work}/forced{count}.txt"
        write_forced(top_up_patterns, count, members_of, forced[count])
    if forced:
        print(f"capture: forced values for the {len(forced)} pattern counts of the runs written to {options.work}/forced*.txt")
    failed_runs = simulate(runs, command, options.chains, options.jobs, forced)
    if failed_runs:
        print(f"capture: {len(failed_runs)} runs did not finish")
        print(f"0 passed, {len(faults)} failed")
        sys.exit(1)

    # Compare each copy's unloaded bits with the fault-free ones and credit each difference to its fault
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

    # Check the fault-free values that the search expected at its observation flops
    passed = 0
    failed = 0
    positions = {flop: (chain, index) for chain, flops in members_of.items() for index, flop in enumerate(flops)}
    disagreements = 0
    for fault in faults:
        if fault.expected is None:
            continue
        pattern, flop, value = fault.expected
        chain, index = positions[flop]
        found = good[(pattern, chain)][index]
        if found != str(value):
            disagreements += 1
            print(f"capture: {fault.name()}: the search expected {value} at {flop} in pattern {pattern}, the fault-free "
                  f"netlist captured {found}")
    if options.cells:
        print(f"capture: {len([f for f in faults if f.expected])} fault-free values expected by the search, "
              f"{disagreements} of them differ from the simulation")
    failed += 1 if disagreements else 0

    # Report every fault
    detected = 0
    classes = collections.defaultdict(collections.Counter)
    for output in open_outputs:
        print(f"capture: {output} NOT DETECTED: the output drives no net")
        failed += 1
    for fault in faults:
        macro = "cells" if options.cells else fault.pins[0].split()[0]
        shared = f" (net {fault.net}, also {', '.join(fault.pins[1:])})" if len(fault.pins) > 1 else f" (net {fault.net})"
        if fault.detection is not None and fault.redundant:
            print(f"capture: {fault.name()}{shared} detected in pattern {fault.detection[0]} although the search found it "
                  f"redundant")
            failed += 1
            classes[macro]["missed"] += 1
            continue
        if fault.detection is not None:
            pattern, flop = fault.detection
            how = "a shift" if fault.shift else "capture"
            print(f"capture: {fault.name()}{shared} detected by {how} in pattern {pattern} at {flop}")
            passed += 1
            detected += 1
            classes[macro]["detected"] += 1
            continue
        listed = None
        if fault.name() in elsewhere:
            listed = "elsewhere"
            reason = elsewhere.pop(fault.name())
        elif fault.tie == fault.value:
            listed = "tied"
            reason = f"the pin is tied to {fault.value}, so this is the fault-free netlist"
        elif fault.pins[0].endswith("_MEN") and fault.value == 0 and fault.excitation == 0.0:
            listed = "held"
            reason = "the wrapper holds MEN at 0 in test mode, so stuck-at-0 is never excited"
        elif fault.redundant:
            listed = "redundant"
            reason = fault.untested
        if listed:
            print(f"capture: {fault.name()}{shared} not detected, listed: {reason}")
            passed += 1
            classes[macro][listed] += 1
            continue
        classes[macro]["missed"] += 1
        reach, observers, shift = netlist.cone(fault.net, False)
        if options.cells:
            if fault.untested:
                reason = fault.untested
            else:
                pattern, flop, value = fault.expected
                reason = f"the search's test in pattern {pattern} should show at {flop}, and no bit differed in simulation"
        elif fault.tie is not None:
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
    totals = collections.Counter()
    if options.cells:
        for counts in classes.values():
            totals.update(counts)
        print(f"capture: faults on cells that match {options.cells}: {len(faults)}, detected {totals['detected']}, "
              f"redundant {totals['redundant']}, detected by another test {totals['elsewhere']}, "
              f"missed {totals['missed'] + len(open_outputs)}")
    else:
        print("capture: faults by macro: detected, untestable as tied value, untestable as enable held in test mode, missed")
        for macro in sorted(classes):
            counts = classes[macro]
            totals.update(counts)
            print(f"capture:   {macro:<10} {counts['detected']:5} {counts['tied']:5} {counts['held']:5} {counts['missed']:5}")
        print(f"capture:   {'all':<10} {totals['detected']:5} {totals['tied']:5} {totals['held']:5} {totals['missed']:5}")

    if unexplained:
        print(f"capture: {unexplained} differing bits lie outside the cone of every fault of their copy")
        failed += 1
    for name in elsewhere:
        print(f"capture: {name} of {options.elsewhere} matches no fault of this run")
        failed += 1
    minutes = (time.time() - started) / 60
    print(f"capture: {detected} of {len(faults)} faults detected, {options.patterns} patterns, {minutes:.1f} minutes")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
