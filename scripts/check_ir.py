#!/usr/bin/env python3
"""Static IR drop of every level against its share, and of the levels stacked, from sign-off's reports."""
import argparse
import csv
import hashlib
import json
import pathlib
import re
import tomllib

from check_inputs import LEVELS, PARTITIONS, ROOT, InputFault, existing, read_def, run

# Thika-QM requirements, Targets: static IR drop at most 2% per rail. The levels' drops add, so
# each level's share stands in its limits file.
TOTAL = 2.0
DROP = re.compile(r"([\d.]+(?:e-?\d+)?) % \(at most ([\d.]+)\), ([\d.]+(?:e-?\d+)?) mV at (.*)")


def share(level):
    path = existing(ROOT / "signoff" / f"{level}.limits.toml")
    limits = tomllib.loads(path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise InputFault(f"{path} gives no ir_drop_pct, the level's share of the drop")
    return float(limits["ir_drop_pct"])


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(chunk)
    return hashed.hexdigest()


def read_report(path, level):
    """Drop of each rail, in percent, from the check ir of a sign-off report"""
    try:
        report = json.loads(existing(path).read_text())
    except json.JSONDecodeError as error:
        raise InputFault(f"{path} is not a whole report: {error}")
    if report.get("top") != level:
        raise InputFault(f"{path} reports on {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputFault(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise InputFault(f"{path}: the ir check ended as {check.get('status')}: {reasons[:300]}")

    # The report must be of the layout now built. Sign-off takes the digests of its inputs as
    # the run ends, so a layout rebuilt during the run is also caught by its time against the
    # copy that the run read at its start.
    layouts = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    if not layouts:
        raise InputFault(f"{path} names no layout among its inputs")
    read = existing(path.parent / "layout" / "final.def")
    for name, value in layouts.items():
        layout = existing(ROOT / name)
        if digest(layout) != value:
            raise InputFault(f"{path} was made on another {name} than the one built now")
        if layout.stat().st_mtime > read.stat().st_mtime:
            raise InputFault(f"{name} was written after the run of {path} read its layout")

    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.fullmatch(item.get("text", ""))
        if not match:
            raise InputFault(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')}")
        rails[item["name"][len("drop/"):]] = (float(match.group(1)), float(match.group(2)),
                                              float(match.group(3)), match.group(4))
    if not rails:
        raise InputFault(f"{path}: the ir check gives no drop of any rail")
    return report, rails, [ROOT / name for name in layouts]


def drop_at(folder, rail, worst, where, instances):
    """The top's worst drop at the supply pins of each instance, in percent, from sign-off's
    voltage file of the rail"""
    stem = re.sub(r"[^\w.!-]", "_", rail)
    path = existing(folder / "ir" / f"{stem}.voltage.csv")
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if not {"Instance", "Voltage"} <= set(reader.fieldnames or ()):
            raise InputFault(f"{path} has no Instance and Voltage columns")
        voltages = {}
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise InputFault(f"{path}:{number}: unparsed voltage {row['Voltage']!r}")
            voltages.setdefault(row["Instance"].replace("\\", ""), []).append(voltage)
    if not voltages:
        raise InputFault(f"{path} holds no node")

    # The supply follows from the node of the worst drop, which the report names, and its share.
    # A ground rail's worst node is its highest, a power rail's its lowest.
    every = [voltage for values in voltages.values() for voltage in values]
    low, high = min(every), max(every)
    named = where.rsplit(" (", 1)[0]
    if named not in voltages or not 0 < worst < 100:
        raise InputFault(f"{path} has no node of {named}, where the report puts the worst drop of {rail}")
    ground = high - max(voltages[named]) < min(voltages[named]) - low
    if ground:
        supply = 100 * max(voltages[named]) / worst
    else:
        supply = min(voltages[named]) / (1 - worst / 100)

    found = {}
    for instance in instances:
        if instance not in voltages:
            raise InputFault(f"{path} has no node of {instance}")
        drop = max(voltages[instance]) if ground else supply - min(voltages[instance])
        found[instance] = 100 * drop / supply
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT",
                        help="report.json of each level's sign-off run")
    arguments = parser.parse_args()

    paths = {}
    for pair in arguments.report:
        level, _, path = pair.partition("=")
        if level not in LEVELS or not path:
            raise InputFault(f"--report {pair} is not LEVEL=REPORT with a level of {', '.join(LEVELS)}")
        paths[level] = pathlib.Path(path)
    missing = [level for level in LEVELS if level not in paths]
    if missing:
        raise InputFault(f"no report for {', '.join(missing)}, so the levels cannot be stacked")

    faults = []
    drops = {}
    layouts = {}
    for level in LEVELS:
        report, rails, layouts[level] = read_report(paths[level], level)
        limit = share(level)
        drops[level] = rails
        for rail, (drop, bar, millivolts, where) in sorted(rails.items()):
            print(f"{level} {rail}: {drop:.3f}% ({millivolts:.3g} mV at {where}), share {limit:g}%, "
                  f"run {paths[level].parent.name} ({report.get('verdict')})")
            if abs(bar - limit) > 1e-9:
                faults.append(f"{level} {rail} was judged against {bar:g}%, not its share of {limit:g}%")
            if drop > limit:
                faults.append(f"{level} {rail} drops {drop:.3f}%, over its share of {limit:g}%")

    # A partition's own drop adds to the top's at its supply pins.
    top = read_def(layouts["thika_qm"][0])
    instances = {name: item[0] for name, item in top.components.items() if item[0] in PARTITIONS}
    if not instances:
        raise InputFault(f"{top.path} holds no partition")
    for rail in sorted(drops["thika_qm"]):
        drop, _, _, where = drops["thika_qm"][rail]
        at = drop_at(paths["thika_qm"].parent, rail, drop, where, instances)
        for instance, master in sorted(instances.items()):
            if rail not in drops[master]:
                raise InputFault(f"the report of {master} gives no drop on {rail}")
            total = at[instance] + drops[master][rail][0]
            print(f"stacked {rail} at {instance}: {total:.3f}% (top {at[instance]:.3f}% at its pins and "
                  f"{master} {drops[master][rail][0]:.3f}%), limit {TOTAL:g}%")
            if total > TOTAL:
                faults.append(f"{rail} at {instance} drops {total:.3f}% through the levels, over {TOTAL:g}%")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{'FAIL' if faults else 'PASS'} IR drop of {len(LEVELS)} levels")
    return 1 if faults else 0


if __name__ == "__main__":
    run(main)
