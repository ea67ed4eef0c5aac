# Growth of the classifiers for the flood limits, and the ingress core_clk paths

The flood limits may grow the eight classifiers by a tenth at most, 270
logic cells and 429 flip-flops (`runs/storm-baseline-2026-12-21.md`). This
record measures where the growth sits, the cuts made in `ingress`,
`ingress_port` and `ingress_storm`, and the ingress side of the worst
core_clk paths of the release routes of ce3bf46.

## Method

Every figure of a whole unit is from a clean export (`git archive` of the
commit into a fresh folder) and the project's own targets:

```
make ooc UNIT=ingress FREQ=133 SEED=<n>
make ooc UNIT=switch_core FREQ=133
make synth pack
```

Logic cells are nextpnr's TRELLIS_COMB after packing. Trials between the
steps ran the same Yosys command as `make ooc` followed by
`nextpnr-ecp5 --out-of-context --pack-only`, which gives the same
TRELLIS_COMB: 5,401 for 71dcbce and 5,685 for e10673b either way. The
figures of 71dcbce in `runs/storm-size-2026-12-21.md` were measured again
and came out the same: `ingress` 5,401, `switch_core` 15,703 and the whole
design 37,181.

The whole design cannot be compared with 71dcbce directly. Between 71dcbce
and e10673b, the start of this work, the transmit retiming of the port
units (`port_unit.sv`, `tx_mac.sv`) took 599 logic cells out of the whole
design, so the whole design of e10673b is 292 cells smaller than that of
71dcbce although it holds the limits. The whole design is therefore also
measured against a tree that has the files of 71dcbce for everything the
limits touched (`ingress.sv`, `ingress_port.sv`, `stats.sv`,
`stats_ram.sv`, `egress.sv`, no `ingress_storm.sv`) and e10673b's files
for the rest. It is called the like-for-like base below.

Several cuts of this record rework logic that predates the limits, because
the core_clk paths of the second part run through it. They also shrink a
design without the limits, so a second base applies them to 71dcbce by
hand (the stage B room, the registered register decode, the take without
`alloc_valid`, the receive pop and word terms, the slot that follows its
row and the synchronous reset of the decision counts, with the three drop
counts of 71dcbce). The answer OR of 3f0ebcf is left out of it, because
with two sources it made that base 81 cells larger. Its growth figure is
the part that the limits themselves still cost. Neither base is
committed.

Per-submodule figures are from Yosys alone with the hierarchy kept
(`read_slang --keep-hierarchy`, `synth_ecp5 -top ingress -nowidelut
-noflatten`), so each module is mapped without the logic around it.

## Where the cells sit

| Module (hierarchy kept) | 71dcbce LUT4 / CCU2C / FF | e10673b | f6978c5 |
|---|---|---|---|
| `ingress_port`, each of eight | 282 / 19 / 537 | 289 / 19 / 540 | 277 / 19 / 540 |
| `ingress_storm` | | 50 / 27 / 169, 2 DP16KD | 50 / 27 / 169, 2 DP16KD |
| `ingress` top level | 2,290 / 19 / 943 | 2,320 / 19 / 955 | 2,257 / 19 / 975 |
| three arbiters, `port_policy`, `vlan_table` | 528 / 0 / 397 | unchanged | unchanged |
| sum, LUT4 + 2 CCU2C | 5,416 | 5,606 (+190) | 5,573 (+157) |

With the hierarchy kept, the limits of e10673b cost 104 cells in the
limiter, 56 in the classifiers (7 LUT4 and 3 flip-flops each for the
fourth drop count) and 30 in the top level. Of the top level, the group
bit of the pending record fills a spare bit of its LUT RAM (68 bits in
17 LUT RAMs of 32 x 4) and costs no cell, and completion is unchanged. The flat `ingress` of `make
ooc` grew by 268 in the same units (284 logic cells after packing), so
flattening lost about 80 cells of the sharing it found in 71dcbce. To find them, parts of e10673b were switched off one at
a time in flat trials:

| Flat trial of e10673b | Logic cells | Step |
|---|---|---|
| as committed | 5,685 | |
| limiter replaced by two flops that answer every judge, answer data zero | 5,515 | 170 |
| and no frame marked as a flood in stage A | 5,466 | 49 |
| and no limit address decoded | 5,455 | 11 |
| 71dcbce | 5,401 | 54, the fourth drop count |

