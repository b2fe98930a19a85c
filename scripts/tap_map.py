#!/usr/bin/env python3
"""TAP instruction map of rbs_top, read from the RTL."""

import re
import sys

FIELD_NAMES = {
    "mbist_start": "start, a run starts when it goes from 0 to 1 at Update-DR",
    "mbist_mask": "macro mask, 1 tests the macro",
    "busy_seen | stale": "busy",
    "results_valid": "done, results valid and stable",
    "mbist_fail": "fail flag of each macro",
    "mbist_fail_addr": "first failing address of each macro, 0 when it passed",
    "mbist_cycles": "cycle count of the last run, clk_core cycles from the first March cycle to done",
}
MACRO_GROUPS = {
    "VALUE": ("u_value", "signal values V"),
    "LAYOUT": ("u_layout", "layouts L"),
    "DESC": ("u_desc", "descriptors D"),
    "HEADS": ("u_heads", "wheel heads H"),
    "LINKS": ("u_links", "wheel links K"),
    "EGRESS": ("u_egress", "egress buffer E"),
}


def fail(text):
    sys.exit(f"tap_map: {text}")


def read(path):
    with open(path) as handle:
        return handle.read()


def find(pattern, text, what):
    found = re.search(pattern, text, re.S)
    if found is None:
        fail(f"{what} not found")
    return found


