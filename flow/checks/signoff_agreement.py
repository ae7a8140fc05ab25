#!/usr/bin/env python3
"""Sign-off agreement check"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
ENGINE = "esc_engine"

# Endpoints are judged in two parts. Inside the level (registers, SRAM and
# clock gate pins) the two timers must agree within the tolerance either
# way. At output ports the router's timer counts an output delay from its
# reference pin's early arrival for setup (late for hold) less the clock
# reconvergence credit, the sign-off's timer from the late arrival (early
# for hold) with none, so the project reads these ports more pessimistically
# by some ps to some tens of ps; there it must not read better than the
# sign-off by more than the tolerance.
KINDS = ("inside", "output")

# Which arrival each part of a path shows: the launch clock is late in a
# setup report and early in a hold report, the capture clock the other way
SIDES = {("setup", "launch"): "max", ("setup", "capture"): "min",
         ("hold", "launch"): "min", ("hold", "capture"): "max"}

EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{(\S+)\}\]")
ROW = re.compile(r"(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


class Findings:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, text):
        if ok:
            self.passed += 1
            print(f"PASS {text}")
        else:
            self.failed += 1
            print(f"FAIL {text}")

    def fail(self, text):
        self.judge(False, text)


def read_modes(config):
    """Each mode of a sign-off configuration, with its SDC files and variables."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    modes = settings.get("mode")
    if not modes:
        raise ValueError(f"{config} names no [[mode]]")
    return [(mode["name"], mode["sdc"], mode.get("vars", {})) for mode in modes]


def sessions(args):
    # Print one line per mode for the make rule: name, SDC files, variables
    for name, sdc, variables in read_modes(args.config):
        words = list(sdc) + [f"{key}={value}" for key, value in variables.items()]
        if any(re.search(r"\s", word) for word in words + [name]):
            print(f"signoff_agreement: a space in mode {name} of {args.config}", file=sys.stderr)
            return 1
        pairs = " ".join(f"{key}={value}" for key, value in variables.items())
        print(f"{name}\t{' '.join(sdc)}\t{pairs}")
    return 0


def read_facts(path, level, mode, corner):
    """Worst slacks and engine clock pin arrivals of one project session."""
    lines = [line.split("\t") for line in path.read_text().splitlines()]
    if not lines or lines[0] != ["level", level, mode, corner]:
        raise ValueError(f"{path} is not of {level} {mode} {corner}")
    if lines[-1] != ["end"]:
        raise ValueError(f"{path} has no end line")
    worst, parts, means, arrivals = {}, {}, {}, {}
    for fields in lines[1:-1]:
        if fields[0] == "worst" and len(fields) == 4:
            worst[fields[1]] = (float(fields[2]), fields[3].replace("\\", ""))
        elif fields[0] == "part" and len(fields) == 5 and fields[2] in KINDS:
            parts[(fields[1], fields[2])] = (float(fields[3]), fields[4].replace("\\", ""))
        elif fields[0] == "mean" and len(fields) == 3:
            means[fields[1]] = float(fields[2])
        elif fields[0] == "arrival" and len(fields) == 4:
            arrivals[(fields[1], fields[2])] = float(fields[3])
        else:
            raise ValueError(f"{path}: unread line {' '.join(fields)}")
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path} lacks a worst slack")
    if not means:
        raise ValueError(f"{path} lacks the mean clock arrivals")
    for side in ("max", "min"):
        if (side, "inside") not in parts:
            raise ValueError(f"{path} lacks the worst {side} slack inside the level")
    return worst, parts, means, arrivals


def read_worst(path):
    """The sign-off's worst setup and hold slack, and each endpoint's, from its facts file."""
    worst, ends, parts, engines = {}, {"max": {}, "min": {}}, {}, []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "cell" and fields[1] == ENGINE:
            engines += fields[3:]
        elif fields[0] == "slack":
            if fields[3] not in ("0", "1"):
                raise ValueError(f"{path}: unread slack line {' '.join(fields[:6])}")
            slack = float(fields[4])
            known = ends[fields[1]].get(fields[5])
            ends[fields[1]][fields[5]] = slack if known is None else min(known, slack)
            # The fourth field is 1 where the endpoint is a port of the level
            key = (fields[1], "output" if fields[3] == "1" else "inside")
            if key not in parts or slack < parts[key][0]:
                parts[key] = (slack, fields[5])
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path} lacks a worst slack")
    return worst, ends, parts, engines


def references(path):
    """The reference pin of each clock's port delays in a written SDC."""
    found = {}
    for clock, pin in REFERENCE.findall(path.read_text()):
        found.setdefault(clock, set()).add(pin.replace("\\", ""))
    return found