The limiter costs 122 cells alone but 170 in place, where its answer data
were a third input to the choice of the register answer of `ingress`,
beside the VLAN entry and the port register. On the 18 bits that all three
drive, that choice needs five inputs instead of four. The cut of that
choice (3f0ebcf) took 41 cells out. The flood integration of stage B (49)
sits around `b_advance`, which the flood wait widened and which decides all
32 decision counts. The two cuts there, 9c0d374 and f6978c5, took 20 and
27 cells out.

The same trials on f6978c5 show how differently the whole design takes
the limits:

| Trial of f6978c5 | `ingress` alone | Step | Whole design | Step |
|---|---|---|---|---|
| as committed | 5,577 | | 36,878 | |
| limiter replaced by the same two flops | 5,457 | 120 | 36,697 | 181 |
| and no frame marked as a flood | 5,450 | 7 | 36,680 | 17 |
| base without the limits (like-for-like) | 5,374 | 76 | 36,582 | 98 |
| as committed, fourth drop count's input held at zero | 5,575 | 2 | 36,817 | 61 |

The last trial removes no logic that Yosys can prove unused (the count's
flops stay), yet it moves the whole design by 61 cells and `ingress`
alone by 2. The whole design moves by tens of cells with changes that
`ingress` alone barely sees.

## What was cut

| Commit | Change | `ingress` trial |
|---|---|---|
| e10673b | start | 5,685 |
| 9c0d374 | stage B's room registered a cycle ahead (core_clk paths) | 5,665 |
| 0043645 | register access decoded into flops (core_clk paths) | 5,645 |
| f8319ee | `alloc_valid` out of the classifiers' take (core_clk paths) | 5,645 |
| 19c9ad7 | receive pop as one choice by the status bit (core_clk paths) | 5,629 |
| 7ee3538 | a free slot follows its row (core_clk paths) | 5,621 |
| 68935e2 | word terms from the valid flag, not from the pop | 5,645 |
| 3f0ebcf | answer data as the OR of three zero-default sources | 5,604 |
| f6978c5 | decision counts with a synchronous reset | 5,577 |

The answer data of `ingress` are now the OR of three sources that are
each zero outside their answer: the limiter's `reg_rdata`, a VLAN entry
registered from the table for a management read only, and the port
register of a policy read. Each bit is one gate of four inputs, and the
limit answer costs no choice. The decision counts to the classifiers
(`add_table_drop`, `add_source_drop`, `add_outside`, `add_storm`) are zero
outside the cycle after a decision. With a synchronous reset, that zero
and the reset share the flop's reset input, so each count is the source
port's flop and four gates in all decide them. 68935e2 gave back 16 cells
on purpose: deriving the word terms from the pop had put the pop in front
of every enable of the row and the header, which became the worst path
out of context (7.47 and 7.79 ns on seeds 1 and 2).

Taking the judge request from `b_wait` alone, which implies `b_valid`,
saved nothing and was not kept. Replacing the fourth drop count by one flag per port, so that
only a frame that its limit drops waits while the port still has such a
drop to send, was estimated at about 30 cells and not tried, because it
changes when stage B stalls while the statistics are held.
The limiter itself has four carry chains (tick phase, charge, sum and the
burst compare) and little else, and nothing in it was changed.

## Growth before and after

| Measure | 71dcbce | e10673b | f6978c5 | Growth e10673b | Growth f6978c5 |
|---|---|---|---|---|---|
| `ingress`, logic cells | 5,401 | 5,685 | 5,577 | 284 | 176 |
| `ingress`, FF | 5,603 | 5,813 | 5,833 | 210 | 230 |
| `switch_core`, logic cells | 15,703 | 15,929 | 15,824 | 226 | 121 |
| `switch_core`, FF | 13,127 | 13,342 | 13,362 | 215 | 235 |
| whole design, logic cells | 37,181 | 36,889 | 36,878 | -292 | -303 |

