# Tenant counter unit out of context

`tenant_stats` keeps the receive row (330 bits) and the transmit row (216
bits) of each of the 1,024 tenants in block RAM, with one read-modify-write
pipeline a row. It was synthesized and placed alone with

```
make ooc UNIT=tenant_stats FREQ=133 SEED=1
make ooc UNIT=tenant_stats FREQ=133 SEED=2
```

side by side, so Yosys (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 out of
context at 133 MHz on the LFE5U-85F, speed grade 8, CABGA381. LUT4, CCU2C,
FF, DPR16X4 and DP16KD are Yosys's `stat` counts. Logic cells are
nextpnr's TRELLIS_COMB, which takes a CCU2C as two and adds the carry feed
cells. The first and second rows were built from clean exports of their
commits. The last row is the working tree of d6f203a before it was committed,
with the same source.

| Commit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | Logic cells | Fmax seeds 1 / 2 (MHz) | Other seeds (MHz) |
|---|---|---|---|---|---|---|---|---|
| ff3febb | 2,882 | 284 | 3,562 | 0 | 31 | 3,512 | **129.84** / **128.07** | |
| 379944c | 2,824 | 281 | 3,573 | 0 | 31 | 3,444 | 165.23 / 164.02 | 157.33 (3), 154.61 (4) |
| d6f203a | 2,296 | 284 | 3,557 | 0 | 31 | 2,926 | 151.93 / 156.27 | 153.42 (3) |

379944c differs from 4b95d16 in comments only, and the working tree of
4b95d16 gave the same figures on seeds 1 and 2. The unit uses 31 block
RAMs, 19 for the receive row (342 bits, 12 spare) and 12 for the
transmit row, as planned.

## Cause and fix

The first commit missed 133 MHz on both seeds in the transmit choice. The
round robin over the ports' report registers, the priority of reports over
cleared frames and of those over the enqueue and reader sources, and the
multiplexer of the chosen tenant and increments all ran in the grant
cycle, seven LUTs deep:

```
ff3febb seed 1: discard_wait -> tx_grant_tenant, 1.84 ns logic, 5.87 ns routing (7.70 ns)
ff3febb seed 2: report_last -> tx_grant_tenant, 1.84 ns logic, 5.97 ns routing (7.81 ns)
```

The choice is now registered a cycle ahead of the grant (4b95d16). A
register stays full until it is granted, so its data are still there when
the registered choice selects them, and each choice leaves out the source
being granted in its own cycle. The round robin reuses `ingress_arbiter`.
After this change the worst path on every seed is the block RAM read into
its output register, which has no logic:

```
379944c seed 1: u_tx_row.mem.0.3.DOB9 -> a_row, 4.26 ns logic, 1.79 ns routing (6.05 ns)
```

Stage A then chose among the newest sum, the older forwarded sum and the
registered read, five inputs and two LUTs a bit over 546 bits. In d6f203a
the registered read and the older forwarded sum are each cleared by the
synchronous reset of their own flops when the other one is used, so A takes
the newest sum or their OR, one LUT a bit. The tenant compares moved from D
to R, so the resets come straight from flops. A first try with the compares
still in D put the compare and the reset fan-out on the worst path of
seed 2 (6.52 ns). This saved 518 logic cells and cost 4 to 13 MHz, because
the read registers now sit with the reset fan-out and farther from the
block RAM rows:

```
d6f203a seed 1: u_tx_row.mem.0.1.DOB5 -> a_row, 4.26 ns logic, 2.32 ns routing (6.58 ns)
d6f203a seed 2: u_rx_row.mem.0.2.DOB8 -> a_row, 4.26 ns logic, 2.14 ns routing (6.40 ns)
```

The unit meets 133 MHz by 14 % on seed 1 and 17 % on seed 2, and the
core_clk of 100 MHz by 52 % and 56 %. The remaining limit is the 4.26 ns
clock-to-output of the DP16KD without its output register. Using that
register would add a pipeline stage and a fourth forwarded sum, which the
design does not have. This was not tried.

The estimate for the unit was about 2,300 logic cells and 3,200 FF. The
unit has 2,926 and 3,557. Besides the adders and the four registers for each
row bit, it holds the 546 snapshot flops with their 26-word read
multiplexer, the hazard flops and the 8 report, 8 discard and 8 cleared
registers of the ports.

## Checks

`verilator --lint-only -Wall` on `switch_pkg.sv`, `ingress_arbiter.sv`,
`tenant_row.sv` and `tenant_stats.sv` reports nothing but the unused
parameters of the package, which the lint target of the Makefile also
waives. `make lint` passes. The unit is not yet instantiated in `switch_top`.

A smoke testbench kept outside the repository drove every source with
random traffic on one or four tenants, took snapshots and read-and-clear
commands during traffic, and compared the final counts of each tenant with
its own count of the accepted events. It also checked the first command after
reset, which is answered at once and stays busy through the sweep, a
command refused while busy, the zero rows after the sweep, the error
answers, and wrapping with counters of 5, 12 and 6 bits. Every run passed with
the shadow comparison enabled. With any one of the three forwarded sums
removed from d6f203a, the shadow check failed at the first snapshot. With
the byte increment off by one (on ff3febb), the final comparison failed. The
overwrite assertion fired on a bench error that gave a port two discards
in consecutive cycles. The assertion on a sent and a cut report in one
cycle was never made to fire.

## Not checked and weaknesses

Only the unit was placed, not the switch with it. The committed unit tests
were not written here.

The report registers of the ports are served by a round robin of one grant a
cycle, two cycles after the report arrives. When every port is recalled at
once (eight discards, then eight cuts three cycles later), the smoke run
measured 13 cycles from a cut report to its grant. That is within the 13.6
core_clk cycles between two sent or cut reports of a port, but with less
than a cycle to spare. A port's second register waits for a second pass of
the round robin, so it is not served within 8 cycles. The overwrite
assertion is the check for this case.

## Changes after this record

The margin above was closed in the unit itself. A port's discards now wait
in a queue of two (f2aa93b), because sixteen reports of an eight-port
recall can take 16 cycles against the 12 cycles between a port's
discards. The unit testbench from the plan then found a receive event of
the command's own cycle counted in the snapshot (case `meet`), fixed in
8ebf644.

On the full device the first integration (1926c58) missed core_clk on
seeds 1 and 4 (98.15 and 84.82 MHz). Seed 4's worst path was this unit's
round robin over the eight ports' report registers, from a take through
eight gates and 11.8 ns spread over the width of the core back into the
arbiter's pointer. 9f26cc7 offers the ports two at a time (p and p + 4) in
a scan that moves with every choice and stands still while a command holds
the choice. A pair comes every 4 choices and the port that lost the last
tie wins the next. A scan of one port a cycle was tried first and failed
the unit cases `clear` and `wrap`: a visit lost to a command let a third
discard arrive, and a port holding a report of each kind waited 16 cycles
against the 14 between its sent reports. The scan of pairs passes every
case.

A fabric register behind each row's block RAM, with a fourth forwarded sum,
was tried on a branch (5c3a47b) against the block RAM read that limited
`switch_core` alone on seed 2. It raised the unit alone from 152.02 to
166.81 MHz on seed 1 but lowered `switch_core` alone from 122.67 to 114.72
MHz on seed 1 and from 121.64 to 118.44 on seed 2, with 1,165 more flops,
because the worst paths there lie outside the unit (the VLAN table's read
into the egress reader and the register request into the port policy). It
was not kept.

The unit of the release, `make ooc UNIT=tenant_stats FREQ=133` on a clean
export of 9f26cc7:

| Seed | Fmax (MHz) | LUT4 | CCU2C | FF | DP16KD | Logic cells |
|---|---|---|---|---|---|---|
| 1 | 158.48 | 2,313 | 284 | 3,621 | 31 | 2,943 |
| 2 | 160.72 | 2,313 | 284 | 3,621 | 31 | 2,943 |

```
seed 1: u_tx_row.mem DOB16 -> u_tx_row.a_row, 4.26 ns logic (the block RAM's clock to output), 2.05 ns routing
```
