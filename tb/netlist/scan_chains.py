#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
from collections import defaultdict

ENGINE = "esc_engine"
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")
GATE_CELL = re.compile(r"^AND2x")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.drivers = {}
        self.loads = defaultdict(list)


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def expand(name, module):
    if name in module.ports and module.ports[name][1] > 1:
        width = module.ports[name][1]
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [name]


def read_expression(items, position, module):
    # Return the bits of an expression, most significant first
    if items[position] == "{":
        bits = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            more, position = read_expression(items, position, module)
            bits += more
        return bits, position + 1
    name = items[position]
    if re.match(r"^\d+'", name):
        return [f"const:{name}"], position + 1
    if position + 1 < len(items) and items[position + 1] == "[":
        bit = items[position + 2]
        return [f"{name}[{bit}]"], position + 4
    return expand(name, module), position + 1


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            items = tokens(handle.read())
        position = 0
        module = None
        while position < len(items):
            word = items[position]
            if word == "module":
                module = Module(items[position + 1])
                modules[module.name] = module
                while items[position] != ";":
                    position += 1
                position += 1
                continue
            if word == "endmodule":
                module = None
                position += 1
                continue
            end = position
            while items[end] != ";":
                end += 1
            statement = items[position:end]
            position = end + 1
            if module is None:
                continue
            if word in ("input", "output", "inout"):
                width = 1
                names = statement[1:]
                if names[0] == "[":
                    width = int(names[1]) - int(names[3]) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.ports[name] = (word, width)
                continue
            if word in ("wire", "reg", "supply0", "supply1"):
                continue
            if word == "assign":
                equals = statement.index("=")
                left, _ = read_expression(statement, 1, module)
                right, _ = read_expression(statement, equals + 1, module)
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign:{target}", {"A": [source], "Y": [target]}))
                continue
            cell, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ".":
                    pin = statement[index + 1]
                    if statement[index + 3] == ")":
                        bits, index = [], index + 4
                    else:
                        bits, index = read_expression(statement, index + 3, module)
                        index += 1
                    pins[pin] = bits
                else:
                    index += 1
            module.instances.append((cell, name, pins))
    return modules


def connect(modules):
    outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
    for module in modules.values():
        for number, (cell, name, pins) in enumerate(module.instances):
            if cell in modules:
                directions = {pin: modules[cell].ports[pin][0] for pin in pins}
            else:
                directions = {pin: ("output" if pin in outputs else "input") for pin in pins}
            for pin, bits in pins.items():
                width = len(bits)
                for offset, net in enumerate(bits):
                    pin_bit = pin if width == 1 and (cell not in modules or modules[cell].ports[pin][1] == 1) else f"{pin}[{width - 1 - offset}]"
                    if directions[pin] == "output":
                        module.drivers[net] = (number, pin_bit)
                    else:
                        module.loads[net].append((number, pin_bit))


def trace_back(module, net):
    # Follow a net back through buffers and inverters to the port or pin
    # that drives it, with the number of inversions on the way
    inversions = 0
    while True:
        base = net.split("[")[0]
        if base in module.ports and module.ports[base][0] == "input":
            return ("port", net, inversions)
        if net not in module.drivers:
            return ("none", net, inversions)
        number, pin = module.drivers[net]
        cell, name, pins = module.instances[number]
        if INVERT_CELL.match(cell):
            inversions += 1
        elif cell != "assign" and not PASS_CELL.match(cell):
            return ("pin", name, inversions)
        net = pins["A"][0]


def step(module, net, chain):
    # Find the next scan element after a net, with the inversions on the way
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"^scan_out\[\d+\]$", current) and "scan_out" in module.ports:
            found.append(("out", current, inversions))
        for number, pin in module.loads.get(current, []):
            cell, name, pins = module.instances[number]
            if cell == "assign" or PASS_CELL.match(cell):
                queue.append((pins["Y"][0], inversions))
            elif INVERT_CELL.match(cell):
                queue.append((pins["Y"][0], inversions + 1))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", number, inversions))
            elif cell == ENGINE and pin.startswith("scan_in["):
                found.append(("engine", (number, int(pin[8:-1])), inversions))
            elif GATE_CELL.match(cell):
                other = pins["B" if pin == "A" else "A"][0]
                kind, source, inverted = trace_back(module, other)
                if (kind, source) == ("port", "scan_en") and inverted % 2 == 0:
                    queue.append((pins["Y"][0], inversions))
    if len(found) != 1:
        names = [describe(module, item) for item in found]
        raise SystemExit(f"chain {chain} in {module.name}: after net {net} expected one scan element, found {len(found)}: {names}")
    return found[0]


