# Routes after the core_clk path work (23e68b1)

23e68b1 merges the two branches that cut the worst core_clk paths of the
release 1.1 routes at their cause: the ingress side (stage B's room a
cycle ahead, the register decode in flops, the take without the free
list's flag, the receive pop in one gate) and the free-list, FIFO,
register-path and egress-admission side. The pins, the LPF, the floorplan
script and the PLL settings are those of release 1.1.

Each seed was routed from a clean export of the commit with

```
make seeds SEEDS="1 2 3 4"
make crossings hold picture SEED=<n>
```

| Seed | core_clk (MHz) | tx_clk | table_clk | mgmt_clk | lowest receive clock | All met | Crossings | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 | 114.50 | 153.44 | 113.51 | 162.92 | 122.80 (port 1) | no | 1,155 endpoints, 0 failing | 68,809 paths, 0 violations |
| 2 | 111.30 | 160.49 | 119.53 | 172.38 | 138.81 | yes | 1,155, 0 failing | 68,809, 0 |
| 3 | 110.85 | 142.76 | 118.88 | 154.51 | 137.67 | yes | 1,155, 0 failing | 68,809, 0 |
| 4 | 121.62 | 140.10 | 111.87 | 162.42 | 144.82 | yes | 1,155, 0 failing | 68,809, 0 |

core_clk against release 1.1 (ce3bf46):

| Seed | ce3bf46 | 23e68b1 |
|---|---|---|
| 1 | 110.6 | 114.50 |
| 2 | 109.4 | 111.30 |
| 3 | 107.1 | 110.85 |
| 4 | 101.3 | 121.62 |

The four paths that limited core_clk on the release routes (the reset
copy into `alloc_valid`, `decision_room` into stage A, `issue_addr` into
the classifiers and a receive FIFO's far reset into its `out_next`
enable) are gone from every seed. The worst core_clk paths now end in the
completion arbiter of the classifiers, with about 7 ns of routing across
the eight ports:

```
seed 1: port[6].classifier.done_grant -> port[4].classifier.done_grant, 1.84 ns logic, 6.90 ns routing
seed 2: port[7].classifier.done_grant -> port[5].classifier.done_grant, 1.84 ns logic, 7.15 ns routing
seed 3: table_ready_to_core.stage -> port[3].classifier.done_grant,    1.84 ns logic, 7.19 ns routing
seed 4: core.regs.ingress_held -> receive.policy_recall (reset input),  2.12 ns logic, 6.10 ns routing
```

Seed 1, the committed seed, misses port 1's receive clock at 122.80 MHz
on a path of the receive MAC that neither branch changed: the length
compare of the oversize cap, a carry chain, through the data event into
the receive FIFO's write enable (8.14 ns, 5.76 ns of it routing). The
placement moved with the new core logic. 248f928 keeps that compare as a
flop beside the length (with an assertion that the two agree), which
takes the carry chain off the enable. Its routes are below.

## `switch_core` alone

`make ooc UNIT=switch_core FREQ=133` on a clean export of 23e68b1:

| Seed | Before the work (e10673b) | 23e68b1 | Worst path |
|---|---|---|---|
| 1 | 116.44 | 127.68 | classifier receive state -> enable of its 128-bit row, 1.48 ns logic, 6.36 ns routing |
| 2 | 127.89 | 129.18 | the same path on port 3, 1.48 ns logic, 6.27 ns routing |

The aim of 133 MHz is not reached; the floor of 124.6 MHz (before the
flood limits) is. Each branch alone reached further on its own side
(`runs/core-paths-2026-12-22.md`: 134.66 and 135.94 MHz without the
ingress changes), and the merged unit is limited by the row enables of
the receive-word handoff, which still depend on the receive FIFO's valid
flag and word (`runs/storm-growth-2026-12-22.md`). Seeds 3 and 4 of
`switch_core` alone were not run.

The placement of seed 2 is in `img/pnr-23e68b1-seed2.png`.

## Routes of 248f928

The same commands on a clean export of 248f928, which adds only the
receive MAC's cap flop and a review row:

| Seed | core_clk (MHz) | tx_clk | table_clk | mgmt_clk | lowest receive clock | All met | Crossings | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 | 110.61 | 158.08 | 103.67 | 172.35 | 131.35 | yes | 1,155 endpoints, 0 failing | 68,825 paths, 0 violations |
| 2 | 109.27 | 152.25 | 109.84 | 166.86 | 136.48 | yes | 1,155, 0 failing | 68,825, 0 |
| 3 | 114.80 | 154.37 | 108.92 | 168.75 | 148.63 | yes | 1,155, 0 failing | 68,825, 0 |
| 4 | 117.97 | 155.16 | 108.53 | 156.20 | 142.47 | yes | 1,155, 0 failing | 68,825, 0 |

Every clock is met on all four seeds, with crossings and hold passing on
each. Port 1's receive clock on seed 1 went from 122.80 to 159.69 MHz. The
lowest core_clk margin is 9.3% (seed 2), against 1.3% on seed 4 of release
1.1.