| Measure against the like-for-like bases | Base | f6978c5 | Growth |
|---|---|---|---|
| `ingress`, 71dcbce with the same reworks | 5,374 | 5,577 | 203 |
| `switch_core`, 71dcbce with the same reworks | 15,608 | 15,824 | 216 |
| whole design, limit files of 71dcbce | 36,582 | 36,878 | 296 (e10673b: 307) |
| whole design, the same with the reworks | 36,569 | 36,878 | 309 |
| whole design, FF, limit files of 71dcbce | 29,171 | 29,406 | 235 |

```
ingress     f6978c5: TRELLIS_FF:  5833/83640  TRELLIS_COMB:  5577/83640
switch_core f6978c5: TRELLIS_FF: 13362/83640  TRELLIS_COMB: 15824/83640
switch_top  f6978c5: TRELLIS_FF: 29406/83640  TRELLIS_COMB: 36878/83640
switch_top  like-for-like base: TRELLIS_FF: 29171/83640  TRELLIS_COMB: 36582/83640
```

`ingress` alone and `switch_core` alone now grow by 176 and 121 cells
against 71dcbce, and by 203 and 216 against 71dcbce with the same
reworks, so both meet the aim of 240 with a margin wider than the noise
of synthesis. The whole design does not. Against the like-for-like base
it grows by 296 cells, 26 over the tenth, and e10673b measured 307 the
same way, so the cuts that take 108 cells out of `ingress` alone take 11
out of the whole design. The reworks move the base by 13 cells only. Yosys
counts 231 LUT4 and 29 CCU2C more than the base with the reworks, against
133 LUT4 and 27 CCU2C in `ingress` alone, so about 100 LUT4 appear only
when the whole design is flattened. The statistics unit, with the decode
of counter 17, grows by 11 cells alone. The flip-flop budget is met on
every measure.

## core_clk paths

Out of context, `ingress` was timed before and after on seeds 1 and 2:

| Commit | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|
| e10673b | 141.96 | 145.75 |
| f6978c5 | 149.05 | 143.43 |

```
e10673b seed 1: port[0].classifier receive state -> head_valid enable, 7.04 ns (1.48 logic, 5.57 routing)
e10673b seed 2: port[1].classifier.lookup_grant -> lookup arbiter -> port[2] lookup_grant, 6.86 ns (1.84, 5.03)
f6978c5 seed 1: port[2] add_outside -> statistics code -> drop count, 6.71 ns (1.65, 5.05)
f6978c5 seed 2: port[1].classifier.trunk -> lookup arbiter -> port[2] lookup_grant, 6.97 ns (1.84, 5.14)
```

The names are nextpnr's, which Yosys derives from nearby nets, so they
place a path rather than name each gate. After the change, seed 1 is
limited by the decision counts into one classifier's drop counts and seed
2 by the lookup arbiter, which no change touched. `switch_core` alone
reached 115.58 MHz on seed 1 (116.44 for e10673b), against 133 MHz. Its worst path is the classifier's receive
state through the enable of its 128-bit row, 8.65 ns with 7.36 ns of
routing, the row part of the handoff path below.

The four release paths of ce3bf46 were read in the logs of its routes and
cut on the classifier side as follows.

| Seed | Path of ce3bf46 | Cause in ingress | Cut |
|---|---|---|---|
| 1 | `room` of port 5 through `b_advance` into stage A/B, 9.05 ns | the advance ANDed eight registered room bits with the one-hot source and fanned out across the die | `b_room`, one flop registered a cycle ahead from `decision_room` of the port that stage B holds next, less the count still on its way (`counted_valid`, `counted_port`); same cycles, the assertion and `decision_burst` pass |
| 2 | `issue_addr` through the register decode into the lookup arbiter and the recall, 9.14 ns | the address decode, the PVID compare of the recall and the limit address reached flops in the cycle of `reg_req.valid` | the access decoded into flops in that cycle and acted on a cycle later, the recall compared in that cycle; every ingress register answers one cycle later |
| 3 | `rd_far_reset` through the classifier's pop into the FIFO's `out_next` enable, 9.33 ns | the pop was the OR of the word terms, several gates deep | `rx_pop` = valid AND the status bit's choice of two terms of the classifier's flops, one gate; the word terms are taken from the same inputs in parallel |
| 4 | reset copy through `alloc_valid` into the classifier's take and back into the free list, 9.87 ns | each classifier's take contained `alloc_valid` | the take leaves it out, `alloc_take` ANDs it once after the port multiplexer; the free list takes only while `alloc_valid`, as before |

