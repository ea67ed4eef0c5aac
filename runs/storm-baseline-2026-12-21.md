# Classifier size before the flood limits, 65448eb

The flood limits may grow the ingress classifiers by a tenth at most. This
record freezes the figures they are measured against, taken from the
release commit 65448eb before any change. `make ooc` synthesized each unit
alone with Yosys (`synth_ecp5 -nowidelut`) and packed it out of context
with nextpnr-ecp5 at 133 MHz, seed 1. The whole design is the `make full`
synthesis and the seed 1 route of the same commit.

| Design | LUT4 | CCU2C | FF | DPR16X4 | logic cells (nextpnr) |
|---|---|---|---|---|---|
| `ingress_port`, one classifier | 282 | 19 | 537 | 0 | 338 |
| eight classifiers | 2,256 | 152 | 4,296 | 0 | 2,704 |
| `ingress`, the eight classifiers with the completion, table request and decision logic | 4,735 | 168 | 5,402 | 34 | 5,425 |
| `switch_top`, whole design | 28,704 | 2,598 | 28,593 | 139 | 36,759 |

The logic cells are nextpnr's TRELLIS_COMB count, which takes a CCU2C as
two cells and adds the cells of distributed RAM, so it is the figure that
a LUT estimate is compared with. A tenth of the eight classifiers is 270
logic cells and 429 flip-flops. Every cell added for the limits counts
against it, wherever it sits in the hierarchy.

```
ingress_port:  TRELLIS_FF: 537/83640   TRELLIS_COMB: 338/83640   TRELLIS_RAMW: 0/10455
ingress:       TRELLIS_FF: 5402/83640  TRELLIS_COMB: 5425/83640  TRELLIS_RAMW: 34/10455
switch_top:    TRELLIS_FF: 28593/83640 TRELLIS_COMB: 36759/83640 TRELLIS_RAMW: 139/10455
```

Out of context, `ingress_port` reached 201.5 MHz and `ingress` 122.1 MHz
against 133 MHz.
