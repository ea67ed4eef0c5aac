# Size and timing of the flood limits, out of context

The flood limits may add at most 270 logic cells and 429 flip-flops to the
ingress classifiers (the tenth of `runs/storm-baseline-2026-12-21.md`).
Their size is the growth of `ingress` and of `switch_core` out of context,
measured on main just before the change (fde2174, the merge of the core_clk
headroom work) and on the change itself (720e078). Each figure is from

```
make ooc UNIT=<unit> FREQ=133
```

on a clean export of the commit, so Yosys (`synth_ecp5 -nowidelut`) and
nextpnr-ecp5 out of context at 133 MHz, seed 1. Logic cells are nextpnr's
TRELLIS_COMB, which takes a CCU2C as two and adds the carry feed cells.

| Unit | Commit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | Logic cells | Fmax (MHz) |
|---|---|---|---|---|---|---|---|---|
| `ingress` | fde2174 | 4,695 | 174 | 5,603 | 34 | 4 | 5,405 | 146.50 |
| `ingress` | 720e078 | 4,890 | 196 | 5,803 | 34 | 7 | 5,656 | 151.77 |
| `switch_core` | fde2174 | 12,385 | 1,125 | 13,111 | 34 | 63 | 15,717 | 124.16 |
| `switch_core` | 720e078 | 12,559 | 1,149 | 13,316 | 34 | 66 | 15,955 | 124.08 |
| `ingress_port` | fde2174 | 282 | 19 | 537 | 0 | 0 | 338 | 201.49 |
| `ingress_port` | 720e078 | 288 | 19 | 540 | 0 | 0 | 344 | 210.75 |
| `ingress_storm` alone | 720e078 | 49 | 22 | 159 | 0 | 3 | 107 | 180.93 |

| Growth | Logic cells | FF | Budget |
|---|---|---|---|
| `ingress` | 251 | 200 | 270 and 429, met |
| `switch_core` | 238 | 205 | 270 and 429, met |

`switch_core` also holds the statistics changes (counter 17 decode and the
zero read during the clear). The margins are 19 and 32 cells. Three block
RAMs are added, for the limiter's fields, tokens and charge table.

```
ingress  fde2174: TRELLIS_FF: 5603/83640  TRELLIS_COMB: 5405/83640
ingress  720e078: TRELLIS_FF: 5803/83640  TRELLIS_COMB: 5656/83640
switch_core fde2174: TRELLIS_FF: 13111/83640  TRELLIS_COMB: 15717/83640
switch_core 720e078: TRELLIS_FF: 13316/83640  TRELLIS_COMB: 15955/83640
```

## How it got there

The first limiter had four carry chains (tick counter, length + 4, the
sum and the burst compare) and took 121 cells alone. Each chain costs its
CCU2C cells and two or four feed cells, so the charge L = length + 4 was
moved into a block RAM table, which brought it to 107. The refill writes
either T + R or the burst through two ports of the token RAM, which avoids
a 16-bit multiplexer, and the tick counter's bits give the sweep index and
the window of operations without a second counter.

The first integration, on the headroom branch before its merge, grew
`ingress` by 287 cells. Most of the excess was the fourth drop count of the
classifiers, about 110 cells for eight ports in context although it costs
nothing in `ingress_port` alone: the count widened the cone of the
classifier's counter code, from which the amount multiplexer and the clear
of the frame's pending bits were decoded. The drop counts became one loop
of four, and the amount and the clear now look at the frame's own code
alone, which brought the growth to between 249 and 262 cells in
pack-only trials and to 251 in the final run. Moving the limiter's read
answer through the policy answer's branch instead of the default of the
answer data saved nothing.

Yosys and ABC map the flattened unit differently after small edits, so
pack-only trials of the same change moved by up to 30 cells. The figures
above are from the committed design only.

## Timing

Both before and after, `ingress` meets 133 MHz on seed 1 and
`switch_core` does not. The worst paths are outside the change:

```
ingress fde2174:     port[0].classifier.wr_grant -> wr_winner, 6.83 ns (1.65 logic, 5.17 routing)
ingress 720e078:     port[7].classifier.head_valid -> link_cell, 6.59 ns (1.65 logic, 4.93 routing)
switch_core fde2174: transmit.u_free_list.prefetch_count -> prefetch, 8.05 ns (1.65 logic, 6.40 routing)
switch_core 720e078: transmit.u_queue.e1_low -> e2_admit, 8.06 ns (2.23 logic, 5.82 routing)
ingress_storm alone: charge_high DOA (4.10 clock to output) -> operand, 5.53 ns
```

