#!/usr/bin/env python3
"""Build and run the flood limiter testbench in Verilator, one process per case.

Each case writes the unit's trace and a log of the accesses and judges that
the testbench saw. The run replays every trace through swmodel.storm and
matches it line by line against the log. Faults planted in the testbench
sit between its register bus and the unit, and each must make its case
fail with the message of the check that is meant to catch it. Changes
planted in a copy of the limiter must each be caught by the testbench's
checks or the trace comparison, not by the unit's own assertions alone.
"""

import argparse
import bisect
import os
import pathlib
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "common"))

from verilator_run import ROOT, Tally, plant, simulate  # noqa: E402

sys.path.insert(0, str(ROOT))

from swmodel.storm import StormTraceError, parse_line, replay  # noqa: E402

BUILD = ROOT / "build" / "core_storm" / "unit" / f"run-{os.getpid()}"
RTL = ["rtl/core/ingress_storm.sv"]
INGRESS_RTL = ["rtl/common/switch_pkg.sv", "rtl/core/ingress_arbiter.sv", "rtl/core/ingress_port.sv",
               "rtl/core/port_policy.sv", "rtl/core/registered_ram.sv", "rtl/core/vlan_table.sv",
               "rtl/core/ingress_storm.sv", "rtl/core/ingress_police.sv",
               "rtl/core/ingress.sv"]

INGRESS_CASES = ["ingress_sweep", "ingress_reset"]

CASES = ["read", "write", "write_read", "write_same", "write_other", "judged", "boundary", "reset"]

# fault, cases, message of the check that must fail
FAULTS = [
    ("late_start", ["read", "write"], "answered after"),
    ("late_answer", ["the case of the least margin"], "answered after"),
    ("wrong_field", ["read"], "returned"),
    ("write_late", ["write_read"], "returned"),
    ("write_late", ["write"], "taken at tick"),
    ("write_late", ["judged"], "comes before it in the trace"),
]

# planted changes of the limiter: fault, text, its replacement, cases of which one must fail
STORM = "rtl/core/ingress_storm.sv"
RTL_FAULTS = [
    ("judge_beside_held_write", "assign start_judge = judge_valid && open && !busy && !posted && !read_pending;",
     "assign start_judge = judge_valid && open && !busy && !read_pending;", ["judged"]),
    ("read_passes_held_write", "assign read_start   = read_pending && !unapplied && !clear_window && !sweep_read;",
     "assign read_start   = read_pending && !clear_window && !sweep_read;", ["write_read"]),
    ("read_meets_sweep", "assign read_start   = read_pending && !unapplied && !clear_window && !sweep_read;",
     "assign read_start   = read_pending && !unapplied && !clear_window;", ["read"]),
    ("write_taken_at_tick_end", "assign post         = reg_pending && reg_write && !unapplied && !clear_window && !late;",
     "assign post         = reg_pending && reg_write && !unapplied && !clear_window;", ["boundary", "write"]),
    ("write_during_clear", "assign post         = reg_pending && reg_write && !unapplied && !clear_window && !late;",
     "assign post         = reg_pending && reg_write && !unapplied && !late;", ["reset"]),
]

MARGIN = re.compile(r"^(\w+): least margin (-?\d+) cycles", re.MULTILINE)


def build(name, files, parameters, top="storm_tb"):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", f"-I{HERE}", "--top-module", top, "--Mdir", str(directory), "-o", "sim"]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    command += [str(path) for path in files] + [str(HERE / f"{top}.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return None
    return directory / "sim"


def log_lines(path):
    writes, judges, resets = [], [], 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(" ")
        if words[0] == "WRITE" and len(words) == 9:
            writes.append(dict(port=int(words[1]), limit=words[2], enable=int(words[3]), rate=int(words[4]),
                               burst=int(words[5]), issued=int(words[6]), answered=int(words[7]),
                               tick=int(words[8])))
        elif words[0] == "JUDGE" and len(words) == 7:
            judges.append(dict(port=int(words[1]), limit=words[2], charge=int(words[3]), result=words[4],
                               raised=int(words[5]), done=int(words[6])))
        elif words == ["RESET"]:
            resets += 1
        else:
            raise ValueError(f"log line {number} not understood: {line!r}")
    return writes, judges, resets


