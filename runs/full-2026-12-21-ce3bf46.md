# make full on release 1.1, ce3bf46

`make full` ran on a fresh clone of ce3bf46 whose `build/` pointed to an
empty folder, with an empty HOME. It ran `make prerequisites`, removed
everything under `build/`, ran its ten parts with up to nine side by side,
and printed one summary. It took 36 minutes of wall time, while the CI
script ran on another clone for its first ten minutes.

```
part            verdict            wall  figures
synth           pass            0:02:07  28248 LUT4, 2807 CCU2C, 29386 TRELLIS_FF, 156 DP16KD
seeds           pass            0:33:38  seed 1 (release): core_clk 110.6/100, ... table_clk 109.1/80, tx_clk 144.9/125
                                         every clock met on 4 of 4 seeds
crossings       pass            0:00:18  1155 endpoints, 0 failing, PASS
hold            pass            0:00:20  68402 paths, 0 violations, PASS
picture         pass            0:00:03  1143 x 902 pixels
tb-long         pass            0:07:48  17 of 17 long cases pass
release-checks  pass            0:14:55  coverage PASS (97.4%), rams PASS, gate PASS, fourstate PASS
faults          pass            0:17:13  21 of 21 caught
golden          pass            0:21:02  core_clk 104.0/100, ... tx_clk 134.5/125
flash           pass            0:00:09  16,777,216 bytes
make full: PASS, 10 of 10 parts pass
```

The seeds are recorded in `pnr-2026-12-21-ce3bf46.md`.

## Long testbench cases

All seventeen cases ran at the shipped 4,096 sets with `TB_LONG=1`. Each
ends with a drain and reads `BUF_FREE` 1,280 and every `QUEUE_CELLS`
zero. Every table decision and every flood-limit decision of the storm
trace was replayed through the reference model.

| Case (long) | Frames sent | Frames received | Problems |
|---|---|---|---|
| tb_drift | 2,420 | 2,432 | 0 |
| tb_ecc | 24 | 36 | 0 |
| tb_faults | 1,820 | 1,422 | 0 |
| tb_flood | 384 | 416 | 0 |
| tb_flushlearn | 24,020 | 24,020 | 0 |
| tb_linerate | 176,020 | 176,020 | 0 |
| tb_oversub | 2,420 | 2,115 | 0 |
| tb_pull | 1,020 | 1,077 | 0 |
| tb_resets | 386 | 357 | 0 |
| tb_smoke | 420 | 432 | 0 |
| tb_storm | 24,022 | 13,406 | 0 |
| tb_stormline | 24,820 | 10,786 | 0 |
| tb_stormreset | 16,064 | 6,693 | 0 |
| tb_stormwrite | 19,524 | 15,784 | 0 |
| tb_table | 442 | 866 | 0 |
| tb_vlan | 2,426 | 2,142 | 0 |
| tb_vlanfifo | 1,620 | 2,410 | 0 |

The line-rate case gave the figures of release 1.0 within a few frames a
second: in the 64-byte phase every port received 1,487,946 to 1,488,095
and sent 1,487,938 to 1,488,095 frames/s, and in the mixed phase every
port received at 99.99 to 100% and sent at 99.81 to 99.99% of its line
time.

The storm cases report their flood-limit decisions:

```
tb_storm:      flood limits: 13358 judges, 10022 drops, 32 writes, 1 clears, 16 enabled settings held to B + k R
tb_stormwrite: flood limits: 13021 judges, 3740 drops, 464 writes, 1 clears, 400 enabled settings held to B + k R
tb_stormreset: flood limits: 8235 judges, 6601 drops, 48 writes, 2 clears, 32 enabled settings held to B + k R
tb_stormline:  flood limits: 24820 judges, 17522 drops, 32 writes, 1 clears, 16 enabled settings held to B + k R
stormline: frames/s and share of line time, received and transmitted by port
  port 0: received   1,488,095 100.00%, transmitted     614,529  41.30%
  port 6: received   1,488,095 100.00%, transmitted     943,557  66.43%
```

In `tb_stormline` every port received 64-byte broadcasts at line rate for
2.08 ms with both limits enabled. Every frame was judged, counters 5 and 7
stayed zero on every port, so the limiter kept up with eight ports, and
counter 17 of each port equals its drops.

## Release checks

Line coverage of the top-level testbench is 97.4% (3,004 of 3,083 lines),
and `ingress_storm` is covered on all 96 of its lines. The block RAM
model check, the gate-level smoke test on the netlist of `make synth` and
the four-state run in Icarus passed.

## Planted faults

The whole table of 23 rows ran, two jobs at a time. The 21 rows not shown
equivalent were caught, among them the two new rows of the flood limiter,
drawn by `scripts/draw_faults.py 5 storm=1` and `6 storm=1` and committed
before they ran. F022 fell on the simulation-only trace of the limiter
(its sweep count starting at one), which its own assertion catches, so
draw 6 added F023 in the synthesized logic (the clear no longer writes
the fields), which `storm_core_reset` catches:

```
F022   CAUGHT     68 s  off_by_one         rtl/core/ingress_storm.sv
F023   CAUGHT     63 s  drop_or_term       rtl/core/ingress_storm.sv
    FAIL storm_core_reset seed 1 | ERROR 2093: port 0 group limit reads 8004b064 after reset
21 CAUGHT
```

## Not run here

The Murphi models are not part of `make full`; `make model` passed on
d3897a3, whose model files are those of ce3bf46. I/O timing is budgeted
on paper, and the golden-image fallback needs a board.
