# Tenant policer out of context

`ingress_police` was synthesized alone with Yosys (`synth_ecp5 -nowidelut`)
and placed and routed with nextpnr-ecp5 out of context against 133 MHz,
three seeds side by side:

```
make ooc UNIT=ingress_police FREQ=133 SEED=n BUILD=build/sn    # n = 1 to 3
```

The target is 133 MHz, and the aim was about 177 MHz. Every seed meets the
target and none reaches the aim. LUT4, CCU2C, FF and cells are Yosys's
`stat` counts, and logic cells are nextpnr's TRELLIS_COMB. The counts do not
change with the seed.

| Commit | Cells | LUT4 | CCU2C | FF | DP16KD | MULT18X18D | Logic cells | Fmax (MHz), seeds 1, 2, 3 |
|---|---|---|---|---|---|---|---|---|
| fba6b9d | 2,116 | 784 | 141 | 1,185 | 5 | 1 | 1,124 | 156.01 |
| 4499b5e | 2,070 | 736 | 141 | 1,187 | 5 | 1 | 1,076 | 164.61, 154.18, 169.32 |

```
seed 1:  clk-to-q  0.40  0.40 Source j_select_TRELLIS_FF_Q_4.Q
         setup     0.00  6.07 Source w_tokens_TRELLIS_FF_Q_25.DI
         2.14 ns logic, 3.93 ns routing
         Max frequency for clock 'clk': 164.61 MHz (PASS at 133.00 MHz)
seed 2:  clk-to-q  0.40  0.40 Source j_select_TRELLIS_FF_Q_6.Q
         setup     0.00  6.49 Source w_tokens_TRELLIS_FF_Q_19.DI
         2.10 ns logic, 4.39 ns routing
         Max frequency for clock 'clk': 154.18 MHz (PASS at 133.00 MHz)
seed 3:  clk-to-q  0.40  0.40 Source w_tokens_TRELLIS_FF_Q_26.Q
         setup     0.00  5.91 Source older_tokens_TRELLIS_FF_Q_41.DI
         2.29 ns logic, 3.62 ns routing
         Max frequency for clock 'clk': 169.32 MHz (PASS at 133.00 MHz)
```

The worst path of seeds 1 and 2 is the loop of stage J. It runs from the
one-hot select through the multiplexer of the forwarded results, the 22-bit
subtraction of the charge and the choice of the result back into
`w_tokens`. In fba6b9d the multiplexer had a default term for the refilled
word and the full bucket of a disabled tenant was chosen after the
subtraction, and the path of seed 1 had four LUT levels in front of the
carry chain. 4499b5e makes the refilled word and the full bucket two more
one-hot sources, so that the choice after the subtraction is between two
values, and folds the zero gap into the cap test of stage C. The loop then
has two or three LUT levels in front of the chain and one after it, and
routing is about two thirds of its delay. The worst path of seed 3 is the
refill N of stage W into the first older forwarding register.

Four further changes were placed with the same Yosys and nextpnr commands
on copies of the unit and were not kept, because none gained on the seeds
run:

| Change on a copy of 4499b5e | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| three kept copies of the stage J select, and the tick crossing of stage W from a register | | 156.37 | |
| as above, with the full bucket chosen in stage C (seven sources in stage J) | 163.32 | 154.06 | |
| carry select in stage J (an 11-bit subtraction and the high bits less one) | 158.28 | 155.30 | 147.97 |
| a kept copy of the stage J result that feeds only the multiplexer | 163.08 | 157.51 | 165.54 |

The unit has 1,076 logic cells and 1,187 flip-flops against the plan's
estimate of 760 and 1,210. Five block RAMs and one multiplier are used as
planned, and Yosys maps the product R e to the `MULT18X18D`.

Not run: the unit inside `ingress` and `switch_core`, where the plan's open
risk of the receive row stays unchecked, and any seed other than 1 to 3.