# Evaluate a width expression of the RTL with the parameters known so far
def evaluate(expression, parameters):
    words = re.sub(r"\b[A-Za-z_]\w*\b", lambda word: str(parameters[word.group(0)])
                   if word.group(0) in parameters else fail(f"unknown parameter {word.group(0)} in '{expression}'"),
                   expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", words):
        fail(f"cannot evaluate '{expression}'")
    return int(eval(words))


# Return the width of a declared signal, packed dimensions multiplied
def signal_width(name, text, parameters):
    declared = find(r"\blogic\s*((?:\[[^\]]+\]\s*)*)\b" + re.escape(name) + r"\b\s*[,;)\n]", text,
                    f"the declaration of {name}")
    width = 1
    for high, low in re.findall(r"\[([^:\]]+):([^\]]+)\]", declared.group(1)):
        width *= evaluate(high, parameters) - evaluate(low, parameters) + 1
    return width


# Split a concatenation at its top-level commas, most significant part first
def concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "({[":
            depth += 1
        elif character in ")}]":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    parts.append(current.strip())
    return parts


# Lay out a register from its concatenation, least significant field first, as (low, high, signal) rows
def layout(expression, text, parameters):
    fields = []
    low = 0
    for part in reversed(concatenation(expression)):
        gated = re.match(r"(\w+)\s*&\s*\{", part)
        signal = gated.group(1) if gated else part
        if signal in FIELD_NAMES:
            names = re.findall(r"\w+", signal)
            width = max(signal_width(name, text, parameters) for name in names)
            fields.append((low, low + width - 1, signal))
            low += width
        elif re.fullmatch(r"\w+", signal):
            inner = find(r"assign\s+" + re.escape(signal) + r"\s*=\s*\{(.*?)\};", text, f"the assignment of {signal}")
            for field_low, field_high, name in layout(inner.group(1), text, parameters):
                fields.append((low + field_low, low + field_high, name))
            low = fields[-1][1] + 1
        else:
            fail(f"unknown field '{part}'")
    return fields


def bits(low, high):
    return str(low) if low == high else f"{high}:{low}"


def main():
    tap, package, output = sys.argv[1:4]
    tap_text = read(tap)
    package_text = read(package)

    # Take the parameters of the package and the TAP
    parameters = {name: int(value) for name, value in
                  re.findall(r"localparam\s+int\s+unsigned\s+(\w+)\s*=\s*(\d+)\s*;", package_text)}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", tap_text):
        parameters[name] = evaluate(expression, parameters)
    idcode = find(r"IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", package_text, "IDCODE").group(1).replace("_", "").upper()

    # Take the instruction register and its codes
    ir_width = evaluate(find(r"logic\s*\[([^:\]]+):0\]\s+ir\s*;", tap_text, "the instruction register").group(1),
                        parameters) + 1
    codes = {name: value for name, value in
             re.findall(r"localparam\s+logic\s*\[\S+\]\s*IR_(\w+)\s*=\s*\d+'b([01]+)\s*;", tap_text)}
    if "CAPTURE" not in codes:
        fail("the Capture-IR value IR_CAPTURE not found")
    capture = codes.pop("CAPTURE")
    for name, value in codes.items():
        if len(value) != ir_width:
            fail(f"IR_{name} has {len(value)} bits, the instruction register {ir_width}")
    if capture[-2:] != "01":
        fail(f"Capture-IR {capture} does not end in 01 as IEEE 1149.1 requires")

    # Take each instruction's register length from the bit that tdi enters
    capture_case = find(r"case\s*\(ir\)(.*?)endcase", tap_text, "the capture case of the data registers").group(1)
    shift_case = find(r"dr_shifted\s*=.*?case\s*\(ir\)(.*?)endcase", tap_text,
                      "the shift case of the data registers").group(1)
    lengths = {}
    for label, index in re.findall(r"(\w+)\s*:\s*dr_shifted\[([^\]]+)\]\s*=\s*tdi\s*;", shift_case):
        lengths[label] = evaluate(index, parameters) + 1
    captures = dict(re.findall(r"(\w+)\s*:\s*dr_capture\s*=\s*([^;]+);", capture_case))
    for name in codes:
        if f"IR_{name}" not in lengths or f"IR_{name}" not in captures:
            fail(f"IR_{name} selects no data register")
    if "default" not in lengths or lengths["default"] != 1 or captures.get("default", "").strip() != "'0":
        fail("the other codes do not select a 1-bit bypass register that captures 0")
    if codes.get("IDCODE") is None or lengths["IR_IDCODE"] != 32:
        fail("no 32-bit IDCODE register")
    if "1" * ir_width in codes.values():
        fail("the all-ones code selects a register other than BYPASS")
    reset_instruction = find(r"if\s*\(!rst_n\)\s*begin\s*ir\s*<=\s*IR_(\w+)\s*;", tap_text,
                             "the instruction selected at reset").group(1)

    # Lay out MBIST_CTRL and MBIST_STATUS
    control = find(r"\{([^{}]*)\}\s*\)\s*;", captures["IR_MBIST_CTRL"] + ";", "the contents of MBIST_CTRL").group(1)
    control_fields = layout(control, tap_text, parameters)
    status_name = captures["IR_MBIST_STATUS"].strip()
    status = find(r"assign\s+" + re.escape(status_name) + r"\s*=\s*\{(.*?)\};", tap_text, "the status word").group(1)
    status_fields = layout(status, tap_text, parameters)
    for name, fields in (("MBIST_CTRL", control_fields), ("MBIST_STATUS", status_fields)):
        if fields[-1][1] + 1 != lengths[f"IR_{name}"]:
            fail(f"the fields of {name} end at bit {fields[-1][1]}, its register has {lengths[f'IR_{name}']} bits")
    address_width = signal_width("mbist_fail_addr", tap_text, parameters) // parameters["NUM_MACROS"]

    # Find the edge that launches tdo
    tdo_at = find(r"\btdo\s*<=", tap_text, "the flop that drives tdo").start()
    edge, clock = re.findall(r"always_ff\s*@\s*\(\s*(posedge|negedge)\s+(\w+)", tap_text[:tdo_at])[-1]
    if clock != "tck":
        fail(f"tdo is launched by {clock}, not by tck")
    enables = [name for name in re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", tap_text)
               if name.startswith("tdo") and name != "tdo"]

    # Number the macros from the package
    starts = sorted((int(value), name) for name, value in
                    re.findall(r"localparam\s+int\s+unsigned\s+MACRO_(\w+)\s*=\s*(\d+)\s*;", package_text))
    macros = []
    for position, (first, name) in enumerate(starts):
        last = starts[position + 1][0] - 1 if position + 1 < len(starts) else parameters["NUM_MACROS"] - 1
        group = re.sub(r"\d+$", "", name)
        if group not in MACRO_GROUPS:
            fail(f"unknown macro group MACRO_{name}")
        instance, text = MACRO_GROUPS[group]
        for number in range(first, last + 1):
            suffix = str(number - first) if re.search(r"\d$", name) else ""
            label = text + suffix if suffix else text
            macros.append((number, f"{instance}{suffix}", label))
    if [number for number, _, _ in macros] != list(range(parameters["NUM_MACROS"])):
        fail(f"the macro numbers of the package do not run from 0 to {parameters['NUM_MACROS'] - 1}")

    # Write the map
    with open(output, "w") as handle:
        write = handle.write
        write("TAP instruction map of rbs_top\n")
        write(f"Generated by scripts/tap_map.py from {tap} and {package}\n\n")

        write("Instruction register\n")
        write(f"Length        {ir_width} bits\n")
        write(f"Capture-IR    {capture}\n")
        write(f"After reset   {reset_instruction}, also in Test-Logic-Reset\n")
        write(f"IDCODE        0x{idcode} (version {int(idcode[0], 16)}, part 0x{idcode[1:5]}, "
              f"manufacturer 0x{int(idcode[5:], 16) >> 1:03X})\n\n")

        write("Codes\n")
        write(f"{'Code':<7}{'Instruction':<15}{'Register':<15}Length\n")
        for value in range(2 ** ir_width):
            code = format(value, f"0{ir_width}b")
            selected = [name for name, bits_value in codes.items() if bits_value == code]
            if selected:
                name = selected[0]
                write(f"{code:<7}{name:<15}{name:<15}{lengths['IR_' + name]}\n")
            else:
                instruction = "BYPASS" if code == "1" * ir_width else "(bypass)"
                write(f"{code:<7}{instruction:<15}{'BYPASS':<15}1\n")
        write("\nData registers capture in Capture-DR and shift least significant bit first. BYPASS captures 0.\n\n")

        for name, fields in (("MBIST_CTRL", control_fields), ("MBIST_STATUS", status_fields)):
            write(f"{name}, {lengths['IR_' + name]} bits\n")
            write(f"{'Bits':<10}Field\n")
            for low, high, signal in fields:
                write(f"{bits(low, high):<10}{FIELD_NAMES[signal]}\n")
                if signal == "mbist_mask":
                    write(f"{'':<10}macro m at bit {low} + m\n")
                elif signal == "mbist_fail":
                    write(f"{'':<10}macro m at bit {low} + m\n")
                elif signal == "mbist_fail_addr":
                    write(f"{'':<10}macro m at bits {low} + {address_width}m to {low + address_width - 1} + "
                          f"{address_width}m\n")
            write("\n")
        write("MBIST_STATUS is read only, and its results read 0 until done is set.\n\n")

        write("Macros\n")
        write(f"{'m':<4}{'Instance':<12}{'Contents':<20}{'Mask bit':<10}{'Fail bit':<10}Address bits\n")
        mask_low = [low for low, _, signal in control_fields if signal == "mbist_mask"][0]
        fail_low = [low for low, _, signal in status_fields if signal == "mbist_fail"][0]
        address_low = [low for low, _, signal in status_fields if signal == "mbist_fail_addr"][0]
        for number, instance, label in macros:
            first = address_low + address_width * number
            write(f"{number:<4}{instance:<12}{label:<20}{mask_low + number:<10}{fail_low + number:<10}"
                  f"{bits(first, first + address_width - 1)}\n")
        write("\n")

        write("tdo\n")
        enable = f"its output enable is {', '.join(enables)}" if enables else "has no output enable"
        write(f"tdo is launched from a flop on the {'rising' if edge == 'posedge' else 'falling'} edge of tck, changes "
              f"only in Capture and Shift, and {enable}.\n")
        if edge == "posedge":
            write("IEEE 1149.1 has TDO change on the falling edge of TCK, so the chip must retime tdo to the falling\n")
            write("edge of tck in its TDO output stage.\n")
    print(f"tap_map: {len(codes)} instructions and BYPASS, {len(macros)} macros, wrote {output}")


if __name__ == "__main__":
    main()
