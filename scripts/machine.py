#!/usr/bin/env python3
# Share the machine between runs

import argparse
import csv
import fcntl
import json
import os
import resource
import signal
import subprocess
import sys
import time
from pathlib import Path

# An unknown sign-off is taken at 36 GB, the peak seen for an ASAP7 sign-off
# at 90,000 cells, and an unknown layout flow at 9 GB, the most seen for the
# stock flow at 20,000 cells. A release run without a row of its own takes
# the level's full sign-off row, since it runs the same checks.
DEFAULT_MB = {"engine_views": 9216, "top_eco": 9216}
SIGNOFF_DEFAULT_MB = 36864
FALLBACK_STEP = {"release": "signoff"}

PEAK_TABLE = Path(os.environ.get("PEAK_TABLE", "runs/peak_memory.csv"))
PEAK_FIELDS = ["step", "level", "peak_mb", "date", "commit", "source"]
RESERVE_MB = int(os.environ.get("MEMORY_RESERVE_MB", "4096"))
MEMINFO = os.environ.get("MEMINFO", "/proc/meminfo")
CLAIMS = Path(os.environ.get("MEMORY_CLAIMS", "/tmp/powassan-esc-memory"))
POLL_S = float(os.environ.get("MEMORY_POLL_S", "30"))
SAMPLE_S = float(os.environ.get("MEMORY_SAMPLE_S", "2"))
NOTICE_S = 600


def say(text):
    print(text, flush=True)


def dry_run():
    words = os.environ.get("MAKEFLAGS", "").split()
    return bool(words) and not words[0].startswith("-") and "=" not in words[0] and "n" in words[0]


def execute(command, env=None):
    child = subprocess.Popen(command, close_fds=False, env=env)
    signal.signal(signal.SIGTERM, lambda *_: child.terminate())
    while True:
        try:
            return exit_status(child.wait())
        except KeyboardInterrupt:
            continue


def exit_status(code):
    return 128 - code if code < 0 else code


def lock(path, command):
    if dry_run() or os.environ.get("SIGNOFF_LOCK_HELD") == path:
        return execute(command)

    # Wait for the lock, naming its holder
    handle = os.open(path, os.O_RDWR | os.O_CREAT, 0o666)
    try:
        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        holder = os.pread(handle, 4096, 0).decode(errors="replace").strip() or "another run"
        say(f"lock: waiting for {path}, held by {holder}")
        start = time.time()
        fcntl.flock(handle, fcntl.LOCK_EX)
        say(f"lock: took {path} after {time.time() - start:.0f} s")
    else:
        say(f"lock: took {path}")

    # Name this run as the holder and run under the lock
    os.ftruncate(handle, 0)
    os.pwrite(handle, f"pid {os.getpid()}: {' '.join(command)} in {os.getcwd()}\n".encode(), 0)
    status = execute(command, dict(os.environ, SIGNOFF_LOCK_HELD=path))
    os.ftruncate(handle, 0)
    return status


def meminfo():
    fields = {}
    with open(MEMINFO) as text:
        for line in text:
            name, _, value = line.partition(":")
            fields[name] = int(value.split()[0]) // 1024
    return fields["MemTotal"], fields["MemAvailable"]


def tree_rss_mb(root):
    children = {}
    for entry in Path("/proc").iterdir():
        if entry.name.isdigit():
            try:
                ppid = int((entry / "stat").read_text().rsplit(")", 1)[1].split()[1])
            except (OSError, IndexError, ValueError):
                continue
            children.setdefault(ppid, []).append(int(entry.name))
    pages, todo = 0, [root]
    while todo:
        pid = todo.pop()
        try:
            pages += int(Path(f"/proc/{pid}/statm").read_text().split()[1])
        except (OSError, IndexError, ValueError):
            pass
        todo += children.get(pid, [])
    return pages * os.sysconf("SC_PAGE_SIZE") // 2**20


def read_table():
    if not PEAK_TABLE.exists():
        return []
    with PEAK_TABLE.open(newline="") as text:
        return list(csv.DictReader(text))


def recorded_peak(step, level):
    rows = {(row["step"], row["level"]): row for row in read_table()}
    for name in (step, FALLBACK_STEP.get(step)):
        row = rows.get((name, level))
        if row:
            return int(row["peak_mb"]), f"{name} row of {PEAK_TABLE}, {row['date']} at {row['commit']}"
    return DEFAULT_MB.get(step, SIGNOFF_DEFAULT_MB), "default"


def live_claims():
    claims = []
    for path in CLAIMS.glob("*.json"):
        try:
            claim = json.loads(path.read_text())
            alive = "machine.py" in Path(f"/proc/{claim['pid']}/cmdline").read_text()
        except (OSError, ValueError, KeyError):
            alive = False
        if alive:
            claims.append(claim)
        else:
            path.unlink(missing_ok=True)
    return claims


