# Tenant policer unit testbench

`tests/unit/core_police` tests `ingress_police` alone, on the RTL of 16f9068
and the model `swmodel.police` of 3708c70. Every case writes the unit's
trace and the testbench's log. The runner replays the trace through the
model and matches it line by line with the log, and the testbench checks
the answers, the verdict outputs and `sweeping` itself. The run on 9f5ab60,
pinned to one core:

```
taskset -c 3 python3 tests/unit/core_police/run.py --jobs 1
phase: 612 judges, 612 requests, 567 passed; 612 uses, 42 drops
extremes: 14397 accesses answered in 8 to 10 cycles, 0 refused, 0 errors
sweep: 450 accesses answered in 1 to 11 cycles, 21 refused, 25 errors
run took 61 s
51 passed, 0 failed
```

| Case | Judges | Passed | Accesses | Refused | Errors |
|---|---|---|---|---|---|
| spacing | 4,155 | 180 | 34 | 0 | 0 |
| dense | 14,480 | 3,285 | 3,158 | 0 | 362 |
| phase | 612 | 567 | 351 | 0 | 0 |
| write_judge | 780 | 751 | 536 | 0 | 0 |
| writes | 1,745 | 338 | 736 | 0 | 57 |
| refused | 206 | 41 | 375 | 0 | 84 |
| extremes | 2,895 | 1,891 | 14,397 | 0 | 0 |
| sweep | 928 | 350 | 450 | 21 | 25 |
| verdicts | 3,008 | 980 | 24 | 0 | 0 |
| mixed | 7,314 | 2,090 | 2,789 | 0 | 314 |

Every case passes. Seeds 2 to 6 of every case passed too, run once outside
the runner on 1040279, before the phase case gained its checks at the
figures of review row P26 and before the fix below. The other 41 checks are 14 tampered traces,
16 testbench faults and the ten changes planted in the unit, each failed or
caught with the message of its own check, and the planted copy with every
change off, which passes.

## Traffic after a reset

The random judges of the testbench waited for a cycle count kept from the
epoch before the last reset, so an epoch after a reset had no random judge
until it reached the cycle at which the last epoch had stopped. Only the
sweep case resets, and its mid-traffic resets ran with register accesses
alone. The count now restarts with each reset, and half of those resets
leave judged requests without a USE line, as a reset of ingress does.

| Sweep case | Judges | Requests | Judged requests left at a reset |
|---|---|---|---|
| 278b3ca | 118 | 64 | none |
| 9f5ab60 | 928 | 603 | at the three mid-traffic resets that leave them |

## Planted changes

The first runner built one copy of the unit for each change. On one core it
was building the eighth of the ten after 3 min 27 s and was stopped there. The
changes now sit in one copy, each behind a switch read from `+planted=n`,
which needs one build besides the clean one.

| Runner | Builds | One core |
|---|---|---|
| a copy for each change | 11 | over 3 min 27 s, stopped with three left |
| one copy with switches | 2 | 61 s |

The stopped scrub was first caught only because the simulation ended. The
unit's own check of the gap since a write reports every tenant in every tick
once the gap passes 1,025 ticks, and a million reports ended the run before
the stamp had wrapped. The idle part of the extremes case now reads every
tenant but the five idle ones, so that only those five are reported, and
the replay then catches the change at the first read after the wrap:

```
replay: line 19174: trace reads 9933344, model 42701344: '5516 137905 READ 12 2 9933344'
```

| Change | Caught by |
|---|---|
| forwarding distance 5 for 6 | replay, phase and write_judge |
| tick bit of the stage W result ignored | replay, phase |
| tick bit of the older registers ignored | replay, phase |
| tick of 24 cycles | replay, spacing |
| tick of 26 cycles | replay, spacing |
| scrub stopped | replay, extremes |
| refusal window ends in cycle 1,022 | testbench, sweep |
| refusal window ends in cycle 1,024 | testbench, sweep |
| cap at a zero gap | replay, writes |
| stage E with the tick of its own cycle | replay, phase |

## Fault table

Draws 8 and 9 of the police group added F025 and F026, and
`python3 scripts/run_faults.py --jobs 2 F025 F026` caught both on 6a5faf8,
26 and 25 s each. F025 inverts the assertion on judges in consecutive
cycles, which is left out of synthesis, and is caught by the unit's own
report, not by the testbench. F026 makes `verdict_valid` follow every
operation in stage J and is caught by the testbench:

```
F026   CAUGHT     25 s  swap_logical       rtl/core/ingress_police.sv:330
    FAIL  spacing | ERROR 1034: verdict in cycle 1030 without a request in stage J
```

## Line coverage of the unit by its cases

The ten cases were run once more on 9b67501 from a build with
`--coverage-line`, outside the runner, and their data merged and read by
`scripts/coverage_report.py --info`:

```
rtl/core/ingress_police.sv: line coverage 99.0% of 288 lines, total 98.7%
```

The three lines missed are the case items of `register_word`, whose answer
and trace values every read checks. Verilator gives them no hit, although
the function runs for every read. This figure is the unit testbench's own
and is not the release figure of the top-level testbench.

## Not checked

The line coverage of the unit in the top-level run was not measured,
because `switch_top` does not contain the unit on this branch, and the
coverage report now fails for that reason. The USE lines come from the
testbench's own stand-in for stage A. An access that is both refused by
the sweep and in error may carry either answer bit. The judge 1,025 ticks
after its tenant's last write finds a scrub between them, so the gap on the
RAM path stays below 1,025.