def describe(module, item):
    kind, what, _ = item
    if kind == "flop":
        return module.instances[what][1]
    if kind == "engine":
        return f"{module.instances[what[0]][1]}.scan_in[{what[1]}]"
    return what


def trace(module, chain, engine_chains):
    # Walk one chain from its scan input to its scan output
    net = f"scan_in[{chain}]"
    stages = []
    inversions = 0
    used = set()
    while True:
        kind, what, more = step(module, net, chain)
        inversions += more
        if kind == "out":
            if what != f"scan_out[{chain}]":
                raise SystemExit(f"chain {chain} in {module.name} ends at {what}")
            return stages, inversions
        if kind == "flop":
            if what in used:
                raise SystemExit(f"chain {chain} in {module.name} loops at {module.instances[what][1]}")
            used.add(what)
            cell, name, pins = module.instances[what]
            stages.append(("flop", name, 1, name, name))
            inversions += 1
            net = pins["QN"][0]
            continue
        number, inner = what
        cell, name, pins = module.instances[number]
        length, inner_inversions, first, last = engine_chains[inner]
        stages.append(("engine", f"{name}.{inner}", length, f"{name}/{first}", f"{name}/{last}"))
        inversions += inner_inversions
        net = pins["scan_out"][len(pins["scan_out"]) - 1 - inner]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--svh", required=True, help="SystemVerilog include with the chain table")
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Read every netlist and link the pins
    print(f"scan_chains: reading {' '.join(arguments.netlists)}", flush=True)
    modules = parse(arguments.netlists)
    connect(modules)
    if arguments.top not in modules:
        raise SystemExit(f"module {arguments.top} not found")

    # Trace the engine first, since the top passes through it
    engine_chains = {}
    if arguments.top != ENGINE and ENGINE in modules:
        engine = modules[ENGINE]
        for chain in range(2):
            stages, inversions = trace(engine, chain, {})
            engine_chains[chain] = (len(stages), inversions, stages[0][3], stages[-1][4])

    # Trace each chain of the top module
    top = modules[arguments.top]
    lines = []
    lengths, polarities = [], []
    scanned = set()
    for chain in range(arguments.chains):
        stages, inversions = trace(top, chain, engine_chains)
        length = sum(stage[2] for stage in stages)
        flops = [stage[1] for stage in stages if stage[0] == "flop"]
        scanned.update(flops)
        engines = [stage[1] for stage in stages if stage[0] == "engine"]
        lengths.append(length)
        polarities.append(inversions % 2)
        first, last = stages[0][3], stages[-1][4]
        lines.append(f"chain {chain}: {length} flops, {inversions} inversions, "
                     f"{'inverting' if inversions % 2 else 'non-inverting'}, "
                     f"{len(flops)} own flops, engines {engines or 'none'}, first {first}, last {last}")
        print(f"scan_chains: {lines[-1]}", flush=True)

    # Count the scan flops that no chain passes
    total = sum(1 for cell, _, _ in top.instances if SCAN_FLOP.match(cell))
    outside = [name for cell, name, _ in top.instances if SCAN_FLOP.match(cell) and name not in scanned]
    lines.append(f"{arguments.top}: {total} scan flops of its own, {len(outside)} outside every chain")
    print(f"scan_chains: {lines[-1]}", flush=True)
    for name in outside[:20]:
        print(f"scan_chains: not on a chain: {name}", flush=True)

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.svh, "w") as handle:
        handle.write(f"// Scan chains of {arguments.top}\n")
        handle.write(f"localparam int CHAINS = {arguments.chains};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(value) for value in polarities)}}};\n")
    if outside:
        raise SystemExit(f"{len(outside)} scan flops of {arguments.top} are on no chain")


if __name__ == "__main__":
    main()