def report_arrivals(path, check, pins):
    """Arrivals at the given pins on the clock paths of a path report, less the clock edge."""
    found = []
    part, edge, paths = None, 0.0, 0
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            part, edge = "launch", 0.0
            paths += 1
            continue
        if part is None:
            continue
        if "data arrival time" in line:
            part = "capture"
            continue
        if "data required time" in line:
            part = None
            continue
        match = EDGE.match(line)
        if match:
            edge = float(match.group(2))
            continue
        match = ROW.search(line)
        if match and match.group(2) == "^" and match.group(3) in pins:
            found.append((match.group(3), SIDES[(check, part)], float(match.group(1)) - edge))
    if paths == 0:
        raise ValueError(f"{path} holds no path")
    return found


def figure(figures, name):
    entry = figures.get(name)
    if entry is None:
        raise KeyError(name)
    value = entry["value"] if isinstance(entry, dict) else entry
    return float(value)


def compare(args):
    findings = Findings()
    tolerance = args.tolerance / 1000.0
    signoff = Path(args.signoff)
    project = Path(args.project)
    modes = [name for name, _, _ in read_modes(args.config)]

    # Read the sign-off's figures
    figures = {}
    try:
        report = json.loads((signoff / "report.json").read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        findings.fail(f"figures: cannot read {signoff / 'report.json'} ({error})")

    slack_rows, pin_rows, rows_by_kind = [], {}, []
    for mode in modes:
        for corner in CORNERS:
            print(f"Comparing {args.level} in {mode} at {corner}")
            timing = signoff / "timing" / mode / corner
            try:
                mine, parts, means, arrivals = read_facts(project / mode / corner / "facts.tsv", args.level, mode, corner)
            except (OSError, ValueError) as error:
                findings.fail(f"{mode} {corner}: project session ({error})")
                continue

            # Compare the worst slacks
            try:
                listed, ends, their_parts, engines = read_worst(timing / "sta.tsv")
            except (OSError, ValueError, IndexError) as error:
                findings.fail(f"{mode} {corner}: sign-off timing ({error})")
                continue
            row = [mode, corner]
            for side, check in (("max", "setup"), ("min", "hold")):
                try:
                    theirs = figure(figures, f"{check}_slack_{mode}_{corner}_ns")
                except (KeyError, TypeError, ValueError):
                    findings.fail(f"{check} {mode} {corner}: no figure {check}_slack_{mode}_{corner}_ns")
                    row += [mine[side][0], math.nan, math.nan]
                    continue
                if abs(theirs - listed[side]) > 1e-6:
                    findings.fail(f"{check} {mode} {corner}: the sign-off's figure {theirs:.6f} ns and its "
                                  f"sta.tsv {listed[side]:.6f} ns differ")
                slack, end = mine[side]
                row += [slack, theirs, slack - theirs]

                # Judge the endpoints inside the level both ways and the
                # output ports one way
                for kind in KINDS:
                    label = f"{check} {mode} {corner} {kind}"
                    if (side, kind) not in their_parts:
                        if (side, kind) in parts:
                            findings.fail(f"{label}: the sign-off timed no such endpoint, the project did")
                        continue
                    if (side, kind) not in parts:
                        findings.fail(f"{label}: the project's session timed no such endpoint")
                        continue
                    slack, end = parts[(side, kind)]
                    theirs, their_end = their_parts[(side, kind)]
                    gap = slack - theirs
                    there = ends[side].get(end)
                    where = f"sign-off {there:.4f} ns there" if there is not None else "no sign-off slack there"
                    text = (f"{label}: project {slack:.4f} ns, sign-off {theirs:.4f} ns, {gap * 1000:+.1f} ps "
                            f"(project's worst end {end}, {where}; sign-off's {their_end})")
                    if kind == "inside":
                        findings.judge(abs(gap) <= tolerance, text)
                    else:
                        findings.judge(gap <= tolerance, text + (", project more pessimistic" if gap < -tolerance else ""))
                    rows_by_kind.append([mode, corner, check, kind, slack, theirs, gap])
            slack_rows.append(row)

            # Compare the mean clock arrivals, which the port delays count from
            for clock, value in sorted(means.items()):
                try:
                    theirs = figure(figures, f"clock_arrival_{clock}_{mode}_{corner}_ns")
                except (KeyError, TypeError, ValueError):
                    findings.fail(f"mean {clock} {mode} {corner}: no figure clock_arrival_{clock}_{mode}_{corner}_ns")
                    continue
                gap = value - theirs
                findings.judge(abs(gap) <= tolerance,
                               f"mean {clock} {mode} {corner}: project {value:.4f} ns, sign-off {theirs:.4f} ns, "
                               f"{gap * 1000:+.1f} ps")

            # Name the port delays' reference pins where the two picked different
            # registers, whose early and late arrivals differ by some ps even
            # where their mean is the same
            try:
                own = references(project / mode / corner / "effective.sdc")
                picked = references(timing / "effective.sdc")
            except OSError as error:
                findings.fail(f"reference {mode} {corner}: {error}")
            else:
                for clock in sorted(set(own) | set(picked)):
                    if own.get(clock) != picked.get(clock):
                        print(f"Note: reference {clock} {mode} {corner}: project {' '.join(sorted(own.get(clock, {'none'})))}, "
                              f"sign-off {' '.join(sorted(picked.get(clock, {'none'})))}")

            # Demand an arrival at the clock pins of every engine that the sign-off timed
            pins = {pin for pin, _ in arrivals}
            expected = {f"{engine}/{pin}" for engine in engines for pin in ("clk", "ring_clk")}
            if pins != expected:
                findings.fail(f"arrival {mode} {corner}: the project's session has {len(pins)} engine clock pins, "
                              f"the sign-off's {len(expected)}")
            if not arrivals:
                continue

            # Compare the engine clock pin arrivals on the sign-off's reported paths
            seen = {}
            for check in ("setup", "hold"):
                try:
                    for pin, side, value in report_arrivals(timing / f"{check}.rpt", check, pins):
                        seen.setdefault((pin, side), set()).add(round(value, 4))
                except (OSError, ValueError) as error:
                    findings.fail(f"arrival {mode} {corner}: {error}")
            for (pin, side), values in sorted(seen.items()):
                label = "late" if side == "max" else "early"
                for theirs in sorted(values):
                    gap = arrivals[(pin, side)] - theirs
                    findings.judge(abs(gap) <= tolerance,
                                   f"arrival {mode} {corner} {pin} {label}: project {arrivals[(pin, side)]:.4f} ns, "
                                   f"sign-off {theirs:.4f} ns, {gap * 1000:+.1f} ps")
                    known = pin_rows.setdefault((corner, mode, pin), {}).get(side)
                    if known is None or math.isnan(known[2]) or abs(gap) > abs(known[2]):
                        pin_rows[(corner, mode, pin)][side] = (arrivals[(pin, side)], theirs, gap)
            for (pin, side), value in arrivals.items():
                pin_rows.setdefault((corner, mode, pin), {}).setdefault(side, (value, math.nan, math.nan))

    # Merge the modes of a corner where the project's arrivals are the same in
    # each, keeping the larger difference
    merged = {}
    for corner in CORNERS:
        keys = [key for key in pin_rows if key[0] == corner]
        values = {}
        for _, mode, pin in keys:
            values.setdefault(mode, {})[pin] = {side: item[0] for side, item in pin_rows[(corner, mode, pin)].items()}
        alike = len({json.dumps(value, sort_keys=True) for value in values.values()}) <= 1
        for _, mode, pin in keys:
            label = corner if alike else f"{corner} {mode}"
            row = merged.setdefault((label, pin), {})
            for side, item in pin_rows[(corner, mode, pin)].items():
                known = row.get(side)
                if known is None or math.isnan(known[2]) or (not math.isnan(item[2]) and abs(item[2]) > abs(known[2])):
                    row[side] = item

    # Demand a compared engine pin at every corner of the top
    if merged:
        for corner in CORNERS:
            rows = [key for key in merged if key[0].split()[0] == corner]
            compared = [key for key in rows if any(not math.isnan(item[1]) for item in merged[key].values())]
            findings.judge(bool(compared), f"arrival {corner}: the sign-off's reports show {len(compared)} of "
                           f"{len(rows)} engine clock pins")

    # Print the tables
    def ns(value):
        return "-" if math.isnan(value) else f"{value:.4f}"

    def ps(value):
        return "-" if math.isnan(value) else f"{value * 1000:+.1f}"

    print()
    print(f"Worst slack of {args.level}, every endpoint (ns; difference in ps; judged below by part, "
          f"tolerance {args.tolerance:g} ps)")
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'sign-off':>8} {'diff':>6} {'hold':>8} {'sign-off':>8} {'diff':>6}")
    for row in slack_rows:
        print(f"{row[0]:6} {row[1]:6} {ns(row[2]):>8} {ns(row[3]):>8} {ps(row[4]):>6} "
              f"{ns(row[5]):>8} {ns(row[6]):>8} {ps(row[7]):>6}")
    print()
    print(f"Worst slack inside the level (judged both ways) and at output ports (judged against an "
          f"optimistic project figure) (ns; difference in ps)")
    print(f"{'mode':6} {'corner':6} {'check':5} {'part':6} {'project':>8} {'sign-off':>8} {'diff':>6}")
    for row in rows_by_kind:
        print(f"{row[0]:6} {row[1]:6} {row[2]:5} {row[3]:6} {ns(row[4]):>8} {ns(row[5]):>8} {ps(row[6]):>6}")
    if merged:
        print()
        print("Engine clock pin arrival (ns; '-' where no reported path of the sign-off passes the pin)")
        print(f"{'corner':6} {'pin':16} {'late':>8} {'sign-off':>8} {'diff':>6} {'early':>8} {'sign-off':>8} {'diff':>6}")
        for (corner, pin) in sorted(merged, key=lambda key: (CORNERS.index(key[0].split()[0]), key[0], key[1])):
            sides = merged[(corner, pin)]
            late = sides.get("max", (math.nan,) * 3)
            early = sides.get("min", (math.nan,) * 3)
            print(f"{corner:6} {pin:16} {ns(late[0]):>8} {ns(late[1]):>8} {ps(late[2]):>6} "
                  f"{ns(early[0]):>8} {ns(early[1]):>8} {ps(early[2]):>6}")
    print()
    print(f"{findings.passed} passed, {findings.failed} failed")
    return 1 if findings.failed or not findings.passed else 0


