#!/usr/bin/env python3
"""Peak resident memory of a command's process tree, from the kernel's figures."""

import argparse
import os
import subprocess
import sys
import time


def read_status(pid):
    fields = {}
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                key, _, value = line.partition(":")
                fields[key] = value.strip()
    except (FileNotFoundError, ProcessLookupError, PermissionError):
        return None
    return fields


def process_tree(root):
    children = {}
    names = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        fields = read_status(entry)
        if fields is None or "PPid" not in fields:
            continue
        pid = int(entry)
        children.setdefault(int(fields["PPid"]), []).append(pid)
        names[pid] = fields
    tree = []
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in names:
            tree.append((pid, names[pid]))
        stack.extend(children.get(pid, []))
    return tree


def kib(value):
    number, unit = value.split()
    if unit != "kB":
        raise ValueError(f"unexpected unit in /proc: {value}")
    return int(number)


def machine_used_kib():
    info = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            key, _, value = line.partition(":")
            info[key] = value.strip()
    return kib(info["MemTotal"]) - kib(info["MemAvailable"])


def gib(kib_value):
    return kib_value / (1024 * 1024)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="summary file")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("--trace", help="file for one line of the sum every minute")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.time()
    child = subprocess.Popen(command)
    peak_kib = 0
    peak_time = 0.0
    peak_processes = []
    machine_peak_kib = 0
    samples = 0
    last_trace = -60.0
    trace = open(args.trace, "w") if args.trace else None

    while True:
        finished = child.poll() is not None
        tree = process_tree(child.pid)
        rows = []
        for pid, fields in tree:
            if "VmRSS" in fields:
                rows.append((kib(fields["VmRSS"]), pid, fields.get("Name", "?")))
        total = sum(row[0] for row in rows)
        used = machine_used_kib()
        samples += 1
        elapsed = time.time() - start
        if total > peak_kib:
            peak_kib = total
            peak_time = elapsed
            peak_processes = sorted(rows, reverse=True)[:8]
        machine_peak_kib = max(machine_peak_kib, used)
        if trace and elapsed - last_trace >= 60:
            trace.write(f"{elapsed:8.0f} s  tree {gib(total):6.2f} GiB  machine {gib(used):6.2f} GiB  "
                        f"processes {len(rows)}\n")
            trace.flush()
            last_trace = elapsed
        if finished:
            break
        time.sleep(args.interval)

    status = child.wait()
    wall = time.time() - start
    if samples < 2 and wall > 2 * args.interval:
        sys.exit(f"peak_memory: only {samples} samples in {wall:.0f} s")
    with open(args.out, "w") as out:
        out.write(f"command: {' '.join(command)}\n")
        out.write(f"exit status: {status}\n")
        out.write(f"wall time: {wall:.0f} s\n")
        out.write(f"peak resident, process tree: {gib(peak_kib):.2f} GiB at {peak_time:.0f} s\n")
        out.write(f"peak in use, whole machine: {gib(machine_peak_kib):.2f} GiB\n")
        out.write(f"samples: {samples} every {args.interval:g} s\n")
        out.write("largest processes at the peak:\n")
        for rss, pid, name in peak_processes:
            out.write(f"  {gib(rss):6.2f} GiB  {name} ({pid})\n")
    if trace:
        trace.close()
    return status


if __name__ == "__main__":
    sys.exit(main())
