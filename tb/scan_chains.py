# ============================================================================
# scan_chains.py : scan chain lengths and polarity from gate netlists
# ============================================================================

import argparse
import re
import sys
from collections import deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def fail(message):
    sys.exit(f"scan_chains: {message}")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def read_range(tokens, index):
    if tokens[index] != "[":
        return None, index
    high, low = int(tokens[index + 1]), int(tokens[index + 3])
    if tokens[index + 2] != ":" or tokens[index + 4] != "]":
        fail(f"cannot read range near {' '.join(tokens[index:index + 5])}")
    return (high, low), index + 5


def bits_of(module, tokens, index):
    """Bit names of one expression, most significant first."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = bits_of(module, tokens, index)
            bits += part
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        value = token.split("'")[1][1:].replace("_", "")
        if token.split("'")[1][0] in "bB" and len(value) == width:
            return [f"'{digit}" for digit in value], index + 1
        fail(f"cannot read constant {token}")
    name = token
    index += 1
    if tokens[index] == "[":
        if tokens[index + 2] == ":":
            (high, low), index = read_range(tokens, index)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        bit = tokens[index + 1]
        if tokens[index + 2] != "]":
            fail(f"cannot read select of {name}")
        return [f"{name}[{bit}]"], index + 3
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    return [name], index


def read_netlist(path, modules):
    with open(path) as handle:
        tokens = list(tokens_of(handle.read()))
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(tokens[index + 1])
            modules[module.name] = module
            index = tokens.index(";", index) + 1
        elif token == "endmodule":
            module = None
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            width, index = read_range(tokens, index + 1)
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index]
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                index += 1
            index += 1
        elif token == "assign":
            left, index = bits_of(module, tokens, index + 1)
            if tokens[index] != "=":
                fail(f"cannot read assign in {module.name}")
            right, index = bits_of(module, tokens, index + 1)
            module.assigns += list(zip(left, right))
            index += 1
        else:
            master, name = token, tokens[index + 1]
            index += 2
            if tokens[index] != "(":
                fail(f"cannot read instance {name} of {master} in {path}")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fail(f"instance {name} is not connected by name")
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    fail(f"cannot read pin {pin} of {name}")
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                pins[pin], index = bits_of(module, tokens, index + 3)
                if tokens[index] != ")":
                    fail(f"cannot read pin {pin} of {name}")
                index += 1
            module.instances.append((master, name, pins))
            index += 2


# ----------------------------------------------------------------------------
# Cell pin directions and buffer functions from the models
# ----------------------------------------------------------------------------

def read_models(paths):
    directions = {}
    kinds = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S):
            name = re.match(r"module\s+(\w+)", block).group(1)
            pins = directions.setdefault(name, {})
            for direction, pin in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", block):
                pins[pin] = direction
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            function = re.search(rf"assign\s+{outputs[0]}\s*=\s*(.*?);", block)
            table = re.search(rf"\bprimitive\s+{name}_table\b.*?\btable\b(.*?)\bendtable\b", text, re.S)
            if function:
                body = function.group(1).replace(" ", "")
                identity = body == inputs[0]
                inversion = body in (f"(~{inputs[0]})", f"~{inputs[0]}")
            elif table:
                rows = set(re.sub(r"\s", "", row) for row in table.group(1).split(";") if row.strip())
                identity = rows == {"0:0", "1:1"}
                inversion = rows == {"0:1", "1:0"}
            else:
                continue
            if identity:
                kinds[name] = ("buffer", inputs[0], outputs[0])
            elif inversion:
                kinds[name] = ("inverter", inputs[0], outputs[0])
    return directions, kinds


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top, directions):
    nets = Nets()
    cells = []

    def local(prefix, bit):
        return bit if bit.startswith("'") else prefix + bit

    def walk(module, prefix):
        for left, right in module.assigns:
            nets.join(local(prefix, left), local(prefix, right))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                for pin, bits in pins.items():
                    if pin in child.widths:
                        high, low = child.widths[pin]
                        step = -1 if high >= low else 1
                        inner = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        inner = [pin]
                    if len(inner) != len(bits):
                        fail(f"{path}.{pin} has {len(inner)} bits, connected to {len(bits)}")
                    for inner_bit, outer_bit in zip(inner, bits):
                        nets.join(f"{path}/{inner_bit}", local(prefix, outer_bit))
                walk(child, path + "/")
            elif master in directions:
                connected = {}
                for pin, bits in pins.items():
                    if pin not in directions[master]:
                        fail(f"{path} of {master} has no pin {pin}")
                    if len(bits) == 1:
                        connected[pin] = local(prefix, bits[0])
                        continue
                    for number, bit in enumerate(bits):
                        connected[f"{pin}[{len(bits) - 1 - number}]"] = local(prefix, bit)
                cells.append((path, master, connected))
            else:
                fail(f"no model of {master} for {path}")

    walk(modules[top], "")
    loads = {}
    drivers = {}
    flat = []
    for path, master, connected in cells:
        pins = {pin: nets.find(net) for pin, net in connected.items()}
        flat.append((path, master, pins))
        for pin, net in pins.items():
            if directions[master][pin.split("[")[0]] == "input":
                loads.setdefault(net, []).append((len(flat) - 1, pin))
            else:
                drivers.setdefault(net, []).append((len(flat) - 1, pin))
    return nets, flat, loads, drivers


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="CHAIN=CLOCK, default clock as *=CLOCK")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        read_netlist(path, modules)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")
    directions, kinds = read_models(arguments.models)
    nets, cells, loads, drivers = flatten(modules, arguments.top, directions)
    top = modules[arguments.top]
    inputs = {}
    outputs = {}
    for name, direction in top.ports.items():
        if name in top.widths:
            high, low = top.widths[name]
            ports = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports = [name]
        for port in ports:
            (inputs if direction == "input" else outputs)[nets.find(port)] = port

    wanted_clock = {}
    for entry in arguments.clocks:
        chain, clock = entry.split("=")
        wanted_clock[chain] = clock

    def clock_root(net):
        for _ in range(64):
            if net in inputs:
                return inputs[net]
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return None
            cell, _pin = sources[0]
            path, master, pins = cells[cell]
            if master in kinds:
                net = pins[kinds[master][1]]
            elif "GCLK" in pins and "CLK" in pins:
                net = pins["CLK"]
            else:
                return None
        return None

    def reach(net):
        """Scan inputs and scan_out ports behind buffers and inverters, with their inversion."""
        found = []
        queue = deque([(net, 0)])
        seen = set()
        while queue:
            net, inverted = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and outputs[net].startswith("scan_out["):
                found.append(("port", outputs[net], inverted))
            for cell, pin in loads.get(net, []):
                path, master, pins = cells[cell]
                if pin == "SI" and "SE" in directions[master]:
                    found.append(("flop", cell, inverted))
                elif master in kinds:
                    kind, _input, output = kinds[master]
                    if output in pins:
                        queue.append((pins[output], inverted ^ (kind == "inverter")))
        return found

    results = []
    failures = 0
    on_chain = {}
    for chain in range(arguments.chains):
        expected_clock = wanted_clock.get(str(chain), wanted_clock.get("*"))
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = nets.find(port_in)
        inverted = 0
        length = 0
        fault = None
        clocks = set()
        while fault is None:
            found = reach(net)
            flops = [entry for entry in found if entry[0] == "flop"]
            ports = [entry for entry in found if entry[0] == "port"]
            if len(flops) == 1 and not ports:
                cell, parity = flops[0][1], flops[0][2]
                path, master, pins = cells[cell]
                if cell in on_chain:
                    fault = f"reaches {path} again, already on chain {on_chain[cell]}"
                    break
                on_chain[cell] = chain
                length += 1
                clocks.add(clock_root(pins["CLK"]) if "CLK" in pins else None)
                output = "QN" if "QN" in pins else "Q"
                if output not in pins:
                    fault = f"{path} drives nothing"
                    break
                inverted ^= parity ^ (output == "QN")
                net = pins[output]
            elif not flops and len(ports) == 1 and ports[0][1] == port_out:
                inverted ^= ports[0][2]
                break
            elif not found:
                fault = f"ends after {length} flip-flops without reaching {port_out}"
            elif not flops:
                fault = f"reaches {' '.join(entry[1] for entry in ports)} instead of {port_out}"
            else:
                fault = f"forks after {length} flip-flops into {len(flops)} scan inputs and {len(ports)} ports"
        if fault is None and clocks != {expected_clock}:
            names = " ".join(sorted(str(clock) for clock in clocks))
            fault = f"holds flip-flops on {names}, planned on {expected_clock}"
        if fault is None and length == 0:
            fault = "holds no scan flip-flop"
        results.append((chain, expected_clock, length, inverted, fault))
        failures += fault is not None

    scan_flops = [index for index, (path, master, pins) in enumerate(cells)
                  if "SI" in directions[master] and "SE" in directions[master]]
    loose = [cells[index][0] for index in scan_flops if index not in on_chain]

    print(f"{'chain':>5}  {'clock':<8} {'length':>6}  {'polarity':<9} trace")
    for chain, clock, length, inverted, fault in results:
        polarity = "inverted" if inverted else "true"
        print(f"{chain:>5}  {clock:<8} {length:>6}  {polarity:<9} {'FAIL ' + fault if fault else 'ok'}")
    print(f"scan_chains: {len(on_chain)} of {len(scan_flops)} scan flip-flops on the chains")
    if loose:
        print(f"scan_chains: FAIL {len(loose)} scan flip-flops on no chain, first {loose[0]}")
    if failures or loose:
        print("SCAN FAIL")
        sys.exit(1)

    with open(arguments.output, "w") as handle:
        for chain, clock, length, inverted, fault in results:
            handle.write(f"{length:x}\n")
        for chain, clock, length, inverted, fault in results:
            handle.write(f"{inverted:x}\n")


if __name__ == "__main__":
    main()
