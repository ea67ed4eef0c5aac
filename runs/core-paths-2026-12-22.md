# core_clk paths outside the classifiers

Release 1.1 (ce3bf46) meets core_clk on its four seeds, seed 4 with 1.3%
to spare. Its worst core_clk paths start from flops and spend most of their
time in routing. Three of the four start outside the classifiers, at the
core reset copy of egress, at a receive FIFO's far reset and at the
register bridge. This change
takes reset, the far reset and the address decode out of those paths and
cuts two cones of egress that `switch_core` alone showed. The classifier
side of the same paths (`ingress`, `ingress_port`, `ingress_storm`) was
not changed here, so the figures below show this side alone.

## Paths and causes

```
seed 4: resets.core_sync.tree.copy[8].release_copy -> u_free_list.alloc_valid,  9.87 ns, 1.65 logic, 8.21 routing
seed 3: port[1].unit.rx_fifo.rd_far_reset -> port[1].unit.rx_fifo.out_next CE,  9.33 ns, 1.48 logic, 7.86 routing
seed 2: bridge.core_link.issue_addr -> port[6].unit.tx_recall_busy,            9.14 ns, 2.02 logic, 7.12 routing
```

On seed 4 the core reset copy of egress was routed 3.0 ns to the gate that
held `alloc_valid` low in reset (`alloc_valid_raw && !rst` in `egress`).
From there the path ran through the classifier's take and back into the
free list, where the take went through the count arithmetic
(`prefetch_count - take + in_flight`) before it reached `alloc_valid`, the
count and the prefetch write index.

On seed 3 the receive FIFO's `rd_valid` was `rd_open && out_count != 0`,
so the second stage of the far reset synchronizer fed a gate whose output
crossed to the classifier, whose pop came back to the enable of the
FIFO's output stage.

On seed 2 the request of the register bridge left `issue_addr` in the
bridge and fanned out to the decode of both core units, and `core_regs`
added its unit decode to the valid flag on the way.

`switch_core` alone had shown two more cones in egress at 720e078 (flood
limit size record): the
admission compare of `egress_queue`, where `e1_low` and `e1_cells` fanned
out into the room and entry compares of both queues of all eight ports
before `e2_admit`, and the register answer of egress, whose multiplexer
took `free_count`, the eight ports' queue cell counts and `port_closed`
across the unit.

## Fixes

The free list clears `alloc_valid` asynchronously on the core reset, so
no take completes in any cycle of reset, also the first, and `egress`
passes it on without a gate. The next count, the next `alloc_valid` and
the next content of each prefetch register are formed for both outcomes
of a take from registers and kept as nets of their own, so the take only
selects, and the cell read from the ring (a block RAM without an output
register) enters only the last gate of its prefetch register. The
prefetch depth, the read rule and the refill time are unchanged (the free
list testbench still measures seven cycles).

`async_fifo` registers `rd_valid` from the next cycle's occupancy of the
output stage and the first far reset stage, which the second stage
samples on the same edge, so `rd_valid` falls together with `rd_open`. An
assertion checks in every cycle that it equals `rd_open && out_count !=
0`. The first stage now also drives one gate, which takes a little of its
settling time.

`core_regs` registers the request once for each unit, and each copy is
loaded only by an access to its unit, so synthesis keeps two copies and
each decode starts from flops of its own. Every core register access
takes one core_clk cycle more. The core path of the register handshake
grows from 520 to 530 ns against the 760 ns of an SPI read.

Egress copies `free_count`, the queue cell counts of the addressed port
and the link state into registers beside its register slave in every
cycle and answers from those a cycle later (two cycles after its own
`reg_req.valid` for the registers outside the statistics). The values
answered are those of the cycle in which the request was taken, as
before, except the ECC counts, which are read a cycle later.

Admission now takes four cycles. Both queues of every port are judged in
the cycle after the take and the results registered, the queue is picked
and the admission registered in the third, and the write follows in the
fourth. `enq_ready` stays low one cycle longer, so at most one enqueue is
accepted every four cycles (25 M a second against 11.9 M frames a second
at most). Because ingress refills stage B only when `enq_valid` has
cleared, a run of forwarded decisions now goes at one every four cycles
where it went at one every three. The room and entry count are still judged
two cycles after the previous write at the earliest, and the closed state
is sampled in the judging cycle as before, but a frame is written two
cycles after that sample where it was one.

## switch_core alone

`make ooc UNIT=switch_core FREQ=133` on seeds 1 and 2, before on an
export of e10673b (the RTL of ce3bf46) and after on an export of the
change. Each run was repeated with the same JSON and seed with `--write`
and `--sdf` added, which gave the same maximum frequency, and every
endpoint was listed from the SDF with a script that is not part of the
repository.

| Run | Seed 1 | Seed 2 | Endpoints over 7.52 ns, seeds 1 / 2 |
|---|---|---|---|
| before (e10673b) | 116.44 MHz | 127.89 MHz | 35 / 6 |
| after | 134.66 MHz | 135.94 MHz | 0 / 0 |

Both seeds now meet 133 MHz. The worst path into each of the changed
endpoints:

