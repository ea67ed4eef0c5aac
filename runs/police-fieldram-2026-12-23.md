# Field write-back of the tenant policer

A register write of `ingress_police` reads its tenant's fields from port B
of the field RAM, merges the new field in stage E and, up to a690650,
wrote the merged word back through port A in the same cycle. The path ran
from the output register of the RAM to its own data input through three
LUTs, and in `switch_core` alone on f48b0cc seed 2 it was the worst path,
with 7.28 ns of routing between the two DP16KD and the logic.

## Fix

485fd11 loads the merged word, its tenant and the write enable into flops
at the end of stage E and writes the RAM from them at the end of stage M.
The sweep after a reset takes the same flops, so it writes tenant t at the
end of cycle t + 1 and tenant 1,023 in cycle 1,024. The first operation
that can read the RAM after a reset is issued in cycle 1,024 and reads at
the end of cycle 1,025.

The write now lands one edge later, so three operations instead of two
read the old word, the third at the very edge of the write, where the
DP16KD gives no defined word. The forwarding flag of stage D therefore also
covers a write in stage C, and the word comes from the write flops, which
hold it until the next write. The next write is taken only after the
answer, so the held word cannot change while it is forwarded. The separate
forwarding register of a690650 is gone, and the unit has 11 more flops.

A new simulation check stops the run when an operation in stage E uses the
RAM word although port A wrote its tenant at the edge of its port B read.
On a copy of 485fd11 without the stage C term of the forwarding flag, the
check fired in case `sweep`, and the replay of the trace or the shadow
failed in `dense`, `write_judge`, `writes` and `sweep`:

```
%Error: ingress_police.sv:642: Assertion failed in police_tb.police: ingress_police: tenant 951 took the field word that port A wrote as port B read it
%Error: ingress_police.sv:524: Assertion failed in police_tb.police.shadow_operate: ingress_police: tenant 119 fields 401a4f3e4, the rule gives 401a4f48d
replay: line 176: trace PASS 25576256, model PASS 25582496: '76 1922 JUDGE 213 3 195 REQUEST 22 PASS 25576256'
```

## Checks

| Check | Commit | Result |
|---|---|---|
| `python3 tests/unit/core_police/run.py --jobs 1` | 485fd11 | 51 passed, every planted fault caught |
| `taskset -c 7 python3 -m pytest -q tests/unit/core_police` | 485fd11 | 1 passed in 49 s |
| `python3 tests/unit/core_police/run.py --no-faults --rtl-root` on a copy without the stage C forwarding term | 485fd11 | `dense`, `write_judge`, `writes` and `sweep` fail |
| `make lint` | 485fd11 | no warning |
| `TB_JOBS=2 python3 -m pytest -q tests/tb` | 485fd11 | 121 passed in 443 s |
| `python3 tests/unit/core_ingress/run.py --no-faults --jobs 2` | a690650, 485fd11 | 24 passed, 7 failed, the same cases with the same output |

## Timing out of context

`make ooc UNIT=<unit> FREQ=133 SEED=n BUILD=build/<name>-sn`, the base from
a clean export of a690650. Logic cells are nextpnr's `TRELLIS_COMB`, FF
and LUT4 the Yosys counts.

| Unit | Commit | Logic cells | LUT4 | FF | Fmax seed 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| `ingress_police` | a690650 | 1,076 | 736 | 1,187 | 164.61 / 154.18 / 169.32 |
| `ingress_police` | 485fd11 | 1,047 | 707 | 1,198 | 166.42 / 172.59 / 174.28 |
| `switch_core` | a690650 | 21,837 | 17,109 | 18,415 | 122.22 / 111.88 / not run |
| `switch_core` | 485fd11 | 21,730 | 17,002 | 18,426 | stopped in routing / 119.43 / not run |

```
switch_core a690650 seed 1: transmit.u_free_list.ring_mem DOB8 -> u_free_list.prefetch,   8.18 ns, 4.44 logic, 3.74 routing
switch_core a690650 seed 2: port[6].classifier rx_pop flop -> port[6].classifier.row CE,   8.94 ns, 1.48 logic, 7.46 routing
switch_core 485fd11 seed 2: port[0].classifier.done_grant -> police.r_op,                  8.37 ns, 1.65 logic, 6.72 routing
```

On a690650, with the recall fix, the field RAM loop is no longer the worst
path of either seed. Seed 2 gains 7.55 MHz with the fix, but its worst
path before was in a classifier, so most of the gain is a different
placement and not the loop itself. The worst path of seed 2 is now the
judge from the completion flops of the classifiers through the choice of
stage I into the stage R register of the unit, the path that was already
the worst of `ingress` alone. It crosses 2.88 ns of routing from the
classifiers to the unit, whose logic was placed 38 columns and 22 rows
away.

`ingress_police` alone meets 133 MHz on all three seeds, and its worst path
is still the loop of stage J into `w_tokens`.

## Not run

Seed 1 of `switch_core` on 485fd11 was stopped unfinished. Its router
still had 21,553 overused wires after 2,239 s of routing. The routes of the other three runs took 146 s (a690650 seed 2),
1,473 s (a690650 seed 1) and 1,266 s (485fd11 seed 2), with up to three
running side by side on a loaded machine. No other seed, no full-device
place and route and none of the planted faults of the ingress unit runner
were run on 485fd11. The top-level testbench keeps every tenant disabled
and performs no policer access, so it checks the sweep and the shadow but
not the forwarding of a written field word, which only the unit runner
exercises.

The seven failures of the ingress unit runner are the cases that send
frames within 1,024 cycles of a reset, listed since the policer was
connected, and none of them reports an error of the policer. The field and
token RAMs have no region in the floorplan, and no placement of them was
tried.

A variant that also moves the two 28-bit differences 32 B - T and
32 B' - R' from stage E into stage M, so that no carry chain hangs on a
block RAM output, passed the unit runner (51 passed) and gave 170.07 /
176.68 / 166.67 MHz alone with 55 fewer flops. It was not placed in
`switch_core` and is not committed.
