#!/usr/bin/env python3
# SPEF comparison by net class

import argparse
import re
import sys


def read_spef(path):
    names = {}
    nets = {}
    divider = "/"
    net = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*DIVIDER":
                divider = fields[1]
            elif re.fullmatch(r"\*\d+", fields[0]) and net is None and len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
            elif fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1]).replace(divider, "/")
                net = nets[name] = {"cap": float(fields[2]), "res": 0.0, "couplings": 0}
                section = None
            elif net is not None:
                if fields[0] in ("*CONN", "*CAP", "*RES"):
                    section = fields[0]
                elif fields[0] == "*END":
                    net = None
                elif section == "*RES":
                    if len(fields) != 4:
                        sys.exit(f"{path}:{number}: unparsed resistor: {line.strip()}")
                    net["res"] += float(fields[3])
                elif section == "*CAP":
                    if len(fields) == 4:
                        net["couplings"] += 1
                    elif len(fields) != 3:
                        sys.exit(f"{path}:{number}: unparsed capacitor: {line.strip()}")
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def net_class(name, ports, reference):
    if re.match(r"clk_(trunk|spine|tap|engine)_", name) or re.match(r"ring_(trunk|tap|engine)_", name):
        return "clock trunks and taps"
    if name in ("clk", "ring_clk") or "clknet" in name or name.startswith("clkbuf") or "_clk" in name and name.endswith("_net"):
        return "clock tree"
    if name in ports:
        return "port nets"
    if reference[name]["res"] > 2000.0:
        return "long nets (over 2 kohm)"
    return "other nets"


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="the sign-off's SPEF")
parser.add_argument("spefs", nargs="+", help="label=path of each SPEF to compare")
parser.add_argument("--ports", default="", help="file of port names, one a line")
arguments = parser.parse_args()

print(f"spef_compare: reading {arguments.reference}", flush=True)
reference = read_spef(arguments.reference)
ports = set()
if arguments.ports:
    with open(arguments.ports) as stream:
        ports = {line.strip() for line in stream if line.strip()}

print("| SPEF | class | nets | C against sign-off | R against sign-off | net C, 10th to 90th percentile | worst net C | worst net R |")
status = 0
for item in arguments.spefs:
    label, path = item.split("=", 1)
    print(f"spef_compare: reading {path}", flush=True)
    other = read_spef(path)
    missing = set(reference) ^ set(other)
    if missing:
        print(f"spef_compare: {label}: {len(missing)} nets in one SPEF only, such as {sorted(missing)[:3]}")
        status = 1
    totals = {}
    for name in set(reference) & set(other):
        group = totals.setdefault(net_class(name, ports, reference), [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, []])
        ours, theirs = other[name], reference[name]
        group[0] += 1
        group[1] += ours["cap"]
        group[2] += theirs["cap"]
        group[3] += ours["res"]
        group[4] += theirs["res"]
        if theirs["cap"] > 0:
            change = ours["cap"] / theirs["cap"] - 1
            group[7].append(change)
            group[5] = change if abs(change) > abs(group[5]) else group[5]
        if theirs["res"] > 0:
            change = ours["res"] / theirs["res"] - 1
            group[6] = change if abs(change) > abs(group[6]) else group[6]
    for group in sorted(totals):
        count, cap, cap_ref, res, res_ref, worst_cap, worst_res, changes = totals[group]
        changes.sort()
        low = changes[len(changes) // 10] * 100 if changes else 0.0
        high = changes[len(changes) * 9 // 10] * 100 if changes else 0.0
        cap_change = (cap / cap_ref - 1) * 100 if cap_ref else 0.0
        res_change = (res / res_ref - 1) * 100 if res_ref else 0.0
        print(f"| {label} | {group} | {count} | {cap_change:+.1f}% | {res_change:+.1f}% | {low:+.1f}% to {high:+.1f}% | {worst_cap * 100:+.1f}% | {worst_res * 100:+.1f}% |")
sys.exit(status)
