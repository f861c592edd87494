#!/usr/bin/env python3
"""Build and run the Murphi models and the variants that they must reject."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# Model, run name, constants to change, expected result (None passes)
RUNS = [
    ("release_protocol", "release_protocol", {}, None),
    ("release_protocol", "release_reserve_first_cells",
     {"RESERVE_ON_FIRST_CELLS_ONLY": "true"}, "pop from an empty free list"),
    ("release_protocol", "release_availability_overtakes",
     {"AVAILABILITY_OVERTAKES_ANSWER": "true"}, "availability for a head that is already present"),
    ("release_protocol", "release_ports_wait",
     {"PORTS_WAIT_FOR_POINTERS": "true", "SLICES": "1"}, "deadlock"),
    ("link_pipeline", "link_pipeline", {}, None),
    ("link_pipeline", "link_no_tails_bypass",
     {"TAILS_BYPASS": "false"}, "arrival decided on a stale tail"),
    ("link_pipeline", "link_search_after_read_edge",
     {"SEARCH_BEFORE_READ_EDGE": "false"}, "release misses a linked next"),
    ("link_pipeline", "link_search_skips_decision",
     {"SEARCH_ARRIVAL_STAGE": "false"}, "release misses a linked next"),
    ("link_pipeline", "link_held_release_blind",
     {"HELD_RELEASE_TAKES_WRITES": "false"}, "release misses a linked next"),
    ("link_pipeline", "link_stale_buffered_head",
     {"RELEASE_DROPS_BUFFERED_HEAD": "false"}, "released a pointer that holds no cell"),
    ("link_pipeline", "link_heads_buffer_unsearched",
     {"SEARCH_HEADS_BUFFER": "false"}, "head read before its write"),
    ("link_pipeline", "link_reserve_first_cells",
     {"RESERVE_ON_FIRST_CELLS_ONLY": "true"}, "pop from an empty free list"),
]

DEEP = {"link_ports_wait"}

# Slow: about 10 minutes on 4 threads
SLOW_RUNS = [
    ("link_pipeline", "link_ports_wait",
     {"PORTS_WAIT_FOR_POINTERS": "true", "POINTERS": "3"}, 'liveness property "queue moves" violated'),
]


def run(command, log, timeout=None):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode


def check(model, name, constants, expected, build, threads, limit):
    source = open(os.path.join(HERE, model + ".m")).read()
    for constant, value in constants.items():
        source, count = re.subn(r"^(\s*%s:\s*)\S+;" % constant, r"\g<1>%s;" % value, source,
                                count=1, flags=re.M)
        if count != 1:
            raise SystemExit("%s: no constant %s" % (model, constant))

    base = os.path.join(build, name)
    log = base + ".log"
    open(log, "w").close()
    with open(base + ".m", "w") as handle:
        handle.write(source)
    if run(["rumur", "--deadlock-detection", "stuck", "--threads", str(threads),
            base + ".m", "--output", base + ".c"], log):
        return "rumur failed", None, 0.0
    if run(["cc", "-std=gnu11", "-O2", "-mcx16", "-o", base, base + ".c", "-lpthread"], log):
        return "compile failed", None, 0.0

    start = time.time()
    try:
        run([base], log, timeout=limit)
    except subprocess.TimeoutExpired:
        return "cut at %d s" % limit, None, time.time() - start
    seconds = time.time() - start

    text = open(log).read()
    states = re.findall(r"(\d+) states, \d+ rules fired", text)
    states = int(states[-1]) if states else None
    clean = "No error found." in text
    uncovered = re.findall(r'cover "([^"]+)" not hit', text)
    if expected is None:
        if clean and not uncovered:
            return "pass", states, seconds
        reason = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
        return "FAIL: " + (reason.group(1).strip() if reason else "cover not hit: " + ", ".join(uncovered)), \
            states, seconds
    if clean:
        return "FAIL: variant not rejected", states, seconds
    if expected in text:
        return "rejected as expected", states, seconds
    reason = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
    return "FAIL: rejected for another reason: " + (reason.group(1).strip() if reason else "?"), \
        states, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(HERE, "..", "build", "model"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--slow", action="store_true")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    runs = RUNS + (SLOW_RUNS if args.slow else [])
    if args.only:
        runs = [r for r in runs if r[1] in args.only]
    failed = 0
    print("%-32s %10s %8s  %s" % ("run", "states", "seconds", "result"))
    for model, name, constants, expected in runs:
        limit = args.limit * 3 if (model, name, constants, expected) in SLOW_RUNS else args.limit
        # A variant runs on one thread, which finds its shortest counterexample,
        # unless the counterexample lies deep in a large state space
        threads = 1 if expected and name not in DEEP else args.threads
        result, states, seconds = check(model, name, constants, expected, args.build,
                                        threads, limit)
        failed += not (result.startswith("pass") or result.startswith("rejected as"))
        print("%-32s %10s %8.1f  %s" % (name, states if states is not None else "-", seconds, result))
        sys.stdout.flush()
    if failed:
        raise SystemExit("%d model runs failed" % failed)


if __name__ == "__main__":
    main()