def bad(args):
    """A copy of a sign-off run whose slacks of one part, mode, corner and check
    are moved so that the comparison must fail there by 1 ps."""
    signoff, out = Path(args.signoff), Path(args.out)
    tolerance = args.tolerance / 1000.0
    side = {"setup": "max", "hold": "min"}[args.check]
    flag = "1" if args.kind == "output" else "0"
    facts = Path(args.project) / args.mode / args.corner / "facts.tsv"
    _, parts, _, _ = read_facts(facts, args.level, args.mode, args.corner)
    source = signoff / "timing" / args.mode / args.corner / "sta.tsv"
    _, _, their_parts, _ = read_worst(source)
    if (side, args.kind) not in parts or (side, args.kind) not in their_parts:
        raise ValueError(f"no {args.kind} {args.check} slack in {facts} or {source}")
    mine, theirs = parts[(side, args.kind)][0], their_parts[(side, args.kind)][0]
    # Inside, make the sign-off read better than the project; at outputs,
    # make it read worse, so that the project is the optimistic one
    shift = (mine - theirs) + (tolerance + 0.001) * (1 if args.kind == "inside" else -1)

    # Link every file of the run but the moved sta.tsv and the report
    for item in (signoff / "timing").rglob("*"):
        target = out / "timing" / item.relative_to(signoff / "timing")
        if item.is_dir():
            target.mkdir(parents=True, exist_ok=True)
        elif item != source:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(item.resolve())
    lines, lowest = [], None
    for line in source.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side and fields[3] == flag:
            fields[4] = f"{float(fields[4]) + shift:.6f}"
        if fields[0] == "slack" and fields[1] == side:
            value = float(fields[4])
            lowest = value if lowest is None else min(lowest, value)
        lines.append(fields)
    for fields in lines:
        if fields[0] == "worst" and fields[1] == side:
            fields[2] = f"{lowest:.6f}"
    target = out / "timing" / args.mode / args.corner / "sta.tsv"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join("\t".join(fields) + "\n" for fields in lines))
    report = json.loads((signoff / "report.json").read_text())
    report["figures"][f"{args.check}_slack_{args.mode}_{args.corner}_ns"] = lowest
    (out / "report.json").write_text(json.dumps(report))
    print(f"bad {args.kind} {args.check} {args.mode} {args.corner}: sign-off's slacks moved by {shift * 1000:+.1f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare a level's own timing with its sign-off run")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("sessions", help="print each mode's SDC files and variables")
    listing.add_argument("--config", required=True)
    check = commands.add_parser("compare", help="compare the sessions' figures with the sign-off's")
    check.add_argument("--level", required=True)
    check.add_argument("--config", required=True)
    check.add_argument("--signoff", required=True, help="run folder of the level's sign-off")
    check.add_argument("--project", required=True, help="folder of the project's sessions, MODE/CORNER/facts.tsv")
    check.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    broken = commands.add_parser("bad", help="write a sign-off copy on which the comparison fails")
    broken.add_argument("--level", required=True)
    broken.add_argument("--signoff", required=True)
    broken.add_argument("--project", required=True)
    broken.add_argument("--out", required=True)
    broken.add_argument("--mode", required=True)
    broken.add_argument("--corner", required=True, choices=CORNERS)
    broken.add_argument("--check", required=True, choices=["setup", "hold"])
    broken.add_argument("--kind", required=True, choices=KINDS)
    broken.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()
    try:
        return {"sessions": sessions, "compare": compare, "bad": bad}[args.command](args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
