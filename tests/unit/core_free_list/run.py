#!/usr/bin/env python3
"""Build and run the free list testbench in Verilator, one process per case.

An assertion in the RTL stops the simulation and fails its case. Each planted
fault is a textual change to a copy of free_list.sv, and the run passes only
if every clean case passes and every planted fault fails at least one case.
"""

import argparse
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "common"))

from verilator_run import ROOT, Tally, build, plant, simulate  # noqa: E402

BUILD = ROOT / "build" / "core_free_list" / "unit"
FREE_LIST = "rtl/core/free_list.sv"
CASES = [("drain", 1), ("refill", 1), ("churn", 1), ("churn", 2), ("churn", 3)]

FAULTS = [
    # a ring read judged on registered state alone needs three places
    ("two_places", "3'(prefetch_count) + 3'(in_flight) < 3'd3;", "3'(prefetch_count) + 3'(in_flight) < 3'd2;",
     ["drain", "churn"]),
    ("arrival_ignores_take", "load[i]       = take ? load_taken[i] : load_keep[i];",
     "load[i]       = load_keep[i];", ["drain", "churn"]),
    ("walk_stops_at_head", "if (link_reg == walk_cell) begin", "if (1'b1) begin", ["churn"]),
    ("ring_any_misses_write", "ring_count == 11'd0 && ring_we;", "1'b0;", ["refill", "churn"]),
]


def sources(free_list):
    return [ROOT / "rtl/common/switch_pkg.sv", free_list, HERE / "free_list_tb.sv"]


def run_case(binary, case, seed):
    return simulate(binary, [f"+case={case}", f"+verilator+seed+{seed}"], (case,))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-faults", action="store_true", help="skip the planted faults")
    arguments = parser.parse_args()

    tally = Tally()
    binary = build(BUILD / "clean", "free_list_tb", sources(ROOT / FREE_LIST))
    if binary is None:
        tally.record("build", False, "build failed")
    else:
        for case, seed in CASES:
            tally.record(f"{case} seed {seed}", *run_case(binary, case, seed))

    if not arguments.no_faults:
        for name, old, new, cases in FAULTS:
            copy = plant(FREE_LIST, old, new, BUILD / "faults" / name)
            if copy is None:
                tally.record(f"fault {name}", False, "pattern not found exactly once")
                continue
            fault_binary = build(BUILD / f"fault_{name}", "free_list_tb", sources(copy))
            if fault_binary is None:
                tally.record(f"fault {name} caught", False, "build failed")
                continue
            failing = [case for case in cases if not run_case(fault_binary, case, 1)[0]]
            tally.record(f"fault {name} caught", bool(failing),
                         f"caught by {', '.join(failing)}" if failing else "every case still passed")

    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
