# Place and route with the count of cleared transmit frames, 2a13889

2a13889 adds to each port unit the count of frames written to the
transmit FIFO and not yet reported, which gives counter 16 the frames that
a tx_clk reset clears. `make synth pack` passed, and `make pnr` ran on
seeds 1, 2 and 4 one at a time, static placer, floorplan script, no
allow-fail option. Seed 3 was not run.

| Figure | 65448eb | 2a13889 |
|---|---|---|
| LUT4 | 28,704 | 28,974 |
| CCU2C | 2,598 | 2,694 |
| flip-flops | 28,593 | 28,729 |
| DP16KD | 154 | 154 |

| Clock | Target (MHz) | seed 1 | seed 2 | seed 4 |
|---|---|---|---|---|
| rgmii_rxc[0..7], lowest | 125 | 140.8 | 133.7 | 152.3 |
| rgmii_rxc[0..7], highest | 125 | 180.7 | 169.1 | 180.6 |
| tx_clk | 125 | 134.1 | 138.5 | 133.2 |
| core_clk | 100 | 94.3 MISSED | 94.2 MISSED | 97.5 MISSED |
| table_clk | 80 | 98.4 | 96.2 | 105.9 |
| mgmt_clk | 50 | 166.3 | 159.3 | 168.7 |

core_clk misses on all three seeds, where the release met it on each
(100.2, 106.8 and 104.2 MHz). None of the worst paths passes through the
new logic. They are the paths of the release's route record, now longer
in routing:

| Seed | Worst path | Logic, routing (ns) |
|---|---|---|
| 1 | free list: from the core reset copy of `switch_core` through the ingress take and the prefetch count into the ring's read enable | 1.73, 8.88 |
| 2 | ingress: the read pointer of the frames waiting for the table into the frame release | 1.84, 8.78 |
| 4 | free list: the same start into the ring count | 2.56, 7.69 |

```
Info:   clk-to-q  0.40  0.40 Source resets.core_sync.tree.copy[8].release_copy_TRELLIS_FF_Q.Q
Info:      setup  0.26  10.61 Source core.transmit.u_free_list.ring_mem.0.1.CEB
Info: 1.73 ns logic, 8.88 ns routing
ERROR: Max frequency for clock                   '$glbnet$core_clk': 94.29 MHz (FAIL at 100.00 MHz)
```

The added logic is 17 flip-flops a port, all in core_clk, with every input
a flop. It moves the placement, and the core_clk paths of the release had
no margin to absorb that. The paths to shorten are those core paths, which
the README lists under known issue 1.

On seed 1 the crossing and hold checks pass, with the same number of
crossing endpoints as the release, so the count adds no crossing:

```
crossing endpoints: 1155, failing: 0
check_crossings: PASS
endpoints checked: 66899, paths: 66899, violations: 0, unclocked registers: 0
check_hold: PASS
```
