# Routes of release 1.2, 9f26cc7

The four seeds were routed by `make full` on a fresh clone of 9f26cc7
(`full-2026-12-22-9f26cc7.md`), with the LPF, floorplan script and PLL
settings of release 1.1. `make full` checks crossings and hold on the
release seed; the other seeds were checked with `make crossings hold
SEED=<n>` on the same routed results.

| Seed | core_clk (MHz) | tx_clk | table_clk | mgmt_clk | lowest receive clock | All met | Crossings | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 (release) | 111.00 | 138.47 | 104.14 | 176.71 | 147.28 | yes | 1,395 endpoints, 0 failing | 82,446 paths, 0 violations |
| 2 | 117.94 | 135.74 | 109.88 | 167.08 | 140.43 | yes | 1,395 endpoints, 0 failing | 82,446 paths, 0 violations |
| 3 | 114.39 | 155.52 | 110.39 | 161.08 | 141.32 | yes | 1,395 endpoints, 0 failing | 82,446 paths, 0 violations |
| 4 | 113.88 | 134.39 | 106.64 | 160.23 | 146.61 | yes | 1,395 endpoints, 0 failing | 82,446 paths, 0 violations |

Every clock is met on all four seeds, with crossings and hold passing on
each. The golden image, routed on seed 1, meets every clock as well
(core_clk 112.32 MHz, tx_clk 136.41). core_clk has 11.0% to spare on the
release seed and at least 11.0% on every seed, against 1.3% on seed 4 of
release 1.1.

The tenant counters add 240 crossing endpoints (the tenant in the frame
FIFO and in the two held report words of each port) to the 1,155 of
release 1.1. The design packs into 41,729 logic cells, 34,529 flip-flops
and 187 block RAMs, against 36,822, 29,643 and 156 after the core_clk
path work, and routing takes about 40 minutes a seed with four seeds and
the golden image side by side, against about 25.

The worst core_clk paths:

```
seed 1: port[4].unit.frame_fifo.wr_far_reset -> core.transmit.u_reader.written_stale (enable), 1.29 ns logic, 7.71 ns routing
seed 2: port[1].unit.rx_fifo.rd_far_reset -> core.receive.port[2].classifier.slot_valid,      1.84 ns logic, 6.64 ns routing
seed 3: core.transmit.u_free_list.valid_keep -> core.receive.link_cell,                       1.65 ns logic, 7.09 ns routing
seed 4: table_ready_to_core.stage -> core.receive.port[7].classifier.done_grant,              1.84 ns logic, 6.95 ns routing
```

## The first integration, 1926c58

The first integration of the unit was routed on four seeds from a clean
export before the release. Seed 1 missed core_clk at 98.15 MHz and seed 4
at 84.82 MHz; seed 2 met it at 100.85 MHz. Seed 3 still had about 18,000
overused wires after 41 minutes of routing and was stopped.

```
seed 1: core reset copy -> port[0] cleared count -> written_tenants index, 2.79 ns logic, 7.40 ns routing (10.19 ns)
seed 4: tenants.take_discard -> report arbiter (eight gates) -> report_arbiter.last, 2.19 ns logic, 9.60 ns routing (11.79 ns)
```

Three causes were fixed in 9f26cc7. The port unit's index of the next
cleared frame to read back was the third adder in series after the cleared
count and came from this cycle's count; it is now taken from flops. The
tenant unit's cleared ready carried a reset gate that put the reset tree
into every port's cleared count; the port units are in reset with the
unit, so the gate was removed. The unit's round robin over eight spread
report registers became a scan of port pairs (`tenant-unit-2026-12-22.md`).

The placement of seed 1 is in `img/pnr-9f26cc7-seed1.png`.
