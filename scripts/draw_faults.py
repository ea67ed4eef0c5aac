#!/usr/bin/env python3
"""Append rows drawn from one commit's design, constraints and flow to the fault table."""

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from run_faults import COLUMNS, ROOT, TABLE, WORK, BrokenRow, fold, locate, neighbours, plant, probe, read_table, snapshot

GROUPS = {
    "constraints": re.compile(r"^constraints/switch\.lpf$"),
    "flow": re.compile(r"^Makefile$"),
    "common": re.compile(r"^rtl/common/\w+\.sv$"),
    "port": re.compile(r"^rtl/port/\w+\.sv$"),
    "core": re.compile(r"^rtl/core/\w+\.sv$"),
    "table": re.compile(r"^rtl/table/\w+\.sv$"),
    "mgmt": re.compile(r"^rtl/mgmt/\w+\.sv$"),
    "top": re.compile(r"^rtl/top/\w+\.sv$"),
    "ingress": re.compile(r"^rtl/core/(ingress\w*|vlan_table|port_policy)\.sv$"),
    "toplevel": re.compile(r"^(rtl/top/switch_top|rtl/core/switch_core|rtl/core/core_regs)\.sv$"),
    "storm": re.compile(r"^rtl/core/ingress_storm\.sv$"),
    "tenant": re.compile(r"^rtl/core/tenant_\w+\.sv$"),
    "police": re.compile(r"^rtl/core/ingress_police\.sv$"),
}

DEFAULT_COUNTS = {"constraints": 2, "flow": 1, "common": 1, "port": 2, "core": 2, "table": 3, "mgmt": 2,
                  "top": 1, "ingress": 2, "toplevel": 1}

# cheapest existing check for each file, run from the top of the copy
EGRESS = "python3 tests/unit/core_egress/run.py --no-faults"
MGMT = "python3 tests/unit/mgmt/run.py --no-faults"
# no unit testbench compiles these three, so only the top-level testbench sees them
TOP_LEVEL = "env TB_JOBS=2 python3 -m pytest -q -p no:cacheprovider tests/tb/test_top.py -k test_case"
CHECKS = [
    # the generated bad cases are copies of the LPF, so that test fails on any change at all
    (r"constraints/switch\.lpf", "python3 -m pytest -q -x -p no:cacheprovider tests/pins/test_check_pins.py "
                                  "-k 'not matches_generator'"),
    (r"rtl/common/async_fifo\.sv", "python3 tests/unit/common/run.py"),
    (r"rtl/common/secded\.sv", "python3 -m swmodel.svcheck"),
    (r"rtl/common/(sync_bits|reset_sync)\.sv", MGMT),
    (r"rtl/common/switch_pkg\.sv", f"sh -c 'python3 -m swmodel.svcheck && {EGRESS}'"),
    (r"rtl/core/(buffer|buffer_ram|egress|egress_queue|egress_reader|free_list|stats|stats_ram)\.sv", EGRESS),
    (r"rtl/core/(ingress|ingress_port|ingress_arbiter|ingress_storm|port_policy|vlan_table|registered_ram)\.sv",
     "python3 tests/unit/core_ingress/run.py --no-faults --jobs 1"),
    (r"rtl/core/tenant_\w+\.sv", "python3 tests/unit/core_tenant/run.py --no-faults --jobs 2"),
    (r"rtl/core/ingress_police\.sv", "python3 tests/unit/core_police/run.py --no-faults --jobs 1"),
    (r"rtl/table/\w+\.sv", "python3 tests/unit/table/run.py --no-faults --jobs 1"),
    (r"rtl/top/switch_top\.sv|rtl/core/(switch_core|core_regs)\.sv", TOP_LEVEL),
    (r"rtl/port/\w+\.sv", "python3 tests/unit/port/run.py"),
    (r"rtl/mgmt/\w+\.sv", MGMT),
    (r"rtl/top/clock_gen\.sv", MGMT),
]


# Makefile lines are drawn only from the stages that CI runs
# the lint test, because make lint passes without -Wall on a design that has no style warning
FLOW_CHECKS = {"lint": "python3 -m pytest -q -p no:cacheprovider tests/lint/test_lint.py",
               "synth": "make synth pack", "pack": "make synth pack"}


def flow_stage(lines, index):
    """The CI stage whose recipe or variables a Makefile line belongs to, or None."""
    if re.match(r"(DEVICE|LPF)\s*:?=", lines[index]):
        return "pack"
    for line in reversed(lines[:index + 1]):
        rule = re.match(r"^([^\s:=#]+)\s*:(?!=)", line)
        if rule:
            target = rule.group(1)
            return next((stage for stage in FLOW_CHECKS if stage in target), None) \
                if target.split("/")[0] in ("lint", "pack", "$(BUILD)") else None
    return None


