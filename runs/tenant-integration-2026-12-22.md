# Integration of the tenant counters

`tenant_stats` sits in `switch_core` beside ingress and egress, and
`core_regs` sends 0x2100 to 0x213f to it. Every source that reports to it
now carries the tenant of its own frame or copy:

| Source | Report | Hold |
|---|---|---|
| ingress completion | `RX_DROP_BUFFER`, `RX_DROP_TABLE`, bytes from the status word | `completion_open`, registered from the eligibility and the unit's `rx_ready[0]` |
| ingress stage b | `RX_FORWARDED` with the popcount of the mask, `RX_DROP_TABLE`, `RX_DROP_FILTER`, `RX_DROP_FLOOD`, bytes = descriptor length + 4 | `b_room`, which now includes `rx_ready[1]` |
| egress queue, stage e3 | queue-limit and closed refusals of the frame | `refused_room` beside `enq_ready` |
| egress reader, done | check drop or lost copy | `drop_room` beside the done scan |
| port units | sent, cut, recall discard, cleared, each with its tenant | not holdable, except the cleared reports (`tx_cleared_ready`) |

Each hold is a flop of the producer, set when the unit's ready was high in
the last cycle and no report was taken then. The unit's ready falls only
in the cycle after it takes a report (and in reset and its sweep), so the
report that follows a hold is always taken. Every producer asserts this in
simulation. An ingress assertion checks that the status length of every
classified frame equals its descriptor length plus 4, which lets stage b
take its bytes from the descriptor.

The reader takes a copy's outcome from the discard bit written with its
last word. A recall in the cycle of the last word no longer counts the
copy in counter 14, because the port unit's recall mark includes it and
reports it (discarded or cut). The new unit case `recall_last_word` shows
the difference: with the old rule counter 14 reads 12 after 12 such
recalls, with the new one 0.

The port unit keeps the tenants of the frames it writes in a ring of 64
entries in LUT RAM, indexed by a write count that a FIFO reset does not
clear. Its write end stays not ready from the reopening of the FIFO until
every cleared frame has been reported, so the count stands still while the
cleared frames are read back, oldest first. A port therefore resumes
transmission after a tx_clk reset only once its cleared reports are taken
(at most 36 reports, one a cycle when the unit is idle).

## Checks

All on de3ce86 unless stated.

| Check | Result |
|---|---|
| `make lint` | no warning |
| `python3 -m pytest -q -n 2 tests/unit` | 8 passed in 1,238 s: all seven runners with every case and every planted fault |
| in it, `tests/unit/port/run.py` | lint, 13 cases, 19 planted faults (5 new), all passed or caught |
| in it, `tests/unit/core_ingress/run.py` | 30 cases (`tenant_hold` new) and a second seed of `mixed`, 22 planted faults (4 new) |
| in it, `tests/unit/core_egress/run.py` | 18 cases (`recall_last_word` new), 19 planted faults (4 new) |
| `TB_JOBS=3 python3 -m pytest -q tests/tb` | 65 passed in 169 s |
| `make synth pack` | passed, 31,459 LUT4, 3,164 CCU2C, 34,593 FF, 187 DP16KD, 299 DPR16X4 |

The unit testbenches model the unit's ready as the unit behaves: it falls
in the cycle after a report is taken and rises after a random wait. Every
report is checked against the port counters (receive counters 7, 8, 9 and
17, transmit counters 13 to 16) and, for forwarded frames, against the
enqueue that follows. `decision_burst` keeps a unit that is always ready,
because the unit's ready would otherwise space the decisions itself and
hide the planted fault `stage_b_refilled_at_once`.

The top-level suite was run with `TB_JOBS` cases side by side and without
`-n`, because with `-n 4` every xdist worker builds the same Verilator
model into the same folder and the builds fail.

The top-level cases do not read the tenant counters yet. As a probe, a
copy of the branch with a `final` block that prints the unit's shadow
counters (not part of the repository) ran all 17 short cases. Both
identities held exactly for every tenant in every case, and the cases
reached `FORWARDED`, `DROP_FLOOD`, `DROP_FILTER`, `TX_DROP_CHECK` and
`TX_DROP_LOST`. `DROP_BUFFER`, `DROP_TABLE` and `TX_DROP_QUEUE` read zero
at the end of every short case, counted since its last core reset, so
those three were not reached at the top level.

## Timing out of context

`make ooc UNIT=<unit> FREQ=133 SEED=<n>`, before on an export of main
(23e68b1) and after on de3ce86 (egress on 5010dee, whose egress is the
same), each pair of seeds side by side.

