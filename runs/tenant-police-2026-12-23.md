# Policer counters in the tenant receive row

Tenant counters 13 `DROP_POLICE` (40 bits) and 14 `DROP_POLICE_BYTES`
(47 bits) were added to the receive row of `tenant_stats` in a6823e5. A
receive event of class `RX_DROP_POLICE` adds one to counter 13 and its
`bytes` to counter 14, beside the `RX_FRAMES` and `RX_BYTES` increments
that every receive event makes. The two counters take the last 87 bits of
the row, which grows from 330 to 417 bits and from 19 to 24 block RAMs
(432 bits stored). They pass through the same pipeline as the other
receive counters, so forwarding, snapshot, clear and the sweep after a
core reset cover them without new logic in `tenant_row`, which is
unchanged.

The counters are numbered after the transmit row, so the unit keeps a
table from row slot to counter number. The data words 0x213a to 0x213d
now answer with counters 13 and 14, and 0x213e and 0x213f stay unmapped.
`TENANT_STATS_ERROR` and `IRQ_STATUS` bit 8 are unchanged. A receive event
waits in its holding register until it is granted, so it is never lost and
gives the lost-report register nothing to record.

In simulation the shadow counters are indexed by counter number and cover
all fifteen counters. Every snapshot now also asserts the receive identity
with `DROP_POLICE` modulo 2^`FRAME_BITS`. With the `DROP_FILTER` increment
removed from a copy of the unit, case `clear` stopped at the first snapshot:

```
%Error: tenant_stats.sv:572: Assertion failed in tenant_stats_tb.dut: tenant_stats: RX_FRAMES 300 is not the sum of the receive outcomes
```

## Size and timing out of context

`make ooc UNIT=tenant_stats FREQ=133 SEED=n` for seeds 1 and 2 side by
side, each from a clean export of its commit. LUT4, CCU2C, FF and DP16KD
are the Yosys `stat` counts, and logic cells are nextpnr's `TRELLIS_COMB`.

| Commit | LUT4 | CCU2C | FF | DP16KD | Logic cells | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|---|---|
| 742fa52, before | 3,503 | 284 | 3,708 | 31 | 4,133 | 189.50 / 180.15 |
| a6823e5 | 3,955 | 328 | 4,191 | 36 | 4,681 | 182.92 / 188.96 |

The unit meets 133 MHz by 37 % on seed 1 and 42 % on seed 2. The figures of
04c972c in the record of the block RAM output registers of `switch_core`
(4,047 logic cells, 194.36 / 183.15 MHz) are from an older commit, and
742fa52 was placed again here as the base.

```
742fa52 seed 1: take_sent -> take_cleared LSR,                   1.58 ns logic, 3.69 ns routing (5.28 ns)
742fa52 seed 2: sent_wait -> reader_turn,                        1.48 ns logic, 4.08 ns routing (5.55 ns)
a6823e5 seed 1: rx_grant_tenant -> u_rx_row.q_match_older,       1.29 ns logic, 4.17 ns routing (5.47 ns)
a6823e5 seed 2: u_rx_row.snapshot -> reg_rsp,                    1.29 ns logic, 4.00 ns routing (5.29 ns)
```

The new counters add 548 logic cells and 483 flip-flops against the 350
and 435 of the estimate. The flip-flops are exactly the 87 snapshot bits,
four fabric registers for each of the 87 new row bits, and the 12 bits of
the two new increments (1 and 11) in the grant register and stages Q, D
and A. The 44 new CCU2C are the 40-bit and 47-bit adders, 88 logic cells.
The other cells were not attributed one by one. They grow with the row in
the choice of D between the read and two forwarded sums, the choice of Q
and the read multiplexer of 30 words in place of 26.
The worst path of seed 1 now runs from the grant tenant of the receive
row through its compare with stage A into `q_match_older`. The grant
tenant also drives the address of all 24 block RAMs of the row.

## switch_core out of context

`make ooc UNIT=switch_core FREQ=133 SEED=n`, the base and the new commit
side by side. `switch_core` misses 133 MHz before and after the change, as
the known issues of the README record.

| Commit | Logic cells | FF | DP16KD | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|
| 742fa52, before | 20,093 | 16,697 | 97 | 125.83 / 130.48 |
| a6823e5 | 20,618 | 17,180 | 102 | 124.70 / 124.55 |

```
742fa52 seed 1: receive.tenant_map.ram.slice[1].ram DOA0 -> receive.vlan_recall,          1.82 ns logic, 6.13 ns routing (7.95 ns)
742fa52 seed 2: receive.port[3].classifier handoff -> receive.port[3].classifier.row CE,  1.65 ns logic, 6.01 ns routing (7.66 ns)
a6823e5 seed 1: transmit.u_free_list.ring_mem.0.0 DOB6 -> transmit.u_free_list.prefetch,  4.44 ns logic, 3.58 ns routing (8.02 ns)
a6823e5 seed 2: transmit.u_stats.u_rx.mem.0.0 DOB1 -> transmit.u_stats.u_rx.read_reg,     4.26 ns logic, 3.77 ns routing (8.03 ns)
```

The change costs `switch_core` 1.13 MHz on seed 1 and 5.93 MHz on seed 2.
Neither new worst path is in the tenant rows. Both are block RAM reads
without an output register (the free list ring and the receive RAM of the
port statistics). How the five added block RAMs moved them was not
examined.

## Checks

| Check | Commit | Result |
|---|---|---|
| `make lint` | a6823e5 | no warning |
| `python3 tests/unit/core_tenant/run.py --no-faults --jobs 2` | a6823e5 | 15 passed |
| `python3 tests/unit/core_tenant/run.py --jobs 2` | a6823e5 | 34 passed in 5 min 40 s, 15 cases, 11 planted faults and 8 testbench faults |
| identity assertion with the `DROP_FILTER` increment removed | a6823e5 | fires in `clear` |

The `registers` case of the unit testbench took 0x213a to 0x213f as
unmapped. Its loop now starts at 0x213e, and nothing else in the testbench
changed. The committed testbench drives no event of class
`RX_DROP_POLICE` and reads counters 0 to 12 only, so the new counters are
not yet checked by a committed test. A copy of the testbench kept outside
the repository, with classes 0 to 5 drawn at stage B and all fifteen
counters in its model and identities, passed all fifteen cases, the
narrow widths of `wrap` included. The same copy failed case `clear` when
counter 14 took the bytes of every event.

Not run: the whole device with the new row, the top-level testbench and
the other unit runners. No path of the tenant rows is the worst path of
`switch_core` on the seeds above, and nextpnr reports only the worst path,
so the margin of the wider receive row inside `switch_core` is not known.