def check_for(name, present):
    if name == "Makefile":
        return "make"
    for pattern, command in CHECKS:
        if re.fullmatch(pattern, name):
            script = next((word for word in command.split() if word.endswith(".py")), None)
            if script and script not in present:
                return None
            if command.startswith("make") and "Makefile" not in present:
                return None
            return command
    return None


# operators on SystemVerilog

OPERATOR_TOKEN = re.compile(r"<<<|>>>|<<|>>|===|!==|==|!=|<=|>=|&&|\|\||->|=>|<|>")


def code_part(text):
    """Folded line without its comment, or None for lines that are not plain logic."""
    code = text.split("//", 1)[0].rstrip()
    if not code or '"' in code or code.lstrip().startswith(("`", "*", "/*", "module", "import", "input",
                                                             "output", "inout", "logic", "typedef")):
        return None
    return code


def depths(code):
    level, result = 0, []
    for char in code:
        if char in ")]}":
            level -= 1
        result.append(level)
        if char in "([{":
            level += 1
    return result


def operator_tokens(code):
    return [(match.start(), match.end(), match.group(0)) for match in OPERATOR_TOKEN.finditer(code)]


def invert_condition(code):
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        start = match.end() - 1
        level = 0
        for index in range(start, len(code)):
            level += {"(": 1, ")": -1}.get(code[index], 0)
            if level == 0:
                inner = code[start + 1:index]
                sites.append((start, index + 1, f"(!({inner}))"))
                break
    return sites


def swap_equality(code):
    swap = {"==": "!=", "!=": "=="}
    return [(start, end, swap[token]) for start, end, token in operator_tokens(code) if token in swap]


def swap_relational(code):
    level = depths(code)
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    sites = []
    for start, end, token in operator_tokens(code):
        # at depth zero a <= is a nonblocking assignment
        if token in swap and (token != "<=" or level[start] > 0):
            sites.append((start, end, swap[token]))
    return sites


def swap_logical(code):
    swap = {"&&": "||", "||": "&&"}
    return [(start, end, swap[token]) for start, end, token in operator_tokens(code) if token in swap]


def drop_or_term(code):
    """Drop the operand to the right of a || or of a binary |."""
    level = depths(code)
    sites = []
    for match in re.finditer(r"\|+", code):
        start, end = match.span()
        token = match.group(0)
        if token not in ("|", "||") or code[end:end + 1] == "=":
            continue
        if token == "|" and not re.search(r"[\w)\]}]\s*$", code[:start]):
            continue
        stops = ("||",) if token == "||" else ("||", "&&", "|")
        index = end
        while index < len(code):
            if level[index] < level[start] or (level[index] == level[start] and
                                              (code[index] in "?:,;" or code.startswith(stops, index))):
                break
            index += 1
        if code[end:index].strip():
            left = start
            while left > 0 and code[left - 1] == " ":
                left -= 1
            sites.append((left, index, ""))
    return sites


def off_by_one(code):
    sites = []
    level_square = 0
    for match in re.finditer(r"\[|\]|\b(\d+)'([dh])([0-9a-fA-F_]+)\b|(?<!['\w.$#])\b(\d+)\b(?!')", code):
        token = match.group(0)
        if token == "[":
            level_square += 1
            continue
        if token == "]":
            level_square -= 1
            continue
        if level_square or code[:match.start()].rstrip().endswith("#"):
            continue
        if match.group(1):
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            value = int(digits, 16 if base == "h" else 10)
            changed = value + 1 if value + 1 < 2 ** width else value - 1
            text = f"{width}'{base}{changed:x}" if base == "h" else f"{width}'d{changed}"
        else:
            value = int(match.group(4))
            text = str(value + 1)
        sites.append((match.start(), match.end(), text))
    return sites


def flip_bit_constant(code):
    return [(match.start(), match.end(), "1'b1" if match.group(0) == "1'b0" else "1'b0")
            for match in re.finditer(r"1'b[01]", code)]


def drop_negation(code):
    return [(match.start(), match.end(), "") for match in re.finditer(r"[!~](?!=)(?=[\w(])", code)
            if not code[:match.start()].endswith(("!", "~", "="))]


# operators on the LPF and the Makefile