| Unit | main seed 1 | main seed 2 | branch seed 1 | branch seed 2 |
|---|---|---|---|---|
| `switch_core` | 127.68 MHz | 129.18 MHz | 122.67 MHz | 121.64 MHz |
| `ingress` | 149.05 MHz | 143.43 MHz | 143.66 MHz | 145.88 MHz |
| `egress` | 139.98 MHz | not run | 149.03 MHz | not run |

`switch_core` misses 133 MHz on both seeds, and main misses it too. The
worst paths of the branch:

```
switch_core seed 1: receive.tenant_map.entry.0.1 DOA1 -> receive.lookup_data,        8.15 ns, 4.28 logic, 3.87 routing
switch_core seed 2: tenants.u_tx_row.mem.0.3 DOB2 -> tenants.u_tx_row.a_row,          8.22 ns, 4.26 logic, 3.96 routing
ingress seed 1:     port[0].classifier receive pop -> port[0].classifier.row enable,  6.96 ns, 1.29 logic, 5.67 routing
ingress seed 2:     port[2].classifier.handoff_last -> link_cell,                     6.86 ns, 1.84 logic, 5.02 routing
egress seed 1:      u_reader.dequeue_request_q -> u_reader.dequeue_above,             6.71 ns, 2.48 logic, 4.23 routing
main seed 1:        port[0].classifier.handoff_last -> port[0].classifier.row enable, 7.84 ns, 1.48 logic, 6.36 routing
main seed 2:        port[3].classifier receive pop -> port[3].classifier.row enable,  7.75 ns, 1.48 logic, 6.27 routing
```

Both worst paths of the branch are a block RAM read without its output
register (4.3 ns clock to output) routed about 4 ns to the register
that takes it. The unit adds 31 block RAMs to the 65 of `switch_core`,
and a row's 12 or 19 block RAMs are placed in several block RAM rows, so
some outputs travel far to the row register. Main has the same kind of
path from the VLAN table into the egress reader. Routing the first
integration (cc1ff30) with `--write` and `--sdf` and listing every
endpoint over 7.52 ns from the SDF (a script that is not part of the
repository) gave 17 endpoints on seed 1: 8 in the unit's report arbiter
(8.11 ns, seven gates spread over two tiles), 2 in the transmit row's
block RAM read, 6 in the ingress completion loop through the new ready
term and 1 in the reader. On seed 2 it gave 126: 45 in the transmit row's
read, 40 in the read of the port statistics RAM (`u_stats.u_rx`), the
rest in the register path and the classifiers. The completion loop was
then cut (`completion_open`, from 134.64 to 143.66 MHz for `ingress` alone
on seed 1), and the reader and queue holds moved to local flops. The
endpoint listing was not repeated on de3ce86.

The block RAM read can be cut by the output register of the DP16KD
(`REGMODE_B = "OUTREG"`), at one more cycle in the row pipeline, so the
forwarding would have to cover four sums in place of three. That changes
the unit's hazard rule and was not done here.

Sizes from the same runs:

| Unit | main logic cells | branch logic cells | main FF | branch FF | block RAMs |
|---|---|---|---|---|---|
| `switch_core` | 15,822 | 18,974 | 13,573 | 17,379 | 65 to 96 |
| `ingress` | 5,577 | 5,685 | 5,833 | 5,850 | 6 |
| `egress` | 10,271 | 10,362 | 7,661 | 7,781 | 59 |

A port unit alone (Yosys, `synth_ecp5 -nowidelut`) grows from 897 to 1,040
FF, from 1,039 to 1,112 LUT4 and from 4 to 24 DPR16X4: the frame FIFO
widened by 10 bits and the ring of written tenants, 12 DPR16X4 each. The
transmit MAC alone still meets 167 MHz (246.7 MHz on seed 1, 237.8 MHz
before), and the widened frame FIFO alone reaches 226.1 and 182.9 MHz for
its write and read clocks against 133 and 167 (`tests/unit/port/ooc.sh`).
The same script reports the transmit FIFO's read clock at 156.7 MHz
against 167, a miss of the unchanged `async_fifo` build that it shares
with the receive FIFO.

## Not run

The crossing check needs a full route, which was not run. A Yosys
synthesis of `port_unit` keeps `crossing_held` on the widened `done_held`
(23 bits) and on the new `discard_held` (10 bits), the two held words read
three core_clk cycles after their toggles. The seeds 3 and 4, the long
top-level cases and the faults of `tests/faults` were not run. Egress was
timed on seed 1 only.
