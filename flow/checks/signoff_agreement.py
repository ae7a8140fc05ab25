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
    worst, means, arrivals = {}, {}, {}
    for fields in lines[1:-1]:
        if fields[0] == "worst" and len(fields) == 4:
            worst[fields[1]] = (float(fields[2]), fields[3].replace("\\", ""))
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
    return worst, means, arrivals


def read_worst(path):
    """The sign-off's worst setup and hold slack, and each endpoint's, from its facts file."""
    worst, ends, engines = {}, {"max": {}, "min": {}}, []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "cell" and fields[1] == ENGINE:
            engines += fields[3:]
        elif fields[0] == "slack":
            slack = float(fields[4])
            known = ends[fields[1]].get(fields[5])
            ends[fields[1]][fields[5]] = slack if known is None else min(known, slack)
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path} lacks a worst slack")
    return worst, ends, engines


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

    slack_rows, pin_rows = [], {}
    for mode in modes:
        for corner in CORNERS:
            print(f"Comparing {args.level} in {mode} at {corner}")
            timing = signoff / "timing" / mode / corner
            try:
                mine, means, arrivals = read_facts(project / mode / corner / "facts.tsv", args.level, mode, corner)
            except (OSError, ValueError) as error:
                findings.fail(f"{mode} {corner}: project session ({error})")
                continue

            # Compare the worst slacks
            try:
                listed, ends, engines = read_worst(timing / "sta.tsv")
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
                gap = slack - theirs
                there = ends[side].get(end)
                where = f"sign-off {there:.4f} ns there" if there is not None else "no sign-off slack there"
                findings.judge(abs(gap) <= tolerance,
                               f"{check} {mode} {corner}: project {slack:.4f} ns, sign-off {theirs:.4f} ns, "
                               f"{gap * 1000:+.1f} ps (project's worst end {end}, {where})")
                row += [slack, theirs, gap]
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
    print(f"Worst slack of {args.level} (ns; difference in ps, tolerance {args.tolerance:g} ps)")
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'sign-off':>8} {'diff':>6} {'hold':>8} {'sign-off':>8} {'diff':>6}")
    for row in slack_rows:
        print(f"{row[0]:6} {row[1]:6} {ns(row[2]):>8} {ns(row[3]):>8} {ps(row[4]):>6} "
              f"{ns(row[5]):>8} {ns(row[6]):>8} {ps(row[7]):>6}")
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
    args = parser.parse_args()
    try:
        return sessions(args) if args.command == "sessions" else compare(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