The slot register of the handoff path now follows the row while the slot
is free, so its 128 enables are the slot's own flag. The row's enables
still depend on the FIFO's valid flag and word, because a word that is
not popped must not be written into a full row. Writing every free row
position unconditionally would remove that too, but it stores words that
were not popped in the unused bytes of buffer rows, and its effect on the
four-state release check was not tried.

The register answer moves one cycle later for every ingress register.
The unit testbench measures the recall answers at 21 and 12 cycles for a
VLAN write that recalls or does not, and 15 and 6 for a port register
(20, 11, 14 and 5 before), within the 24 cycles of the interface manual.
A limit register is answered 6 to 73 cycles after `reg_req.valid`.

The whole design of f6978c5 was routed once at full size, seed 1
(`make pnr SEED=1`, static placer, with the floorplan). Every clock was
met, and core_clk reached 116.21 MHz, against 110.6 MHz for ce3bf46 on the
same seed. Its worst path is now the core reset's release copy through the
free list's `alloc_valid` into a classifier's failing-grant terms and the
buffer writer's `link_next`, 8.60 ns:

```
ce3bf46 seed 1: port[5] room -> b_advance -> stage A/B, 9.05 ns (1.65 logic, 7.39 routing)
f6978c5 seed 1: core_rst[8] -> u_free_list.alloc_valid -> port[7]/port[2] classifier -> link_next, 8.60 ns (1.65, 6.95)
```

A grant that finds `alloc_valid` low closes its chain in the same cycle,
so the classifier's link write needs the flag and that part of the path
stays. The reset in `alloc_valid` is on the free-list side. Seeds 2 to 4
were not routed, so the release paths of those seeds are cut by reading
and by the unit testbench only.

## Tests

| Suite | Result |
|---|---|
| `tests/unit/core_ingress/run.py` (29 cases, mixed on two seeds, 19 planted faults) on 3f0ebcf and on f6978c5 | 48 passed, 0 failed, each |
| `make lint` on f6978c5 | no warning |
| `python3 -m pytest -q -n 2 tests/model` | 265 passed |
| `TB_JOBS=3 python3 -m pytest -q tests/tb` on f6978c5 | 65 passed |
| `TB_JOBS=1 python3 -m pytest -q tests/tb -k storm` on f6978c5 | 20 passed |

With `-n 3`, the short top-level suite gave 51 to 56 errors: every xdist
worker runs every case into the same folders under `build/tb`, so the
workers overwrite each other's logs and Verilator builds. The suite ran
without `-n`, as `make pytest-tb` runs it.

Two planted faults of the ingress unit testbench, `no_decision_room` and
`room_misses_count`, name the lines of the room check that 9c0d374
replaced, so their text in `tests/unit/core_ingress/run.py` now names the
new lines. They plant the same faults (no room check, and a room that
misses the count on its way) and are caught by `decision_burst` as
before. No case was changed.

## Not met, not run

- The whole design grows by 296 logic cells against the like-for-like
  base, over the tenth of 270 and the aim of 240. The limiter (about 120
  cells with its four carry chains) and the fourth drop count of the
  classifiers (about 56) are the floor of this design, and the rest
  appears only in the flattened whole design. The whole design moved by
  61 cells in a trial that `ingress` alone saw as 2, so its excess of 26
  can neither be confirmed nor ruled out as the limits' own cost, and it
  stands as a miss.
- The row enables of the handoff path still depend on the receive FIFO.
- Not run: full-size routes on seeds 2 to 4, the crossing and hold checks,
  the long top-level cases, the four-state and gate-level release checks,
  and `switch_core` alone on seeds other than 1.
- The trials of switched-off parts interact, so their steps are
  indications. The answer OR that saved 41 cells on the branch added 81
  to the second base, where it has two sources instead of three, so the
  effect of one change on a figure is known only to some tens of cells.
- A limit register answered at 73 cycles is beyond the 32 cycles that
  every register slave should keep. This was 72 before the change.
