# Full-size place and route of release 1.1, ce3bf46

`make full` synthesized ce3bf46 once on a fresh clone and routed it on
seeds 1 to 4 side by side, static placer, with the floorplan script and no
allow-fail option. Yosys counted 28,248 LUT4, 2,807 CCU2C, 29,386
flip-flops, 139 DPR16X4 and 156 DP16KD, and nextpnr packed 36,889 logic
cells. The seeds took 34 minutes.

| Clock (MHz) | Target | 65448eb seeds 1 / 2 / 3 / 4 | ce3bf46 seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 100 | 100.2 / 106.8 / **96.7** / 104.2 | 110.6 / 109.4 / 107.1 / 101.3 |
| tx_clk | 125 | 136.4 / 132.4 / 128.0 / 126.6 | 144.9 / 153.7 / 145.1 / 145.7 |
| rgmii_rxc[0..7], lowest | 125 | 152.4 / 148.1 / 144.8 / 136.7 | 139.3 / 131.3 / 150.8 / 127.0 |
| rgmii_rxc[0..7], highest | 125 | 175.4 / 169.7 / 170.1 / 165.8 | 193.9 / 169.2 / 176.1 / 170.8 |
| table_clk | 80 | 115.5 / 109.2 / 109.4 / 110.4 | 109.1 / 105.7 / 107.5 / 105.9 |
| mgmt_clk | 50 | 172.0 / 175.3 / 179.7 / 170.6 | 169.9 / 165.9 / 155.1 / 163.8 |

Every clock is met on all four seeds, the committed seed 1 among them.
`make crossings hold` passed on each of the four, the release seed inside
`make full` and seeds 2 to 4 afterwards in the same build folder:

```
crossing endpoints: 1155, failing: 0
check_crossings: PASS
endpoints checked: 68402, paths: 68402, violations: 0, unclocked registers: 0
check_hold: PASS
```

The golden image met every clock on seed 1 as well (core_clk 104.0,
tx_clk 134.5, lowest receive clock 129.7 MHz).

## What changed since release 1.0

core_clk gained 3 to 10 MHz on seeds 1 to 3, and seed 3 now meets it.
tx_clk gained 8 to 21 MHz, from the retimed transmit side of the port
units (start and discard terms and the on-wire flag registered a cycle
ahead, the CRC taken from the output register), after the route of
342cd37 had missed it on seed 3 at 121.7 (`pnr-2026-12-21-headroom.md`).
Seed 4 meets core_clk with 1.3% to spare and its port 0 receive clock with
1.6%; the receive MAC logic did not change, and the new netlist placed it
differently.

The worst core_clk paths now start from flops and lose most of their time
in routing:

```
seed 1: core.receive.port[5].classifier.decision_room -> core.receive stage a,   1.65 ns logic, 7.39 ns routing
seed 2: bridge.core_link.issue_addr -> port[6].unit.tx_recall_busy,             2.02 ns logic, 7.12 ns routing
seed 3: port[1].unit.rx_fifo.rd_far_reset -> port[1].unit.rx_fifo.out_next CE,   1.48 ns logic, 7.86 ns routing
seed 4: resets.core_sync.tree.copy[8].release_copy -> u_free_list.alloc_valid,   1.65 ns logic, 8.21 ns routing
```

## Same pins and clocks

`git diff 65448eb ce3bf46 -- constraints/` is empty, so every LOCATE,
IOBUF and FREQUENCY line of `constraints/switch.lpf` and the floorplan
script are those of release 1.0. `rtl/top/clock_gen.sv`, which holds the
PLL settings, did not change either.

## Picture

The placement of seed 1 is drawn in `img/pnr-ce3bf46-seed1.png`. The port
units sit in their strips at both edges as before.

## Not checked

No I/O timing is given by nextpnr; the I/O timing manual budgets the pins
on paper. The routed crossing delays in the clocks manual are now those of
seed 1 of this route.
