#!/usr/bin/env python3
"""Design descriptions for sign-off."""

import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
INSTANCE = re.compile(r"^\s*(kitwe_\w+|fake\w+|ICG\w+)\s+(?:#\s*\(|u_\w+|g_\w+)", re.M)

BENCH_FILES = ["tb/kitwe_axi_slave_model.sv", "tb/kitwe_mvx_tb.sv"]
BENCH_RUNS = [
    "+test=workload",
    "+test=latency",
    "+test=edges",
    "+test=order +then=row_end_packet,picture_chain,idle_core_reset",
    "+test=pictures",
    "+test=stalls +seed=3",
    "+test=core_reset +seed=5",
    "+test=noc_reset +case=pictures +stall +seed=7 +pair_resets=4",
    "+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
    "+test=edges +stall +seed=13",
    "+test=pictures +stall +seed=17",
    "+test=core_reset +case=pictures +seed=19",
]
MACROS = {
    "kitwe_part": ["fakeram_256x128", "fakeram7_128x64"],
    "kitwe_mvx": ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_128x64", "kitwe_part"],
}


def modules_below(top):
    """Return the RTL files of top and everything it instantiates, packages first."""
    seen = []
    pending = [top]
    while pending:
        name = pending.pop()
        path = RTL / f"{name}.sv"
        if name in seen or not path.exists():
            continue
        seen.append(name)
        pending.extend(INSTANCE.findall(path.read_text()))
    packages = ["kitwe_pkg"] + sorted(p.stem for p in RTL.glob("*_pkg.sv") if p.stem != "kitwe_pkg")
    return [f"rtl/{name}.sv" for name in packages] + sorted(f"rtl/{name}.sv" for name in seen)


def design(top, files, bench):
    clocks = [{"port": "core_clk", "period_ns": 0.714, "target_ns": 0.714}]
    reset = {"port": "core_rst_n", "active": "low", "sync": top == "kitwe_part"}
    more = []
    if top == "kitwe_mvx":
        clocks.append({"port": "noc_clk", "period_ns": 1.0, "target_ns": 1.0})
        more = [{"port": "noc_rst_n", "active": "low", "sync": False}]
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "more_resets": more,
        "bench": bench,
        "spec": "doc/plan.rst",
        "model": "model/kitwe_model.py",
        "macros": MACROS[top],
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": [f"constraints/{top}.func.sdc"]},
        "goal": {"figure": "bench_cycles_per_list", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    top_files = modules_below("kitwe_mvx")
    part_files = modules_below("kitwe_part")
    missing = [f for f in BENCH_FILES if not (ROOT / f).exists()]
    if missing:
        sys.exit(f"write_designs: missing {missing}")

    # Describe the top with its own bench
    top_bench = {"top": "kitwe_mvx_tb", "files": BENCH_FILES, "inc": [], "data": ["tests/cases"],
                 "seconds": 40, "timescale": "1ns/1ps", "plusargs": BENCH_RUNS}
    top = design("kitwe_mvx", top_files, top_bench)

    # Describe the partition as tested where it stands
    rest = [f for f in top_files if f not in part_files]
    part_bench = {"top": "kitwe_mvx_tb", "files": rest + BENCH_FILES, "inc": [], "data": ["tests/cases"],
                  "seconds": 40, "timescale": "1ns/1ps", "instance": "dut.u_part0",
                  "plusargs": BENCH_RUNS}
    part = design("kitwe_part", part_files, part_bench)

    for name, content in (("kitwe_mvx", top), ("kitwe_part", part)):
        path = ROOT / "designs" / f"{name}.json"
        path.write_text(json.dumps(content, indent=2) + "\n")
        print(f"write_designs: {path.relative_to(ROOT)} with {len(content['files'])} RTL files")


if __name__ == "__main__":
    main()
