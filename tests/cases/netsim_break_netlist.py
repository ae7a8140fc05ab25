#!/usr/bin/env python3
# Broken netlists for the netlist simulations

import argparse
import re
import sys


def statements(text):
    # Split the module body into instance statements, keeping the text between them
    return re.split(r"(?<=;)\n", text)


def instance_name(statement):
    match = re.match(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\(", statement)
    if not match:
        return None, None
    return match.group(1), match.group(2).lstrip("\\")


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        raise SystemExit(f"no pin {pin} in: {statement.strip()[:120]}")
    return match.group(1)


def set_pin(statement, pin, net):
    return re.sub(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", statement, count=1)


def main():
    parser = argparse.ArgumentParser(description="Break the named scan flops of a netlist")
    parser.add_argument("mode", choices=["scan-enable-low", "hold-register", "delay-register"])
    parser.add_argument("pattern", help="regular expression on flop names without their leading backslash")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        parts = statements(handle.read())
    pattern = re.compile(arguments.pattern)
    changed = 0
    output = []
    for part in parts:
        cell, name = instance_name(part)
        if cell is None or not pattern.search(name):
            output.append(part)
            continue
        changed += 1

        # Take the flop out of its chain in shift mode
        if arguments.mode == "scan-enable-low":
            output.append(set_pin(part, "SE", "1'b0"))

        # Feed the flop its own output, so that no reset reaches it
        elif arguments.mode == "hold-register":
            output.append(set_pin(part, "D", pin_net(part, "QN")))

        # Put one more register, with an inverter for its polarity, in front of the flop
        else:
            delayed = f"netsim_delay_{changed}"
            inverted = f"netsim_delay_{changed}_qn"
            output.append(f" wire {delayed};\n wire {inverted};\n")
            output.append(f" SDFHx1_ASAP7_75t_R {delayed}_reg (.CLK({pin_net(part, 'CLK')}),\n"
                          f"    .QN({inverted}),\n    .D({pin_net(part, 'D')}),\n    .SE(1'b0),\n    .SI(1'b0));\n")
            output.append(f" INVx1_ASAP7_75t_R {delayed}_inv (.A({inverted}),\n    .Y({delayed}));\n")
            output.append(set_pin(part, "D", delayed))
    if changed == 0:
        raise SystemExit(f"no scan flop matches {arguments.pattern}")
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(output))
    print(f"netsim_break_netlist: {arguments.mode} on {changed} flops matching {arguments.pattern}", file=sys.stderr)


if __name__ == "__main__":
    main()
