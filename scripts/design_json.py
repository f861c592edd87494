#!/usr/bin/env python3
"""Writes design.json and designs/*.json from the RTL and bench trees."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"]
PARTITIONS = ["qm_slice", "qm_egress"]
SPEED_PERIOD_NS = 1.0


def sources(folder):
    files = sorted((ROOT / folder).glob("*.sv"))
    return [str(path.relative_to(ROOT)) for path in files]


def bench_files():
    # Packages and classes first, the bench top last
    listed = ROOT / "tb" / "files.f"
    if listed.exists():
        lines = listed.read_text().split()
        return [line for line in lines if not line.startswith("#")]
    files = sources("tb")
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages]


def bench_runs():
    listed = ROOT / "tb" / "runs.txt"
    runs = []
    if not listed.exists():
        return ["+test=workload"]
    for line in listed.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            runs.append(line)
    return runs


def design(top, files, rest, instance):
    clocks = [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}]
    if top == "thika_qm":
        clocks.append({"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0})
    bench = {
        "top": "thika_qm_tb",
        "files": rest + bench_files(),
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": bench_runs(),
    }
    if instance:
        bench["instance"] = instance
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": "doc/spec.rst",
        "model": "model/qm_model.py",
        "macros": MACROS + (PARTITIONS if top == "thika_qm" else []),
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": [f"constraints/{top}/func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if top == "thika_qm":
        entry["more_resets"] = [{"port": "reg_rst_n", "active": "low", "sync": False}]
    return entry


def main():
    package = ["rtl/qm_pkg.sv"]
    common = sources("rtl/common")
    slice_files = sources("rtl/slice")
    egress_files = sources("rtl/egress")
    top_files = sources("rtl/top")
    everything = package + common + slice_files + egress_files + top_files
    levels = {
        "design.json": ("thika_qm", everything, [], None),
        "designs/qm_slice.json": (
            "qm_slice",
            package + common + slice_files,
            egress_files + top_files,
            "dut.u_slice0",
        ),
        "designs/qm_egress.json": (
            "qm_egress",
            package + common + egress_files,
            slice_files + top_files,
            "dut.u_egress",
        ),
    }
    for name, (top, files, rest, instance) in levels.items():
        text = json.dumps(design(top, files, rest, instance), indent=2) + "\n"
        (ROOT / name).write_text(text)

    # The 1 GHz speed grade runs revision B0's RTL and bench: the slice and the top as B0's
    # descriptions, the egress engine as A0's with its sources and bench in B0's copy
    b0_slice = json.loads((ROOT / "designs/qm_slice_b0.json").read_text())
    b0_top = json.loads((ROOT / "designs/thika_qm_b0.json").read_text())
    egress = json.loads((ROOT / "designs/qm_egress.json").read_text())
    egress["files"] = [b0_copy(path) for path in egress["files"]]
    egress["bench"]["files"] = [b0_copy(path) for path in egress["bench"]["files"]]
    egress["bench"]["plusargs"] = b0_slice["bench"]["plusargs"]
    for level, entry in (("qm_slice", b0_slice), ("qm_egress", egress), ("thika_qm", b0_top)):
        speed_grade(entry, f"{level}_1ghz")
        text = json.dumps(entry, indent=2) + "\n"
        (ROOT / f"designs/{level}_1ghz.json").write_text(text)
    return 0


B0_COPY = "build/eco-bench/b0"


def b0_copy(path):
    if path.startswith("tb/") or (path.startswith("rtl/") and not path.startswith("rtl/macros/")):
        return f"{B0_COPY}/{path}"
    return path


def speed_grade(entry, level):
    for clock in entry["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = SPEED_PERIOD_NS
            clock["target_ns"] = SPEED_PERIOD_NS
    entry["flow"]["sdc"] = [f"constraints/{level}/func.sdc"]


if __name__ == "__main__":
    sys.exit(main())