`switch_core` is 0.08 MHz slower on seed 1, which is 6 ps on an egress
admission path that the change does not touch. Seeds 2 and 3 were run as
well, because one seed cannot tell that from placement noise:

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `ingress` | fde2174 | 146.50 | 139.84 | 134.77 |
| `ingress` | 720e078 | 151.77 | 143.53 | 129.20 |
| `switch_core` | fde2174 | 124.16 | 125.25 | 122.43 |
| `switch_core` | 720e078 | 124.08 | 119.15 | 112.69 |

On seeds 2 and 3 `switch_core` is 6.1 and 9.7 MHz slower. Its worst paths
there are the same egress admission path and the free list's valid flag
routed 3.33 ns across the die into the egress register answer
(`transmit.u_free_list.free_valid -> transmit.reg_rsp`, 8.87 ns, 6.50 ns of
it routing). Neither passes through the limiter, the classifiers or the
statistics changes. The larger core spreads the egress logic further, so
the target that `switch_core` should not get slower is not met on seeds 2
and 3 and is missed by 0.08 MHz on seed 1. An earlier commit of the same
logic (9d8f9a9, the wait term of `b_advance` written first) gave 112.64 MHz
on seed 1, also on the egress admission path.

## The charge increment back in logic

After this record the charge table was taken out of its block RAM again
(e1bc52a). A block RAM that adds one to a 9-bit number only moves cells
from one column of the budget to another, and it hides 14 cells that the
change does need. The charge is now a 10-bit increment registered beside
the entry's read. The limiter then takes 122 logic cells and 169
flip-flops alone (189.9 MHz) and two block RAMs.

The figures of the change as it stands were taken on main just before the
limiter's merge (71dcbce, with every headroom commit before it) and just
after the limiter, its tests and the increment (e739e89), each on a clean
export. The whole design is `make synth pack`.

| Unit | 71dcbce | e739e89 | Growth | FF growth |
|---|---|---|---|---|
| `ingress`, logic cells | 5,401 | 5,685 | 284 | 210 |
| `switch_core`, logic cells | 15,703 | 15,929 | 226 | 215 |
| `switch_top`, logic cells after packing | 37,181 | 37,443 | 262 | 215 |
| `switch_top`, Yosys LUT4 + 2 CCU2C | 34,166 | 34,408 | 242 | 215 |
| `ingress_port`, logic cells | 338 | 344 | 6 | 3 |

Yosys counted the whole design at 28,602 LUT4, 2,782 CCU2C, 29,123 FF,
139 DPR16X4 and 154 DP16KD before, and 28,786 LUT4, 2,811 CCU2C, 29,338
FF, 139 DPR16X4 and 156 DP16KD after. The limits add no distributed RAM;
the group bit fills a spare bit of the pending record's LUT RAM.

```
switch_top 71dcbce: TRELLIS_FF: 29123/83640  TRELLIS_COMB: 37181/83640  DP16KD: 154/208
switch_top e739e89: TRELLIS_FF: 29338/83640  TRELLIS_COMB: 37443/83640  DP16KD: 156/208
ingress    71dcbce: TRELLIS_FF:  5603/83640  TRELLIS_COMB:  5401/83640
ingress    e739e89: TRELLIS_FF:  5813/83640  TRELLIS_COMB:  5685/83640
```

The whole design, which counts every cell of the change wherever it sits,
grows by 262 logic cells and 215 flip-flops against the 270 and 429 of
the tenth, and `switch_core` by 226. The flip-flop budget is met with a
margin of half. `ingress` alone grew by 284 cells, 14 over the tenth. Its
other logic did not change between the two commits beyond the lines of
the limiter's wait and count, so the spread of 58 cells between the three
measures is the remapping of unchanged logic that the trials above saw.
The tenth is therefore met on the whole design with 8 cells to spare and
missed on one of three measures, and no measure has a margin wider than
the noise of synthesis.

Out of context at 133 MHz, seed 1, `ingress` reached 149.0 MHz before and
142.0 after, and `switch_core` 124.8 and 116.4, the latter on the egress
admission and free-list paths of the table above.

Not run: seeds 2 and 3 out of context for 71dcbce and e739e89, and the
static-placer comparison against the heap placer. The full-device routes
are in the route records of the release.
