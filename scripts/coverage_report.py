#!/usr/bin/env python3
"""Line coverage of the RTL by the top-level testbench cases, with a 90% floor."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "coverage"
FLOOR = 90.0
# units whose own figure is reported beside the total
UNITS = ["rtl/core/ingress_police.sv"]


def parse_info(path):
    """Return {file: {line: count}} from an LCOV file; raise on any line it does not know."""
    files = {}
    current = None
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("TN:"):
            continue
        if text.startswith("SF:"):
            current = files.setdefault(text[3:], {})
        elif text == "end_of_record":
            current = None
        elif current is not None and re.fullmatch(r"DA:\d+,\d+(,\S+)?", text):
            line, count = text[3:].split(",")[:2]
            current[int(line)] = max(current.get(int(line), 0), int(count))
        elif current is not None and re.fullmatch(r"(BRDA:\d+,\d+,\d+,(\d+|-)|BRF:\d+|BRH:\d+|LF:\d+|LH:\d+)", text):
            pass
        else:
            raise ValueError(f"{path}:{number}: cannot parse '{text}'")
    return files


def rtl_name(name):
    """Repository path of an RTL source, or None for anything outside rtl/."""
    path = Path(name)
    if not path.is_absolute():
        path = ROOT / path
    try:
        relative = path.resolve().relative_to(ROOT)
    except ValueError:
        return None
    return str(relative) if relative.parts[0] == "rtl" else None


def summarize(files):
    """Rows of (file, lines, hit) for the RTL only, and the RTL files that have no lines at all."""
    totals = {}
    for name, lines in files.items():
        relative = rtl_name(name)
        if relative is None:
            continue
        found, hit = totals.get(relative, (0, 0))
        totals[relative] = (found + len(lines), hit + sum(1 for count in lines.values() if count > 0))
    rows = sorted((name, found, hit) for name, (found, hit) in totals.items())
    sources = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*/*.sv"))
    empty = [name for name in sources if name not in totals]
    return rows, empty


def report(rows, empty, floor=FLOOR, least=8):
    """Print the table and return (total percentage, pass, units of UNITS missing from it)."""
    found = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    if found == 0:
        print("FAIL: no RTL line in the coverage data")
        return 0.0, False, list(UNITS)
    total = 100.0 * hit / found
    width = max(len(row[0]) for row in rows)
    print(f"{'file':<{width}}  {'lines':>6}  {'hit':>6}  {'cover':>7}")
    for name, lines, covered in rows:
        print(f"{name:<{width}}  {lines:>6}  {covered:>6}  {100.0 * covered / lines:>6.1f}%")
    print(f"{'total':<{width}}  {found:>6}  {hit:>6}  {total:>6.1f}%")
    missing = unit_figures(rows, total)
    print()
    print("least covered:")
    for name, lines, covered in sorted(rows, key=lambda row: row[2] / row[1])[:least]:
        print(f"  {name}  {100.0 * covered / lines:.1f}% ({lines - covered} lines missed)")
    if empty:
        print("RTL files without coverage points (not elaborated in switch_top, or no statements):")
        for name in empty:
            print(f"  {name}")
    passed = total >= floor
    print(f"{'PASS' if passed else 'FAIL'}: line coverage {total:.1f}% against a floor of {floor:.0f}%")
    return total, passed, missing


def unit_figures(rows, total):
    """Print the line coverage of each unit of UNITS beside the total; return the units missing from the data."""
    found = {name: (lines, hit) for name, lines, hit in rows}
    missing = []
    for name in UNITS:
        if name not in found:
            print(f"FAIL: {name} is not in the coverage data")
            missing.append(name)
            continue
        lines, hit = found[name]
        print(f"{name}: line coverage {100.0 * hit / lines:.1f}% of {lines} lines, total {total:.1f}%")
    return missing


def excluded_regions():
    """Places in the RTL that switch coverage off."""
    found = []
    for path in sorted((ROOT / "rtl").glob("*/*.sv")):
        for number, text in enumerate(path.read_text().splitlines(), 1):
            if re.search(r"coverage_off|coverage_block_off", text):
                found.append(f"{path.relative_to(ROOT)}:{number}")
    return found


def run_cases(jobs, long_run, cases):
    sys.path.insert(0, str(ROOT / "tests" / "tb"))
    import run

    run.BUILD = BUILD
    run.VERILATOR_FLAGS = run.VERILATOR_FLAGS + ["--coverage-line"]
    binary = run.build(jobs=jobs)
    data = BUILD / "data"
    data.mkdir(parents=True, exist_ok=True)
    for old in data.glob("*.dat"):
        old.unlink()

    def one(case):
        target = data / f"{case}.dat"
        result, problems, directory = run.run_case(run.CASES / f"{case}.txt", long_run, binary,
                                                   extra=[f"+verilator+coverage+file+{target}"])
        if not target.exists():
            problems = problems + [f"no coverage data written to {target}"]
        return case, problems, directory

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(one, cases))
    return results, sorted(data.glob("*.dat"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--info", help="evaluate this LCOV file instead of running the testbench")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("TB_JOBS", "3")))
    parser.add_argument("--long", action="store_true", help="run the long versions of the cases")
    parser.add_argument("--cases", nargs="*", help="case names (default: every tests/cases/tb_*.txt but tb_fixture)")
    arguments = parser.parse_args()

    failures = []
    if arguments.info:
        info = Path(arguments.info)
    else:
        cases = arguments.cases or sorted(path.stem for path in (ROOT / "tests" / "cases").glob("tb_*.txt")
                                          if path.stem != "tb_fixture")
        results, datafiles = run_cases(arguments.jobs, arguments.long, cases)
        for case, problems, directory in results:
            print(f"{case}: {'pass' if not problems else f'{len(problems)} problems, logs in {directory}'}")
            for text in problems[:5]:
                print(f"    {text}")
            if problems:
                failures.append(f"case {case} failed its checks")
        if len(datafiles) != len(cases):
            failures.append(f"coverage data from {len(datafiles)} of {len(cases)} cases")
        merged = BUILD / "merged.dat"
        info = BUILD / "merged.info"
        for command in (["verilator_coverage", "--write", str(merged)] + [str(path) for path in datafiles],
                        ["verilator_coverage", "--write-info", str(info), str(merged)]):
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0:
                print(f"FAIL: {' '.join(command[:2])}: {result.stderr.strip()}")
                return 1
        print()

    try:
        rows, empty = summarize(parse_info(info))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    total, passed, missing = report(rows, empty)
    failures += [f"{name} has no lines in the coverage data" for name in missing]
    excluded = excluded_regions()
    if excluded:
        failures.append("coverage switched off in the RTL at " + ", ".join(excluded))
    if not passed:
        failures.append(f"line coverage {total:.1f}% is below {FLOOR:.0f}%")
    for text in failures:
        print(f"FAIL: {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