def compare(trace, log_path):
    """Mismatches between a trace, the model and the testbench's log, as text."""
    problems = [f"replay: {text}" for text in replay(trace)]
    try:
        writes, judges, resets = log_lines(log_path)
    except (OSError, ValueError) as error:
        return problems + [f"log: {error}"]
    trace_writes, trace_judges, clears = [], [], 0
    for position, line in enumerate(trace):
        try:
            fields = parse_line(line)
        except StormTraceError:
            continue
        fields["position"] = position
        if fields["op"] == "CLEAR":
            clears += 1
        elif fields["op"] == "WRITE":
            trace_writes.append(fields)
        else:
            trace_judges.append(fields)

    if clears != resets + 1:
        problems.append(f"{clears} CLEAR lines for {resets} resets after the first")
    if len(trace_writes) != len(writes):
        problems.append(f"{len(trace_writes)} writes in the trace, {len(writes)} answered")
    keys = ("port", "limit", "enable", "rate", "burst")
    for index, (fields, logged) in enumerate(zip(trace_writes, writes)):
        if any(fields[key] != logged[key] for key in keys):
            problems.append(f"write {index}: trace {fields}, written {logged}")
        elif fields["tick"] != logged["tick"]:
            problems.append(f"write {index} of port {logged['port']} {logged['limit']} taken at tick {fields['tick']}, "
                            f"answered in tick {logged['tick']}")
    if len(trace_judges) != len(judges):
        problems.append(f"{len(trace_judges)} judges in the trace, {len(judges)} answered")
    keys = ("port", "limit", "charge", "result")
    for index, (fields, logged) in enumerate(zip(trace_judges, judges)):
        if any(fields[key] != logged[key] for key in keys):
            problems.append(f"judge {index}: trace {fields}, answered {logged}")

    # A judge raised after a write's answer uses the new fields, so it comes
    # after the write in the trace, and one answered before the write was
    # issued comes before it. Judges and writes each run one at a time, so
    # their cycles and places in the trace rise with their order.
    judges = judges[:len(trace_judges)]
    raised = [judge["raised"] for judge in judges]
    done = [judge["done"] for judge in judges]
    if judges:
        for index, write in enumerate(writes[:len(trace_writes)]):
            position = trace_writes[index]["position"]
            first_after = bisect.bisect_right(raised, write["answered"])
            if first_after < len(judges) and trace_judges[first_after]["position"] < position:
                problems.append(f"judge {first_after} raised at cycle {raised[first_after]}, after write {index} "
                                f"was answered at {write['answered']}, comes before it in the trace")
            last_before = bisect.bisect_left(done, write["issued"]) - 1
            if last_before >= 0 and trace_judges[last_before]["position"] > position:
                problems.append(f"judge {last_before} answered at cycle {done[last_before]}, before write {index} "
                                f"was issued at {write['issued']}, comes after it in the trace")
    return problems