def swap_pins(code, paragraph):
    """Swap the site with another port of the same bus in the same group of lines."""
    match = re.search(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', code)
    if not match:
        return []
    bus = re.sub(r"\[\d+\]$", "", match.group(1))
    partners = []
    for line in paragraph:
        other = re.search(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', line)
        if other and other.group(1) != match.group(1) and re.sub(r"\[\d+\]$", "", other.group(1)) == bus:
            partners.append(other.group(2))
    start, end = match.start(2) - len('SITE "'), match.end(2) + 1
    return [(start, end, f'SITE "{site}"') for site in partners]


def change_io_type(code, paragraph):
    swap = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}
    return [(match.start(1), match.end(1), swap[match.group(1)])
            for match in re.finditer(r"IO_TYPE=(LVCMOS25|LVCMOS33)", code)]


def drop_iobuf_setting(code, paragraph):
    return [(match.start(), match.end(), "") for match in re.finditer(r" (SLEWRATE|OPENDRAIN)=\w+", code)]


def remove_frequency(code, paragraph):
    return [(0, len(code), "")] if code.startswith("FREQUENCY PORT") else []


def change_device(code, paragraph):
    return [(match.start(), match.end(), "--45k") for match in re.finditer(r"--85k", code)]


def change_package(code, paragraph):
    return [(match.start(), match.end(), "CABGA256") for match in re.finditer(r"CABGA381", code)]


def change_speed(code, paragraph):
    return [(match.start(), match.end(), "--speed 6") for match in re.finditer(r"--speed 8", code)]


def drop_flow_option(code, paragraph):
    if not re.search(r"\b(yosys|nextpnr-ecp5|synth_ecp5|verilator|ecppack)\b", code):
        return []
    return [(match.start(), match.end(), "")
            for match in re.finditer(r" (-nowidelut|-Wall|--lpf \$\(LPF\)|--freq \$\(FREQ\)|--seed \$\(\w+\))", code)]


SV_OPERATORS = {
    "invert_condition": invert_condition,
    "swap_equality": swap_equality,
    "swap_relational": swap_relational,
    "swap_logical": swap_logical,
    "drop_or_term": drop_or_term,
    "off_by_one": off_by_one,
    "flip_bit_constant": flip_bit_constant,
    "drop_negation": drop_negation,
}
LPF_OPERATORS = {
    "swap_pins": swap_pins,
    "change_io_type": change_io_type,
    "drop_iobuf_setting": drop_iobuf_setting,
    "remove_frequency": remove_frequency,
}
FLOW_OPERATORS = {
    "change_device": change_device,
    "change_package": change_package,
    "change_speed": change_speed,
    "drop_flow_option": drop_flow_option,
}


def paragraph_of(lines, index):
    start = index
    while start > 0 and lines[start - 1].strip():
        start -= 1
    end = index
    while end + 1 < len(lines) and lines[end + 1].strip():
        end += 1
    return lines[start:end + 1]


def candidates(name, text):
    """For every line that some operator applies to: its index and its (operator, start, end, text) sites."""
    lines = text.split("\n")
    found = []
    for index, line in enumerate(lines):
        folded = fold(line)
        if name.endswith(".sv"):
            code = code_part(folded)
            operators = {key: (lambda code, paragraph, function=function: function(code))
                         for key, function in SV_OPERATORS.items()}
        else:
            code = folded.split("#", 1)[0].rstrip() or None
            operators = LPF_OPERATORS if name.endswith(".lpf") else FLOW_OPERATORS
            if name == "Makefile" and not flow_stage(lines, index):
                code = None
        if not code:
            continue
        sites = {}
        for key, function in operators.items():
            found_sites = function(code, paragraph_of(lines, index))
            if found_sites:
                sites[key] = found_sites
        if sites:
            found.append((index, sites))
    return found


def fragment(text, start, end, replacement):
    """Widen the changed span by a word on each side, then further until it is unique in the line."""
    left, right = start, end
    for _ in range(len(text.split()) + 1):
        left = text.rfind(" ", 0, max(left - 1, 0)) + 1 if left > 0 else 0
        right = text.find(" ", right + 1) if right < len(text) else right
        right = len(text) if right < 0 else right
        original = text[left:right]
        if text.count(original) == 1:
            faulty = text[left:start] + replacement + text[end:right]
            return original, " ".join(faulty.split())
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draw", type=int, help="draw number, also the seed")
    parser.add_argument("counts", nargs="*", help="GROUP=COUNT, default " +
                        " ".join(f"{key}={value}" for key, value in DEFAULT_COUNTS.items()))
    parser.add_argument("--revision", default="HEAD")
    parser.add_argument("--exclude", nargs="*", default=[])
    parser.add_argument("--table", default=str(TABLE))
    arguments = parser.parse_args()

    counts = dict(DEFAULT_COUNTS)
    if arguments.counts:
        counts = {key: int(value) for key, value in (item.split("=") for item in arguments.counts)}
    unknown = set(counts) - set(GROUPS)
    if unknown:
        raise SystemExit(f"draw_faults: unknown groups {' '.join(sorted(unknown))}")

    table = pathlib.Path(arguments.table)
    rows = read_table(table) if table.exists() else []
    if any(row["draw"] == str(arguments.draw) for row in rows):
        raise SystemExit(f"draw_faults: draw {arguments.draw} is already in {table}")
    taken = {(row["file"], row["anchor"]) for row in rows}
    next_id = max((int(row["id"][1:]) for row in rows), default=0) + 1

    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=12", arguments.revision],
                            capture_output=True, text=True, check=True).stdout.strip()
    present = subprocess.run(["git", "-C", str(ROOT), "ls-tree", "-r", "--name-only", commit],
                             capture_output=True, text=True, check=True).stdout.split()
    present = [name for name in present if not any(name.startswith(prefix) for prefix in arguments.exclude)]

    WORK.mkdir(parents=True, exist_ok=True)
    work = pathlib.Path(tempfile.mkdtemp(prefix="draw-", dir=WORK))
    snapshot(work / "clean", commit)
    copy = work / "copy"
    snapshot(copy, commit)

    random_source = random.Random(f"fault draw {arguments.draw}")
    added = []
    for group, count in counts.items():
        pool = {}
        for name in present:
            if not GROUPS[group].match(name):
                continue
            command = check_for(name, present)
            if command is None:
                print(f"draw {group}: {name} has no check in {commit}, not drawn")
                continue
            if probe(work / "clean", name):
                print(f"draw {group}: {name} does not lint in {commit}, not drawn")
                continue
            text = (work / "clean" / name).read_text()
            pool[name] = (command, text, candidates(name, text))
        files = sorted(name for name, value in pool.items() if value[2])
        if count and not files:
            print(f"draw {group}: no file can be drawn")
            continue

        drawn, attempts = 0, 0
        while drawn < count and attempts < 200:
            attempts += 1
            name = random_source.choices(files, weights=[len(pool[name][2]) for name in files])[0]
            command, text, sites = pool[name]
            index, choices = random_source.choice(sites)
            operator = random_source.choice(sorted(choices))
            start, end, replacement = random_source.choice(choices[operator])
            lines = text.split("\n")
            anchor = fold(lines[index])
            if (name, anchor) in taken:
                continue
            code = code_part(anchor) if name.endswith(".sv") else anchor.split("#", 1)[0].rstrip()
            change = fragment(anchor, start, end, replacement) if code else None
            if change is None or change[0] == change[1]:
                continue
            if name == "Makefile":
                command = FLOW_CHECKS[flow_stage(lines, index)]
            before, after = neighbours(lines, index)
            row = {"id": f"F{next_id:03d}", "draw": str(arguments.draw), "commit": commit, "file": name,
                   "line": str(index + 1), "operator": operator, "check": command, "anchor": anchor,
                   "before": before, "after": after, "original": change[0], "faulty": change[1], "note": ""}
            try:
                if locate(lines, anchor, before, after) != index:
                    continue
                planted = plant(text, row)
            except BrokenRow as error:
                print(f"draw {group}: {name}:{index + 1} skipped, {error}")
                continue
            (copy / name).write_text(planted)
            failure = probe(copy, name)
            (copy / name).write_text(text)
            if failure:
                print(f"draw {group}: {name}:{index + 1} {operator} does not build, drawn again")
                continue
            added.append(row)
            taken.add((name, anchor))
            next_id += 1
            drawn += 1
            print(f"{row['id']} {group:11} {operator:18} {name}:{index + 1}  {change[0]}  ->  {change[1]}")
        if drawn < count:
            print(f"draw {group}: only {drawn} of {count} rows after {attempts} attempts")

    shutil.rmtree(work)
    if not added:
        raise SystemExit("draw_faults: no rows drawn")
    with open(table, "a" if rows else "w") as handle:
        if not rows:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in added:
            fields = [row[key] for key in COLUMNS]
            if any("\t" in field or "\n" in field for field in fields):
                raise SystemExit(f"draw_faults: row {row['id']} holds a tab or a line break")
            handle.write("\t".join(fields) + "\n")
    print(f"{len(added)} rows added to {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