def claims_lock():
    CLAIMS.mkdir(parents=True, exist_ok=True)
    handle = os.open(CLAIMS / ".lock", os.O_RDWR | os.O_CREAT, 0o666)
    fcntl.flock(handle, fcntl.LOCK_EX)
    return handle


def wait_for_memory(step, level, need_mb):
    reason, noticed = None, 0.0
    while True:
        handle = claims_lock()
        try:
            # Count what running steps may still take on top of what they hold
            _, available = meminfo()
            claims = live_claims()
            promised = {claim["pid"]: max(0, claim["peak_mb"] - tree_rss_mb(claim["pid"])) for claim in claims}
            free = available - sum(promised.values())
            if free >= need_mb + RESERVE_MB:
                claim = CLAIMS / f"{os.getpid()}.json"
                claim.write_text(json.dumps({"pid": os.getpid(), "step": step, "level": level, "peak_mb": need_mb}))
                return claim
        finally:
            os.close(handle)

        # Say why the step waits when the steps in its way change, and every
        # ten minutes
        blocking = [claim for claim in claims if promised[claim["pid"]]]
        names = [f"{claim['step']} {claim['level']}" for claim in blocking]
        if names != reason or time.time() - noticed > NOTICE_S:
            text = f"needs {need_mb} MB and {RESERVE_MB} MB kept free; {available} MB available"
            if blocking:
                text += f", of which {sum(promised.values())} MB is promised to running steps (" + ", ".join(
                    f"{name} {promised[claim['pid']]} MB" for name, claim in zip(names, blocking)) + ")"
            say(f"memory: {step} {level} waits: {text}")
            reason, noticed = names, time.time()
        time.sleep(POLL_S)


def measure(command):
    child = subprocess.Popen(command, close_fds=False)
    signal.signal(signal.SIGTERM, lambda *_: child.terminate())
    peak = 0
    while child.poll() is None:
        peak = max(peak, tree_rss_mb(child.pid))
        try:
            time.sleep(SAMPLE_S)
        except KeyboardInterrupt:
            pass

    # Take the largest single process too, in case a short spike fell between samples
    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss // 1024
    return exit_status(child.returncode), max(peak, largest)


def record(step, level, peak_mb, expected_mb, status):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    handle = claims_lock()
    try:
        # Keep a failed run's figure only if it is above the expected one,
        # since a run that stopped early may never have reached its peak
        if status != 0 and peak_mb <= expected_mb:
            return False
        rows = [row for row in read_table() if (row["step"], row["level"]) != (step, level)]
        rows.append({"step": step, "level": level, "peak_mb": peak_mb, "date": time.strftime("%Y-%m-%d"),
                     "commit": commit or "unknown", "source": "measured, whole process tree"})
        rows.sort(key=lambda row: (row["step"], row["level"]))
        partial = PEAK_TABLE.with_suffix(".tmp")
        with partial.open("w", newline="") as text:
            writer = csv.DictWriter(text, PEAK_FIELDS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        partial.replace(PEAK_TABLE)
        return True
    finally:
        os.close(handle)


def run(step, level, command):
    if dry_run():
        return execute(command)

    # Fail a step that no amount of waiting can fit
    need_mb, source = recorded_peak(step, level)
    total, _ = meminfo()
    if need_mb + RESERVE_MB > total:
        say(f"memory: {step} {level} can never start: it needs {need_mb} MB ({source}) "
            f"and {RESERVE_MB} MB kept free, and the machine has {total} MB")
        return 1

    # Wait for room, then run and keep the peak
    claim = wait_for_memory(step, level, need_mb)
    say(f"memory: {step} {level} starts, expecting {need_mb} MB ({source})")
    start = time.time()
    try:
        status, peak = measure(command)
    finally:
        claim.unlink(missing_ok=True)
    kept = record(step, level, peak, need_mb, status)
    say(f"memory: {step} {level} peak {peak} MB after {time.time() - start:.0f} s, exit {status}"
        + ("" if kept else f", not recorded since it failed below the expected {need_mb} MB"))
    return status


def main():
    parser = argparse.ArgumentParser(description="Take the machine-wide lock, or run a heavy step when memory allows")
    commands = parser.add_subparsers(dest="action", required=True)
    locking = commands.add_parser("lock", help="run a command under a lock file")
    locking.add_argument("path")
    heavy = commands.add_parser("run", help="run a heavy step when its recorded peak fits")
    heavy.add_argument("step")
    heavy.add_argument("level")
    for sub in (locking, heavy):
        sub.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("give the command after --")
    try:
        if arguments.action == "lock":
            return lock(os.path.abspath(arguments.path), command)
        return run(arguments.step, arguments.level, command)
    except KeyboardInterrupt:
        return 130


if __name__ == "__main__":
    sys.exit(main())
