#!/usr/bin/env python3
"""Build and run the tenant policer testbench in Verilator, one process per case."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "common"))

from verilator_run import ROOT, Tally, caught_by_checks, run_bench  # noqa: E402

sys.path.insert(0, str(ROOT))

BUILD = ROOT / "build" / "core_police" / "unit" / f"run-{os.getpid()}"
UNIT = "rtl/core/ingress_police.sv"
RTL = ["rtl/common/switch_pkg.sv", "rtl/core/registered_ram.sv", UNIT]

TICK = 25
SWEEP = 1024
STAGE_J = 6
ISSUE_WAIT = 4

CASES = ["spacing", "dense", "phase", "write_judge", "writes", "refused", "extremes", "sweep", "verdicts", "mixed"]

# testbench fault, case, message of the check that must fail
FAULTS = [
    ("late_answer", "refused", "answered after"),
    ("read_bit", "refused", "returned"),
    ("tokens_bit", "writes", "returned"),
    ("no_refusal", "sweep", "answered with refused 0, expected 1"),
    ("no_error", "refused", "answered with error 0, expected 1"),
    ("verdict_late", "verdicts", "no verdict in cycle"),
    ("verdict_moved", "verdicts", "has index"),
    ("verdict_flip", "writes", "of disabled tenant"),
    ("verdict_flip", "verdicts", "the testbench saw"),
    ("release_verdict", "verdicts", "for the released frame"),
    ("sweep_short", "sweep", "sweeping 0 in cycle 1023"),
    ("stray_data", "spacing", "outside an answer"),
    ("refused_data", "sweep", "answered with data"),
    ("lost_answer", "refused", "never answered"),
    ("extra_answer", "verdicts", "without an access"),
    ("late_sweeping", "sweep", "sweeping low during the reset"),
]

# Changes planted in one copy of the unit, each switched on at run time by
# +planted=<number>, its place in RTL_FAULTS counted from 1, so that a single
# build serves them all. The pairs of CHANGES are texts of the unit and their
# replacements, in which {name} stands for the test that the change of that
# name is on.
RTL_FAULTS = [
    ("forwarding_distance", ["phase", "write_judge"]),
    ("tick_bit_of_stage_w", ["phase"]),
    ("tick_bit_of_older", ["phase", "dense"]),
    ("tick_of_24", ["spacing"]),
    ("tick_of_26", ["spacing"]),
    ("scrub_stopped", ["extremes"]),
    ("refusal_ends_early", ["sweep"]),
    ("refusal_ends_late", ["sweep"]),
    ("cap_at_zero_gap", ["writes", "write_judge"]),
    ("stage_e_without_lead", ["phase"]),
]

# the refusal window ends one cycle early at the sweep's last tenant, or one cycle late on a copy of its flag
REFUSING = "({refusal_ends_early} ? sweeping && !(&sweep_tenant) : {refusal_ends_late} ? sweep_late : sweeping)"
TICK_END = "({tick_of_24} ? 5'd23 : {tick_of_26} ? 5'd25 : 5'd24)"
LEAD = "({stage_e_without_lead} ? tick_now : lead_tick)"

CHANGES = [
    ("logic [9:0] sweep_tenant;",
     "logic [9:0] sweep_tenant;\n  int planted = 0;\n  logic sweep_late;\n\n"
     "  initial void'($value$plusargs(\"planted=%d\", planted));\n\n"
     "  always_ff @(posedge clk or posedge rst)\n    if (rst) sweep_late <= 1'b1;\n    else     sweep_late <= sweeping;"),
    ("for (int k = 0; k < 4; k++) hit[k + 2]", "for (int k = 0; k < ({forwarding_distance} ? 3 : 4); k++) hit[k + 2]"),
    ("older_tokens[0]   <= w_tick_bit != tick_next[0] ? w_next : w_tokens;",
     "older_tokens[0]   <= w_tick_bit != tick_next[0] && !{tick_bit_of_stage_w} ? w_next : w_tokens;"),
    ("older_tokens[k]   <= older_tick_bit[k - 1] != tick_next[0] ?",
     "older_tokens[k]   <= older_tick_bit[k - 1] != tick_next[0] && !{tick_bit_of_older} ?"),
    ("lead_phase <= lead_phase == 5'd24 ? 5'd0 : lead_phase + 5'd1;\n      if (lead_phase == 5'd24)",
     f"lead_phase <= lead_phase == {TICK_END} ? 5'd0 : lead_phase + 5'd1;\n      if (lead_phase == {TICK_END})"),
    ("if (!sweeping && lead_phase == 5'd2) scrub_due <= 1'b1;",
     "if (!{scrub_stopped} && !sweeping && lead_phase == 5'd2) scrub_due <= 1'b1;"),
    ("assign accepted    = reg_valid && !sweeping && !reject;", f"assign accepted    = reg_valid && !{REFUSING} && !reject;"),
    ("reg_done    <= reg_valid && (sweeping || reject)", f"reg_done    <= reg_valid && ({REFUSING} || reject)"),
    ("reg_refused <= reg_valid && sweeping;", f"reg_refused <= reg_valid && {REFUSING};"),
    ("reg_error   <= reg_valid && !sweeping && reject;", f"reg_error   <= reg_valid && !{REFUSING} && reject;"),
    ("assign c_cap      = !c_zero && ", "assign c_cap      = (!c_zero || {cap_at_zero_gap}) && "),
    ("assign e_gap           = lead_tick - bucket_read.stamp;\n  assign e_zero          = lead_tick == bucket_read.stamp;",
     f"assign e_gap           = {LEAD} - bucket_read.stamp;\n  assign e_zero          = {LEAD} == bucket_read.stamp;"),
]


def planted_copy(source, directory):
    """The unit with every change in place behind its switch, or None and a message."""
    tests = {name: f"(planted == {number})" for number, (name, _) in enumerate(RTL_FAULTS, 1)}
    text = source.read_text()
    for old, new in CHANGES:
        if text.count(old) != 1:
            return None, f"planted text not found exactly once: {old!r}"
        text = text.replace(old, new.format(**tests))
    copy = directory / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy, ""


def build(name, files):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    # the C++ is built without optimization, which shortens the build and costs the short cases little
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", f"-I{HERE}", f"-I{HERE.parent / 'core_storm'}", "--top-module", "police_tb",
               "--Mdir", str(directory), "-o", "sim", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(path) for path in files] + [str(HERE / "police_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return None
    return directory / "sim"


def parse_trace(lines):
    """Trace lines as dicts; a line that is not understood is a problem."""
    ops, problems = [], []
    for number, line in enumerate(lines, 1):
        words = line.rstrip("\n").split(" ")
        kind = words[2] if len(words) > 2 else ""
        shape = {"JUDGE": 10, "USE": 7, "READ": 6, "RATE": 5, "BURST": 6, "CLEAR": 3}
        try:
            if shape.get(kind) != len(words):
                raise ValueError("wrong number of fields")
            op = dict(line=number, tick=int(words[0]), cycle=int(words[1]), kind=kind)
            if kind == "JUDGE":
                if words[6] not in ("REQUEST", "RELEASE") or words[8] not in ("PASS", "DROP"):
                    raise ValueError("bad word")
                op.update(tenant=int(words[3]), port=int(words[4]), charge=int(words[5]), request=words[6] == "REQUEST",
                          index=int(words[7]) if words[6] == "REQUEST" else words[7], verdict=words[8],
                          tokens=int(words[9]))
                if not op["request"] and words[7] != "-":
                    raise ValueError("index of a released frame")
            elif kind == "USE":
                if words[6] not in ("PASS", "DROP", "DISCARD"):
                    raise ValueError("bad verdict")
                op.update(tenant=int(words[3]), port=int(words[4]), index=int(words[5]), verdict=words[6])
            elif kind == "READ":
                op.update(tenant=int(words[3]), offset=int(words[4]), value=int(words[5]))
            elif kind == "RATE":
                op.update(tenant=int(words[3]), rate=int(words[4]))
            elif kind == "BURST":
                op.update(tenant=int(words[3]), enable=int(words[4]), burst=int(words[5]))
        except ValueError as error:
            problems.append(f"trace line {number} not understood ({error}): {line.rstrip()!r}")
            continue
        ops.append(op)
    return ops, problems


def parse_log(path):
    """The testbench log as epochs, each a dict of its lines by kind and its length in cycles."""
    epochs, current = [], dict(judges=[], reads=[], writes=[], refused=[], errors=[], uses=[])
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(" ")
        kind = words[0]
        if kind in ("RESET", "END") and len(words) == 2:
            current["length"] = int(words[1])
            current["end"] = kind
            epochs.append(current)
            current = dict(judges=[], reads=[], writes=[], refused=[], errors=[], uses=[])
        elif kind == "JUDGE" and len(words) == 8:
            current["judges"].append(dict(cycle=int(words[1]), tenant=int(words[2]), port=int(words[3]),
                                          charge=int(words[4]), request=words[5] == "REQUEST",
                                          index=int(words[6]) if words[5] == "REQUEST" else "-",
                                          verdict=words[7]))
        elif kind in ("READ", "WRITE") and len(words) == 6:
            values = [int(word) for word in words[1:]]
            entry = dict(zip(("valid", "done", "tenant", "offset", "value"), values))
            current["reads" if kind == "READ" else "writes"].append(entry)
        elif kind in ("REFUSED", "ERROR") and len(words) == 7:
            entry = dict(valid=int(words[1]), done=int(words[2]), tenant=int(words[3]), offset=int(words[4]),
                         write=words[5] == "WRITE", value=int(words[6]))
            current["refused" if kind == "REFUSED" else "errors"].append(entry)
        elif kind == "USE" and len(words) == 6:
            current["uses"].append(dict(cycle=int(words[1]), tenant=int(words[2]), port=int(words[3]),
                                        index=int(words[4]), verdict=words[5]))
        else:
            raise ValueError(f"log line {number} not understood: {line!r}")
    if "END" not in [epoch.get("end") for epoch in epochs[-1:]]:
        raise ValueError("log has no END line")
    return epochs


def window(access, op, what, problems):
    """An access takes effect in stage J, 6 cycles after its issue, 0 to 4 cycles after it was taken."""
    low, high = access["valid"] + STAGE_J, access["valid"] + STAGE_J + ISSUE_WAIT
    if not low <= op["cycle"] <= high or op["cycle"] >= access["done"]:
        problems.append(f"{what} of tenant {access['tenant']} taken in cycle {access['valid']} and answered in "
                        f"{access['done']} took effect in cycle {op['cycle']}, outside {low} to {high}")


def compare_epoch(number, epoch, ops):
    problems = []
    judges = [op for op in ops if op["kind"] == "JUDGE"]
    reads = [op for op in ops if op["kind"] == "READ"]
    writes = [op for op in ops if op["kind"] in ("RATE", "BURST")]
    uses = [op for op in ops if op["kind"] == "USE"]
    where = f"epoch {number}:"

    if len(judges) != len(epoch["judges"]):
        problems.append(f"{where} {len(judges)} judges in the trace, {len(epoch['judges'])} in the testbench")
    for index, (op, seen) in enumerate(zip(judges, epoch["judges"])):
        keys = ["cycle", "tenant", "port", "charge", "request", "index"] + (["verdict"] if seen["request"] else [])
        if any(op[key] != seen[key] for key in keys):
            problems.append(f"{where} judge {index}: trace line {op['line']} has "
                            f"{ {key: op[key] for key in keys} }, the testbench saw { {key: seen[key] for key in keys} }")

    # reads of offset 3 are errors, and a trace line for one may only carry zero
    spare = [op for op in reads if op["offset"] == 3]
    reads = [op for op in reads if op["offset"] != 3]
    offset3 = [access for access in epoch["errors"] if not access["write"] and access["offset"] == 3]
    for op in spare:
        match = next((access for access in offset3 if access["valid"] + STAGE_J <= op["cycle"] < access["done"]),
                     None)
        if match is None or op["value"] != 0:
            problems.append(f"{where} trace line {op['line']} reads offset 3 of tenant {op['tenant']} with value "
                            f"{op['value']}, not an answered error read")

    if len(reads) != len(epoch["reads"]):
        problems.append(f"{where} {len(reads)} reads in the trace, {len(epoch['reads'])} answered")
    for index, (op, seen) in enumerate(zip(reads, epoch["reads"])):
        if (op["tenant"], op["offset"], op["value"] % (1 << 32)) != (seen["tenant"], seen["offset"], seen["value"]):
            problems.append(f"{where} read {index}: trace line {op['line']} reads {op['value']} from tenant "
                            f"{op['tenant']} offset {op['offset']}, the testbench got {seen['value']} from tenant "
                            f"{seen['tenant']} offset {seen['offset']}")
        window(seen, op, f"read {index}", problems)

    if len(writes) != len(epoch["writes"]):
        problems.append(f"{where} {len(writes)} writes in the trace, {len(epoch['writes'])} performed")
    for index, (op, seen) in enumerate(zip(writes, epoch["writes"])):
        value = seen["value"]
        if seen["offset"] == 0:
            expected = dict(kind="RATE", tenant=seen["tenant"], rate=value)
        else:
            expected = dict(kind="BURST", tenant=seen["tenant"], enable=value >> 31, burst=value & ((1 << 21) - 1))
        if any(op.get(key) != expected[key] for key in expected):
            problems.append(f"{where} write {index}: trace line {op['line']} is {op}, the testbench wrote {expected}")
        window(seen, op, f"write {index}", problems)

    # one operation a cycle, and no register access in stage J at the last or first cycle of a tick
    issued = [op for op in ops if op["kind"] != "USE"]
    for before, after in zip(issued, issued[1:]):
        if after["cycle"] <= before["cycle"]:
            problems.append(f"{where} trace lines {before['line']} and {after['line']} take effect in cycles "
                            f"{before['cycle']} and {after['cycle']}")
    for op in reads + writes + spare:
        if op["cycle"] % TICK in (TICK - 1, 0):
            problems.append(f"{where} trace line {op['line']}: register access in stage J at phase "
                            f"{op['cycle'] % TICK}")

    if len(uses) != len(epoch["uses"]):
        problems.append(f"{where} {len(uses)} uses in the trace, {len(epoch['uses'])} made")
    for index, (op, seen) in enumerate(zip(uses, epoch["uses"])):
        if any(op[key] != seen[key] for key in seen):
            problems.append(f"{where} use {index}: trace line {op['line']} is {op}, the testbench made {seen}")
    return problems


def drop_counts(epoch):
    """Frames, bytes and port frames dropped by the policer, from the uses of one epoch."""
    drops, drop_bytes, port_drops = {}, {}, {}
    judges = iter(epoch["judges"])
    latest, upcoming = {}, next(judges, None)
    for use in epoch["uses"]:
        while upcoming is not None and upcoming["cycle"] < use["cycle"]:
            if upcoming["request"]:
                latest[upcoming["index"]] = upcoming
            upcoming = next(judges, None)
        judge = latest.get(use["index"])
        if use["verdict"] != "DROP" or judge is None:
            continue
        drops[judge["tenant"]] = drops.get(judge["tenant"], 0) + 1
        drop_bytes[judge["tenant"]] = drop_bytes.get(judge["tenant"], 0) + judge["charge"]
        port_drops[use["port"]] = port_drops.get(use["port"], 0) + 1
    return drops, drop_bytes, port_drops


def nonzero(counts):
    items = counts.items() if hasattr(counts, "items") else enumerate(counts)
    return {key: value for key, value in items if value}


def compare(trace, log_path):
    """Mismatches between a trace, the model and the testbench's log, as text."""
    from swmodel.police import replay

    result = replay(trace)
    problems = [f"replay: {text}" for text in result.mismatches]
    ops, bad = parse_trace(trace)
    problems += bad
    try:
        epochs = parse_log(log_path)
    except (OSError, ValueError) as error:
        return problems + [f"log: {error}"]

    segments, before = [], []
    for op in ops:
        if op["kind"] == "CLEAR":
            if (op["cycle"], op["tick"]) != (SWEEP - 1, (SWEEP - 1) // TICK):
                problems.append(f"trace line {op['line']}: CLEAR in cycle {op['cycle']} of tick {op['tick']}")
            segments.append([])
        elif segments:
            segments[-1].append(op)
        else:
            before.append(op)
    if before:
        problems.append(f"{len(before)} trace lines before the first CLEAR")
    swept = [epoch for epoch in epochs if epoch["length"] >= SWEEP]
    if len(segments) != len(swept):
        problems.append(f"{len(segments)} CLEAR lines for {len(swept)} sweeps that ended")
    for number, epoch in enumerate(epochs):
        if epoch["length"] < SWEEP and any(epoch[key] for key in ("judges", "reads", "writes", "uses")):
            problems.append(f"epoch {number} ended in its sweep but has performed operations")
    for number, (epoch, segment) in enumerate(zip(swept, segments)):
        problems += compare_epoch(number, epoch, segment)

    if swept and len(segments) == len(swept):
        for name, counted in zip(("drops", "drop_bytes", "port_drops"), drop_counts(swept[-1])):
            modelled = nonzero(getattr(result, name))
            if modelled != counted:
                problems.append(f"model {name} {modelled}, counted from the testbench's uses {counted}")
    return problems


def run_case(binary, case, folder, fault=None, seed=1, timeout=300, extra=()):
    folder.mkdir(parents=True, exist_ok=True)
    stem = "-".join([case] + ([fault] if fault else []) + [word.strip("+") for word in extra])
    trace = folder / f"{stem}.trace"
    log = folder / f"{stem}.log"
    # the unit's own checks report without stopping, so that the testbench's checks see every case through
    command = [str(binary), f"+case={case}", f"+verilator+seed+{seed}", f"+police_trace={trace}",
               f"+tb_log={log}", "+verilator+error+limit+1000000"] + ([f"+tb_fault={fault}"] if fault else [])
    command += list(extra)
    ran = run_bench(command, timeout)
    if ran is None:
        return False, "time-out", "time-out", ["time-out"]
    passed, output, lines, assertions = ran
    if trace.exists():
        try:
            problems = compare(trace.read_text().splitlines(keepends=True), log)
        except Exception as error:  # the model raising is a failed check, never a pass
            problems = [f"replay raised {type(error).__name__}: {error}"]
    else:
        problems = ["no trace written"]
    passed = passed and not problems
    shown = [line for line in lines if line.startswith(("ERROR", case))] + assertions
    shown += problems[:4] + ([f"{len(problems)} trace problems"] if len(problems) > 4 else [])
    own = [line for line in lines if line.startswith("ERROR")] + problems
    return passed, "\n    ".join(shown[:12]) or output[-500:], output + "\n".join(problems), own


def tamper(lines, kind, change):
    """A copy of the trace with the first line of a kind changed, or None if there is none.

    The first request is taken among the judges, and the first drop among the uses."""
    previous = None
    for position, line in enumerate(lines):
        words = line.rstrip("\n").split(" ")
        if len(words) < 3:
            continue
        chosen = {"JUDGE": lambda: words[6] == "REQUEST", "USE": lambda: words[6] == "DROP"}.get(words[2], lambda: True)
        if words[2] == kind and chosen():
            changed = change(words, previous)
            return lines[:position] + ([" ".join(changed) + "\n"] if changed else []) + lines[position + 1:]
        if words[2] != "USE":
            previous = words
    return None


def trace_self_test(folder):
    """Each trace check must report a tampered copy of a clean trace."""
    results = []
    for case, name, kind, change, message in [
        ("write_judge", "tokens after a judge", "JUDGE", lambda w, previous: w[:9] + [str(int(w[9]) + 1)], "replay"),
        ("write_judge", "verdict of a judge", "JUDGE",
         lambda w, previous: w[:8] + ["DROP" if w[8] == "PASS" else "PASS"] + w[9:], "the testbench saw"),
        ("write_judge", "missing judge", "JUDGE", lambda w, previous: None, "judges in the trace"),
        ("write_judge", "write out of its window", "RATE", lambda w, previous: [w[0], str(int(w[1]) + 5)] + w[2:],
         "took effect in cycle"),
        ("write_judge", "read with another value", "READ", lambda w, previous: w[:5] + [str(int(w[5]) + 32)], "read 0"),
        ("write_judge", "missing use", "USE", lambda w, previous: None, "uses in the trace"),
        ("write_judge", "missing clear", "CLEAR", lambda w, previous: None, "CLEAR lines"),
        ("write_judge", "clear in another cycle", "CLEAR", lambda w, previous: ["41", "1025", "CLEAR"], "CLEAR in cycle"),
        ("write_judge", "line not understood", "RATE", lambda w, previous: w[:3] + ["x"] + w[4:], "not understood"),
        ("write_judge", "judge in the cycle of another", "JUDGE", lambda w, previous: previous[:2] + w[2:],
         "take effect in cycles"),
        ("write_judge", "read at the end of a tick", "READ", lambda w, previous: [str((int(w[1]) // 25) * 25 // 25),
                                                                        str((int(w[1]) // 25) * 25)] + w[2:],
         "register access in stage J at phase"),
        ("write_judge", "use on another port", "USE", lambda w, previous: w[:4] + [str((int(w[4]) + 1) % 8)] + w[5:],
         "the testbench made"),
        ("dense", "drop counted on another port", "USE", lambda w, previous: w[:4] + [str((int(w[4]) + 1) % 8)] + w[5:],
         "port_drops"),
        ("sweep", "line of a refused access", "READ", lambda w, previous: w, None),
    ]:
        trace = folder / f"{case}.trace"
        log = folder / f"{case}.log"
        if not trace.exists():
            results.append((f"trace check sees a {name}", False, f"no clean trace of {case}"))
            continue
        lines = trace.read_text().splitlines(keepends=True)
        if message is None:
            # a READ line copied into the sweep, where that access was refused
            refused = next((line for line in log.read_text().splitlines() if line.startswith("REFUSED")), None)
            if refused is None:
                results.append((f"trace check sees a {name}", False, "no refused access in the log"))
                continue
            words = refused.split(" ")
            first = next(i for i, line in enumerate(lines) if " CLEAR" in line)
            copy = lines[:first + 1] + [f"{(SWEEP + 7) // TICK} {SWEEP + 7} READ {words[3]} {words[4]} 0\n"] + \
                lines[first + 1:]
            message = "reads in the trace"
        else:
            copy = tamper(lines, kind, change)
        if copy is None:
            results.append((f"trace check sees a {name}", False, f"no {kind} line in the trace of {case}"))
            continue
        problems = compare(copy, log)
        seen = [problem for problem in problems if message in problem]
        results.append((f"trace check sees a {name}", bool(seen),
                        seen[0] if seen else f"'{message}' not reported: {problems[:2]}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-faults", action="store_true", help="skip the planted faults")
    parser.add_argument("--jobs", type=int, default=2, help="cases run side by side")
    parser.add_argument("--rtl-root", type=pathlib.Path, default=ROOT,
                        help="tree holding rtl/, the checkout itself unless given")
    parser.add_argument("--case", action="append", help="run only these cases")
    parser.add_argument("--keep", action="store_true", help="keep the build folder")
    arguments = parser.parse_args()
    started = time.monotonic()

    files = [arguments.rtl_root / path for path in RTL]
    tally = Tally()
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        tally.record("sources", False, "missing " + ", ".join(missing))
        return tally.finish()
    try:
        import swmodel.police  # noqa: F401
    except ImportError as error:
        tally.record("model", False, f"swmodel.police cannot be imported: {error}")
        return tally.finish()

    binary = build("clean", files)
    if binary is None:
        tally.record("build", False, "build failed")
        return tally.finish()

    cases = [case for case in arguments.case or CASES if case in CASES]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        runs = pool.map(lambda case: run_case(binary, case, BUILD / "clean"), cases)
        for case, (passed, detail, _, _) in zip(cases, runs):
            tally.record(case, passed, detail)

    if not arguments.no_faults and not arguments.case:
        for result in trace_self_test(BUILD / "clean"):
            tally.record(*result)

        def planted(fault):
            name, case, message = fault
            passed, _, output, _ = run_case(binary, case, BUILD / "faults", fault=name)
            caught = not passed and message in output
            return caught, f"caught by {case}" if caught else f"{case} not failed with '{message}'"

        with ThreadPoolExecutor(arguments.jobs) as pool:
            for fault, result in zip(FAULTS, pool.map(planted, FAULTS)):
                tally.record(f"fault {fault[0]} caught ({fault[2]})", *result)

        copy, message = planted_copy((arguments.rtl_root / UNIT).resolve(), BUILD / "planted" / "source")
        faulty = build("planted", [arguments.rtl_root / path for path in RTL[:-1]] + [copy]) if copy else None
        if faulty is None:
            tally.record("planted copy", False, message or "build failed")
        else:
            # with every change switched off the copy must pass, or a change it catches proves nothing
            passed, detail, _, _ = run_case(faulty, "phase", BUILD / "planted", extra=["+planted=0"])
            tally.record("planted copy with every change off", passed, detail)

            def planted_rtl(number):
                fault_cases = RTL_FAULTS[number - 1][1]
                # caught only by the testbench's checks, not by the unit's own
                return caught_by_checks(lambda case: run_case(faulty, case, BUILD / "planted",
                                                              extra=[f"+planted={number}"])[3], fault_cases)

            numbers = range(1, len(RTL_FAULTS) + 1)
            with ThreadPoolExecutor(arguments.jobs) as pool:
                for number, result in zip(numbers, pool.map(planted_rtl, numbers)):
                    tally.record(f"planted {RTL_FAULTS[number - 1][0]} caught", *result)

    if not arguments.keep:
        shutil.rmtree(BUILD, ignore_errors=True)
    print(f"run took {time.monotonic() - started:.0f} s")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
