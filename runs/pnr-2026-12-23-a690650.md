# Routes with the tenant policer, a690650

The first route of the integrated policer (pcore branch at 42c8b0e, with the
floorplan of b792724) missed core_clk on seed 1 at 99.81 MHz and met it on
seed 2 at 109.53 MHz. The worst core_clk path of seed 1 was the one of known
issue 1, from the held register request of `core_regs` through the port
policy compare into the reset of the recall flops, now eight LUTs and 7.72
ns of routing, the first hop alone 2.57 ns across the die:

```
 clk-to-q 0.40 0.40 Source core.regs.ingress_held_TRELLIS_FF_Q_42.Q
 routing  2.57 2.96 Net core.ingress_req[38] (80,65) -> (69,38)
 ...
 setup    0.29 10.02 Source core.receive.policy_recall_TRELLIS_FF_Q_6.LSR
 2.30 ns logic, 7.72 ns routing
```

ce0904d takes the port's old trunk bit and PVID, the offset, the port and
the new value into flops beside `ingress` in the cycle of the access, and
compares them in the cycle of the write, before the write changes the
port. The recall keeps its cycle. A simulation assertion compares the
recall with the held request in every policy write, and it fired in 28 of
the 54 ingress unit cases on a planted copy that took the PVID of port 0.

a690650 carries that fix, the policer's simulation checks held until its
first reset, the tenant counters 13 and 14, and the receive row and
transmit row of the tenant counters in two block RAM regions (24 of 32
and 12 of 16 sites). Its four seeds, routed side by side with `make
seeds`, all meet every clock on globals:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 113.70 | 113.78 | 118.37 | 112.21 |
| table_clk | 80 | 115.19 | 111.82 | 116.29 | 110.91 |
| tx_clk | 125 | 154.58 | 152.84 | 155.96 | 158.53 |
| lowest rx_clock | 125 | 148.06 | 152.49 | 147.10 | 155.42 |
| mgmt_clk | 50 | 180.57 | 171.20 | 173.10 | 181.03 |

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| router1 iterations | 462,714 | 431,887 | 448,398 | 438,545 |
| router1 time (s) | 783.93 | 638.95 | 798.88 | 694.60 |
| arcs left at 400,000 | 16,221 | 13,559 | 17,265 | 13,762 |
| crossing endpoints, failing | 1,610, 0 | 1,610, 0 | 1,610, 0 | 1,610, 0 |
| hold paths, violations | 87,359, 0 | 87,359, 0 | 87,359, 0 | 87,359, 0 |

The least hold slack is 0.317 ns on every seed, a buffer read address into
its DP16KD. Yosys counts 34,497 LUT4, 3,288 CCU2C, 36,942 flip-flops, 373
DPR16X4, 198 DP16KD and one MULT18X18D, and nextpnr 45,700 logic cells
(TRELLIS_COMB, 54%).

![placement of seed 1](img/pnr-a690650-seed1.png)

The release commit adds the registered field write of the policer
(485fd11) and the decode of port counter 18 in `egress` (9e14e06), which
change the netlist, so these routes are not those of the release. Its
routes are in the record of its `make full`.
