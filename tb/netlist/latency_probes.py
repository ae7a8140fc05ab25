#!/usr/bin/env python3
# Register probes for the latency bench

import argparse
import re

from scan_chains import SCAN_FLOP, connect, parse

ENGINES = ["u_p0w", "u_p0e", "u_p1w", "u_p1e", "u_p2w", "u_p2e", "u_p3w", "u_p3e"]

# Probe name, register in the netlist, width, scope
TOP_REGISTERS = [
    ("entry_valid", "u_topk/entry_valid", 1),
    ("entry_tag", "u_topk/entry_tag", 1),
    ("entry_id", "u_topk/entry_id", 16),
    ("entry_score", "u_topk/entry_score", 24),
    ("list_last_0", "u_topk/list_score[0][31]", 24),
    ("list_last_1", "u_topk/list_score[1][31]", 24),
    ("north_threshold", "u_north/threshold_out", 48),
    ("north_valid_register", "u_north/north_valid", 1),
    ("south_ready_register", "u_south/south_ready", 1),
    ("station2_threshold", "u_station2/threshold_out", 48),
    ("station1_threshold", "u_station1/threshold_out", 48),
    ("station0_limit", "u_station0/g_test.limit", 50),
    ("station0_bound", "u_station0/g_test.bound", 24),
]
for station in range(3):
    for side in ("west", "east"):
        TOP_REGISTERS += [
            (f"station{station}_{side}_valid", f"u_station{station}/result_{side}_valid", 1),
            (f"station{station}_{side}_keep", f"u_station{station}/result_{side}_keep", 1),
            (f"station{station}_{side}_buf", f"u_station{station}/result_{side}_buf", 1),
        ]

ENGINE_REGISTERS = [
    ("dispatch_valid", "dispatch_valid", 1),
    ("dispatch_beat", "dispatch_beat", 2),
    ("dispatch_id", "dispatch_id", 16),
    ("exit_valid", "exit_valid", 1),
    ("exit_buf", "exit_buf", 1),
    ("exit_id", "exit_id", 16),
]


def flop_names(path):
    names = {}
    pattern = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1)
                base = re.sub(r"\$.*$", "", name.lstrip("\\"))
                names[base] = name
    return names


def reference(scope, name):
    # Read the register through its inverted output, the only one SDFH has
    if name.startswith("\\"):
        return f"~{scope}.{name} .QN"
    return f"~{scope}.{name}.QN"


def bits(names, scope, register, width, used):
    if width == 1:
        if register not in names:
            raise SystemExit(f"register {register} not found in the netlist of {scope}")
        used.append(f"{scope}: {names[register]}")
        return reference(scope, names[register])
    parts = []
    for bit in range(width - 1, -1, -1):
        key = f"{register}[{bit}]"
        if key not in names:
            raise SystemExit(f"register {key} not found in the netlist of {scope}")
        parts.append(reference(scope, names[key]))
    used.append(f"{scope}: {names[f'{register}[0]']} and {width - 1} more bits")
    return "{" + ", ".join(parts) + "}"


def cone_sources(module, net):
    # Collect the flops and ports that reach a net through logic alone
    sources = set()
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in module.drivers:
            sources.add(current)
            continue
        number, _ = module.drivers[current]
        cell, name, pins = module.instances[number]
        if SCAN_FLOP.match(cell):
            sources.add(name.lstrip("\\"))
            continue
        for pin, bits in pins.items():
            if pin not in ("Y", "CON", "SN", "QN"):
                queue.extend(bits)
    return sources


def main():
    parser = argparse.ArgumentParser(description="Write the latency bench's register probes")
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--engine", required=True, help="final netlist of the engine")
    parser.add_argument("--svh", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Find every scan flop by its register name
    top_names = flop_names(arguments.top)
    engine_names = flop_names(arguments.engine)
    used = []
    lines = ["// Register probes of the final netlist"]

    # Probe the spine registers
    for probe, register, width in TOP_REGISTERS:
        kind = "wire" if width == 1 else f"wire [{width - 1}:0]"
        lines.append(f"{kind} probe_{probe} = {bits(top_names, 'dut', register, width, used)};")

    # Probe the same registers in each engine
    for probe, register, width in ENGINE_REGISTERS:
        kind = "wire" if width == 1 else f"wire [{width - 1}:0]"
        lines.append(f"{kind} probe_{probe} [8];")
        for index, engine in enumerate(ENGINES):
            lines.append(f"assign probe_{probe}[{index}] = {bits(engine_names, f'dut.{engine}', register, width, used)};")

    # Check that station 0 registers its test straight from the limit register
    top = parse([arguments.top])["powassan_esc"]
    connect({"powassan_esc": top})
    for side in ("west", "east"):
        register = top_names[f"u_station0/result_{side}_valid"]
        flop = next(pins for cell, name, pins in top.instances if name == register)
        sources = cone_sources(top, flop["D"][0])
        limits = sorted(source for source in sources if source.startswith("u_station0/g_test.limit["))
        if not limits:
            raise SystemExit(f"{register} is not fed by station 0's limit register through logic alone")
        print(f"latency_probes: {register} takes its test from {len(limits)} limit bits in one cycle", flush=True)
        used.append(f"dut: {len(limits)} bits of u_station0/g_test.limit feed {register} through logic alone")

    with open(arguments.svh, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(used) + "\n")
    print(f"latency_probes: {len(used)} registers probed, listed in {arguments.report}", flush=True)


if __name__ == "__main__":
    main()