| Endpoint | Before, seeds 1 / 2 (ns) | After, seeds 1 / 2 (ns) |
|---|---|---|
| `alloc_valid` | 7.08 / 7.02, from itself, 7 gates | 5.45 / 5.74, from a classifier |
| prefetch registers | 7.29 / 7.04, from `alloc_valid`, 7 gates | 6.86 / 7.34, from the ring, 1 gate |
| `e2_admit` (now `e3_admit`) | 7.28 / 7.26, 11 and 12 gates | 3.05 / 3.20, 2 gates |
| judged queues (`e2_short`) | not present | 5.97 / 6.24, 5 gates |
| egress `reg_rsp` | 6.02 / 6.13, from the queue cell counts | 6.62 / 6.67, from the held request, 7 gates |
| egress copies of the answer sources | not present | 4.87 / 5.13 |

The worst paths of the two runs:

```
before seed 1: receive.tenant_map.entry.0.2 DOB4 -> transmit.u_reader.d6_vlan,  8.59 ns, 4.62 logic, 3.96 routing
before seed 2: receive.tenant_map.entry.0.0 DOB8 -> transmit.u_reader.d6_vlan,  7.82 ns, 4.62 logic, 3.20 routing
after seed 1:  transmit.u_reader.link_wanted -> transmit.u_reader.link_rd_cell,  7.43 ns, 1.84 logic, 5.59 routing
after seed 2:  transmit.u_reader.dequeue_request_q -> dequeue_request_q,         7.36 ns, 1.84 logic, 5.52 routing
```

The VLAN table's port B into the egress reader (`d6_vlan`), worst before
on both seeds, was not changed. It dropped to 7.02 and 7.23 ns because
the table's block RAMs were placed nearer the reader, so a later
placement can bring it back. `make ooc` counted 12,186 LUT4 and 13,553
flip-flops for the unit (12,275 and 13,342 before).

## Whole design

`make synth` passed with 28,279 LUT4, 2,811 CCU2C, 29,623 flip-flops and
156 DP16KD (release 28,248, 2,807, 29,386 and 156). The three release
seeds whose worst core_clk path lay on this side were routed again with
`make pnr` on an export of the change, side by side, and `make crossings
hold` passed on each (1,155 crossing endpoints, none failing, 68,769 hold
endpoints, no violation).

| Clock (MHz) | Target | ce3bf46 seeds 2 / 3 / 4 | change seeds 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 100 | 109.4 / 107.1 / 101.3 | 116.3 / 108.9 / 112.8 |
| tx_clk | 125 | 153.7 / 145.1 / 145.7 | 145.4 / 150.9 / 129.7 |
| rgmii_rxc[0..7], lowest | 125 | 131.3 / 150.8 / 127.0 | 135.2 / 125.2 / 130.0 |
| table_clk | 80 | 105.7 / 107.5 / 105.9 | 97.4 / 105.3 / 107.4 |
| mgmt_clk | 50 | 165.9 / 155.1 / 163.8 | 150.7 / 174.5 / 161.0 |

Every clock is met on the three seeds. The worst core_clk paths now:

```
seed 2: port[0].unit.rx_fifo rd_valid -> classifier pop -> rd_valid,             8.60 ns, 2.02 logic, 6.58 routing
seed 3: port[6].unit.rx_fifo rd_valid -> classifier pop -> out_head,             9.19 ns, 1.48 logic, 7.71 routing
seed 4: core.regs.ingress_held -> ingress register decode -> ingress answer,     8.86 ns, 1.84 logic, 7.03 routing
```

Neither the reset tree nor `issue_addr` appears any more. The receive
FIFO path remains worst on two seeds. The valid flag now leaves a flop,
but the output stage sits at the port unit and the classifier near the
middle of the device, so the pop still crosses the distance twice (2.37
and 2.53 ns of routing on seed 3). Shortening it needs a registered pop at
the core end of the FIFO, which changes the classifier's side. On seed 4
the path runs from the new request copy of ingress through the ingress
register decode, which the classifier side registers separately. Port 0's
receive clock on seed 3 (125.2 MHz, from `rx_dv` into the receive MAC's
cut logic) and tx_clk on seed 4 (129.7 MHz, from a transmit FIFO block RAM
routed 3.15 ns to its output stage) lost margin. The first lies in the
receive MAC, which did not change, and the second passes one gate of the
FIFO's output multiplexer, which did not change either, so both losses
come from the new placement.

## Tests

`make lint` passed. The unit runners of the changed files passed with
their planted faults: `core_free_list` (9 of 9), `core_egress` (32 of
32), `common` (54 of 54), `mgmt` (51 of 51) and `port` (28 of 28). The
short top-level suite passed (65 of 65), run as
`TB_JOBS=1 python3 -m pytest -q tests/tb` without `-n`, because the core
out-of-context record found that xdist workers build the same case
folders. The free
list fault `arrival_ignores_take` was moved to the rewritten load select,
and fault table row F019 to the rewritten valid flag of `core_regs`.
`tests/faults` finds the line of every row (24 rows), and
`scripts/run_faults.py F019` caught the fault in `tb_drift`.

The tests ran on the final tree and not on each commit in between. A
comment in `free_list` was reworded after the runs.

## Not run

Seed 1 of the whole design, the golden image, the long top-level cases,
the other rows of the fault table, the line coverage, the four-state run,
the gate-level test, the model check and seeds 3 and 4 of `switch_core`
alone were not run. The ingress unit testbench was not run, because it
does not compile any of the changed files. The reduced settling time of
the first far reset stage was not quantified.
