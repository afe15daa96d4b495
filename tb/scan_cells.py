# ============================================================================
# scan_cells.py : kit cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import itertools
import re
import sys


def fail(message):
    sys.exit(f"scan_cells: {message}")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEPT = {"direction", "function", "state_function", "internal_node", "clocked_on", "next_state", "clear",
        "preset", "clear_preset_var1", "enable", "data_in",
        "clock_gating_integrated_cell", "clock_gate_enable_pin", "clock_gate_test_pin",
        "clock_gate_clock_pin"}


def read_liberty(path, wanted, cells):
    depth = 0
    cell = None
    current = None
    with open_text(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                if depth == 1 and kind == "cell":
                    cell = None
                    if name in wanted:
                        cell = cells[name] = {"pins": {}, "ff": None, "latch": None}
                elif depth == 2 and cell is not None:
                    if kind == "pin":
                        current = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch"):
                        current = cell[kind] = {"variables": [part.strip() for part in name.split(",")]}
                    else:
                        current = None
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in KEPT:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell["gating"] = value
                    elif depth == 3 and current is not None:
                        current[key] = value
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                current = None
            if depth <= 1:
                cell = None


# ----------------------------------------------------------------------------
# Liberty expressions to Verilog
# ----------------------------------------------------------------------------

# Liberty binds inversion first, then XOR, AND and OR, unlike Verilog, so
# every operation is written in parentheses.
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def expression(text, names):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        token = TOKEN.match(text, position)
        if not token:
            fail(f"cannot read expression {text!r}")
        tokens.append(token.group(1))
        position = token.end()
    tokens.append("")
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced expression {text!r}")
            value = inner
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                fail(f"unknown name {token} in {text!r}")
            value = token
        else:
            fail(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or re.match(r"[A-Za-z_(!01]", peek()):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if peek() != "":
        fail(f"trailing {peek()!r} in {text!r}")
    return result


def edge(text, names):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match or match.group(2) not in names:
        fail(f"edge {text!r} is not a pin or its inverse")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def level(text, names):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match or match.group(2) not in names:
        fail(f"level {text!r} is not a pin or its inverse")
    return ("!" if match.group(1) else "") + match.group(2)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
    names = set(inputs)
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input  {pin};" for pin in inputs]

    storage = cell["ff"] or cell["latch"]
    if cell["ff"] and cell["latch"]:
        fail(f"{name} holds both a flip-flop and a latch")
    if storage:
        state, inverse = storage["variables"]
        names |= {state, inverse}
        lines += [f"  reg  {state};", f"  wire {inverse} = ~{state};"]
        clear = storage.get("clear")
        preset = storage.get("preset")
        if clear and preset and storage.get("clear_preset_var1") not in ("L", "H"):
            fail(f"{name} leaves clear and preset together undefined")
        both_value = "1'b0" if storage.get("clear_preset_var1") == "L" else "1'b1"
        if cell["ff"]:
            events = [edge(storage["clocked_on"], names)]
            events += [edge(term, names) for term in (clear, preset) if term]
            update = expression(storage["next_state"], names)
            lines.append(f"  always @({' or '.join(events)})")
            steps = []
            if clear and preset:
                steps.append((f"{level(clear, names)} && {level(preset, names)}", both_value))
            if clear:
                steps.append((level(clear, names), "1'b0"))
            if preset:
                steps.append((level(preset, names), "1'b1"))
            if steps:
                for number, (condition, value) in enumerate(steps):
                    keyword = "if" if number == 0 else "else if"
                    lines.append(f"    {keyword} ({condition})")
                    lines.append(f"      {state} <= {value};")
                lines.append("    else")
                lines.append(f"      {state} <= {update};")
            else:
                lines.append(f"    {state} <= {update};")
        else:
            if clear or preset:
                fail(f"{name} is a latch with clear or preset")
            enable = expression(storage["enable"], names)
            data = expression(storage["data_in"], names)
            lines.append("  always @*")
            lines.append(f"    if ({enable})")
            lines.append(f"      {state} <= {data};")

    gate_type = cell.get("gating")
    if gate_type:
        if not gate_type.startswith("latch_posedge"):
            fail(f"{name} is a {gate_type} clock gate")
        role = {}
        for pin, attributes in pins.items():
            for key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        internal = [attributes.get("internal_node", pin) for pin, attributes in pins.items()
                    if attributes.get("direction") == "internal"]
        if len(internal) != 1 or "clock_gate_clock_pin" not in role or "clock_gate_enable_pin" not in role:
            fail(f"{name} is a clock gate without one latch node, a clock and an enable")
        node = internal[0]
        names.add(node)
        opening = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            opening = f"{opening} | {role['clock_gate_test_pin']}"
        lines.append(f"  reg  {node};")
        lines.append("  always @*")
        lines.append(f"    if (!{role['clock_gate_clock_pin']})")
        lines.append(f"      {node} = {opening};")

    for pin in outputs:
        attributes = pins[pin]
        function = attributes.get("function") or attributes.get("state_function")
        if not function:
            fail(f"{name} has no function on {pin}")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# A single-output gate becomes a table primitive, which Icarus evaluates
# about twice as fast as the expression. The rows are the prime implicants of
# each output value, so an unknown input leaves the output known wherever
# the function allows.
def prime_implicants(count, terms):
    terms = {"".join(str(bit) for bit in bits) for bits in terms}
    primes = set()
    while terms:
        merged = set()
        used = set()
        ordered = sorted(terms)
        for position, first in enumerate(ordered):
            for second in ordered[position + 1:]:
                differ = [index for index in range(count) if first[index] != second[index]]
                if len(differ) == 1 and "-" not in (first[differ[0]], second[differ[0]]):
                    merged.add(first[:differ[0]] + "-" + first[differ[0] + 1:])
                    used |= {first, second}
        primes |= terms - used
        terms = merged
    return sorted(primes)


def table_model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    if cell["ff"] or cell["latch"] or cell.get("gating") or len(outputs) != 1 or not inputs:
        return None
    output = outputs[0]
    function = pins[output].get("function")
    if not function:
        fail(f"{name} has no function on {output}")
    evaluable = expression(function, set(inputs)).replace("1'b1", "1").replace("1'b0", "0").replace("~", "1^")
    ones, zeros = [], []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        value = eval(evaluable, {"__builtins__": {}}, dict(zip(inputs, bits)))
        (ones if value & 1 else zeros).append(bits)
    lines = [f"primitive {name}_table ({output}, {', '.join(inputs)});",
             f"  output {output};",
             f"  input  {', '.join(inputs)};",
             "  table"]
    for value, terms in ((1, ones), (0, zeros)):
        for implicant in prime_implicants(len(inputs), terms):
            lines.append(f"    {' '.join('?' if bit == '-' else bit for bit in implicant)} : {value};")
    lines += ["  endtable", "endprimitive", ""]
    lines.append(f"module {name} ({', '.join([output] + inputs)});")
    lines.append(f"  output {output};")
    lines += [f"  input  {pin};" for pin in inputs]
    lines.append(f"  {name}_table gate ({', '.join([output] + inputs)});")
    lines.append("endmodule")
    return "\n".join(lines)


def empty_model(name):
    return f"module {name};\nendmodule"


# ----------------------------------------------------------------------------
# Cells that the netlists use
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                    macro[pin] = "SIGNAL"
                elif words[0] == "USE" and pin is not None and macro is not None:
                    macro[pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--modelled", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    used = set()
    defined = set()
    for path in arguments.netlists:
        with open(path) as handle:
            text = handle.read()
        used |= set(INSTANCE.findall(text)) - KEYWORDS
        defined |= set(MODULE.findall(text))
    for path in arguments.modelled:
        with open(path) as handle:
            defined |= set(MODULE.findall(handle.read()))
    wanted = used - defined

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, wanted, cells)

    macros = read_lef_macros(arguments.lef)
    models = []
    missing = []
    for name in sorted(wanted):
        if name in cells:
            models.append(table_model(name, cells[name]) or model(name, cells[name]))
        elif name in macros and all(use in ("POWER", "GROUND") for use in macros[name].values()):
            models.append(empty_model(name))
        else:
            missing.append(name)
    if missing:
        fail(f"no Liberty function for {' '.join(missing)}")

    with open(arguments.output, "w") as handle:
        handle.write("// Generated by tb/scan_cells.py from the kit's Liberty and LEF. Do not edit.\n\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"scan_cells: {len(models)} cell models for {len(used)} masters in {arguments.output}")


if __name__ == "__main__":
    main()