def run_case(binary, case, folder, seed=1, timeout=900):
    folder.mkdir(parents=True, exist_ok=True)
    trace = folder / f"{case}.trace"
    log = folder / f"{case}.log"
    # the unit's own checks report without stopping, so that the testbench's checks see every case through
    command = [str(binary), f"+case={case}", f"+verilator+seed+{seed}", f"+storm_trace={trace}",
               f"+tb_log={log}", "+verilator+error+limit+1000000"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "time-out", "", ["time-out"]
    output = result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assertions = [line for line in output.splitlines() if "%Error" in line or "%Fatal" in line]
    passed = (result.returncode == 0 and "PASS" in lines and not assertions
              and not any(line.startswith("ERROR") for line in lines))
    problems = []
    if trace.exists():
        problems = compare(trace.read_text().splitlines(keepends=True), log)
    else:
        problems = ["no trace written"]
    passed = passed and not problems
    shown = [line for line in lines if line.startswith(("ERROR", case))] + assertions
    shown += problems[:4] + ([f"{len(problems)} trace problems"] if len(problems) > 4 else [])
    own = [line for line in lines if line.startswith("ERROR")] + problems
    return passed, "\n    ".join(shown[:12]) or output[-500:], output + "\n".join(problems), own


def trace_self_test(trace_path, log_path):
    """Each trace check must report a tampered copy of a clean trace."""
    lines = trace_path.read_text().splitlines(keepends=True)
    tick = [int(line.split(" ")[0]) for line in lines]
    judge = next(i for i, line in enumerate(lines) if " JUDGE " in line)
    # a write that ends its tick, so that one tick later breaks no order of the trace
    write = next(i for i, line in enumerate(lines[:-1]) if " WRITE " in line and tick[i + 1] > tick[i])
    words = lines[judge].split(" ")
    later = lines[write].split(" ")
    tampered = [
        ("tokens after a judge", "model",
         lines[:judge] + [" ".join(words[:6] + [str(int(words[6]) ^ 1)]) + "\n"] + lines[judge + 1:]),
        ("judge result", "model",
         lines[:judge] + [" ".join(words[:5] + ["DROP" if words[5] == "PASS" else "PASS"] + words[6:])]
         + lines[judge + 1:]),
        ("missing judge", "judges in the trace", lines[:judge] + lines[judge + 1:]),
        ("write one tick late", "taken at tick",
         lines[:write] + [" ".join([str(int(later[0]) + 1)] + later[1:])] + lines[write + 1:]),
    ]
    results = []
    for name, message, copy in tampered:
        problems = compare(copy, log_path)
        seen = [problem for problem in problems if message in problem]
        results.append((f"trace check sees a {name}", bool(seen),
                        seen[0] if seen else f"'{message}' not reported: {problems[:2]}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-faults", action="store_true", help="skip the planted faults")
    parser.add_argument("--jobs", type=int, default=3, help="cases run side by side")
    parser.add_argument("--rtl-root", type=pathlib.Path, default=ROOT,
                        help="tree holding rtl/, the checkout itself unless given")
    parser.add_argument("--case", action="append", help="run only these cases")
    parser.add_argument("--keep", action="store_true", help="keep the build folder")
    parser.add_argument("--slack", type=int, default=0,
                        help="cycles added to every answer bound, to run the other checks on a unit that misses them")
    arguments = parser.parse_args()

    files = [arguments.rtl_root / path for path in RTL]
    ingress_files = [arguments.rtl_root / path for path in INGRESS_RTL]
    tally = Tally()
    missing = [str(path) for path in ingress_files if not path.exists()]
    if missing:
        tally.record("sources", False, "missing " + ", ".join(missing))
        return tally.finish()

    cases = [case for case in arguments.case or CASES if case in CASES]
    ingress_cases = [case for case in arguments.case or INGRESS_CASES if case in INGRESS_CASES]
    fault_names = sorted({fault[0] for fault in FAULTS if fault[0] != "late_answer"})
    with ThreadPoolExecutor(arguments.jobs) as pool:
        names = ["clean"] + ([] if arguments.no_faults or arguments.case else fault_names)
        made = dict(zip(names, pool.map(
            lambda name: build(name, files, {"SLACK": arguments.slack} | ({} if name == "clean" else {"FAULT": f'"{name}"'})),
            names)))
        ingress = pool.submit(build, "ingress", ingress_files, {"SLACK": arguments.slack},
                              "storm_ingress_tb") if ingress_cases else None
    if made["clean"] is None:
        tally.record("build", False, "build failed")
        return tally.finish()
    if ingress is not None:
        if ingress.result() is None:
            tally.record("ingress build", False, "build failed")
        else:
            for case in ingress_cases:
                passed, detail = simulate(ingress.result(), [f"+case={case}"], (case,))
                tally.record(case, passed, detail)

    outputs = {}
    with ThreadPoolExecutor(arguments.jobs) as pool:
        runs = pool.map(lambda case: run_case(made["clean"], case, BUILD / "clean"), cases)
        for case, (passed, detail, output, _) in zip(cases, runs):
            tally.record(case, passed, detail)
            outputs[case] = output

    margins = {match[0]: int(match[1]) for output in outputs.values() for match in MARGIN.findall(output)}
    tightest = min(margins, key=margins.get, default=None)
    if tightest is not None:
        print(f"least margin to an answer bound {margins[tightest]} cycles, in case {tightest}")
    if arguments.no_faults or arguments.case:
        if not arguments.keep:
            shutil.rmtree(BUILD, ignore_errors=True)
        return tally.finish()

    for result in trace_self_test(BUILD / "clean" / "judged.trace", BUILD / "clean" / "judged.log"):
        tally.record(*result)

    # a delay that takes the answer of least margin one cycle past its bound
    if tightest is not None and margins[tightest] >= 0:
        made["late_answer"] = build("late_answer", files, {"SLACK": arguments.slack, "FAULT": '"late_answer"',
                                                           "DELAY": margins[tightest] + 1})
    else:
        made["late_answer"] = None

    def planted(fault):
        name, fault_cases, message = fault
        if name == "late_answer":
            fault_cases = [tightest]
        if made.get(name) is None:
            return False, "not built"
        caught = []
        for case in fault_cases:
            passed, _, output, _ = run_case(made[name], case, BUILD / f"fault-{name}")
            if not passed and message in output:
                caught.append(case)
        return len(caught) == len(fault_cases), (f"caught by {', '.join(caught)}" if caught
                                                 else f"not caught with '{message}'")

    with ThreadPoolExecutor(arguments.jobs) as pool:
        for fault, result in zip(FAULTS, pool.map(planted, FAULTS)):
            tally.record(f"fault {fault[0]} caught ({fault[2]})", *result)

    def planted_rtl(fault):
        name, old, new, fault_cases = fault
        copy = plant(str((arguments.rtl_root / STORM).resolve()), old, new, BUILD / f"rtl-{name}" / "source")
        if copy is None:
            return False, "planted text not found exactly once"
        binary = build(f"rtl-{name}", [copy], {"SLACK": arguments.slack})
        if binary is None:
            return False, "build failed"
        # caught only by the testbench's checks, not by the unit's own
        caught, first = [], ""
        for case in fault_cases:
            _, _, _, own = run_case(binary, case, BUILD / f"rtl-{name}")
            if own:
                caught.append(case)
                first = first or own[0]
        return bool(caught), f"caught by {', '.join(caught)}: {first}" if caught else "every case still passed"

    with ThreadPoolExecutor(arguments.jobs) as pool:
        for fault, result in zip(RTL_FAULTS, pool.map(planted_rtl, RTL_FAULTS)):
            tally.record(f"planted {fault[0]} caught", *result)

    if not arguments.keep:
        shutil.rmtree(BUILD, ignore_errors=True)
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
