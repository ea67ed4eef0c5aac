# make full on release 1.3, e8270de

`make full` ran on a fresh clone of e8270de whose `build/` pointed to an
empty folder, with an empty HOME, from 09:46 to about 11:10 UTC while other
runs shared the machine. Nine of its ten parts pass. The release checks
fail in two of their four parts, and seed 3 misses core_clk.

```
synth           pass            0:03:07  34317 LUT4, 3286 CCU2C, 36953 TRELLIS_FF, 198 DP16KD
seeds           pass            0:22:39  seed 1 (release): core_clk 110.8/100, table_clk 115.4/80, tx_clk 149.5/125
                                         seed 2: core_clk 111.7/100, table_clk 108.5/80, tx_clk 144.6/125
                                         seed 3: core_clk 99.3/100 MISSED, table_clk 109.3/80, tx_clk 144.0/125
                                         seed 4: core_clk 117.1/100, table_clk 107.8/80, tx_clk 145.6/125
                                         every clock met on 3 of 4 seeds
crossings       pass            0:00:22  1610 endpoints, 0 failing, PASS
hold            pass            0:00:23  87416 paths, 0 violations, PASS
picture         pass            0:00:04  1143 x 902 pixels
tb-long         pass            0:29:55  27 of 27 long cases pass
release-checks  fail            0:15:32  exit 2; coverage PASS (97.7%), rams PASS, gate FAIL, fourstate FAIL
faults          pass            0:26:37  24 of 24 caught
golden          pass            0:24:59  core_clk 112.7/100, table_clk 104.9/80, tx_clk 159.9/125
flash           pass            0:00:14  16,777,216 bytes
make full: FAIL, 9 of 10 parts pass; not passed: release-checks
```

The lowest receive clock is 138.2 MHz (seed 3, rx_clock[7]), and every
receive clock meets 125 MHz on every seed. The long testbench ran 170
tests, the 27 long cases among them, with every policer decision replayed
through the model. The fault table caught all 24 rows run, F025 and F026 in
the policer among them.

## What failed

Seed 3 misses core_clk at 99.3 MHz. Its worst path runs from a flop of the
flood limiter's verdict into the reset of port 7's `add_storm` count, 1.58
ns of logic and 8.49 ns of routing. The four seeds of a690650 met core_clk
at 112.21 to 118.37 MHz (`pnr-2026-12-23-a690650.md`), so the margin of
the core clock on the full device is now a few percent on some seeds. No
fix was tried.

The gate-level run stops before simulating: the netlist holds the
policer's `MULT18X18D`, and the gate-level run has no simulation model of
it. The four-state run reports one unknown sample at 0 ns, read from an
elaboration line of Icarus about a register of widths 50 and 35, and
therefore also calls its planted flop without reset not caught. Neither
was investigated. Both passed on the RTL of release 1.2's review fixes
(`release-checks-2026-12-23.md`), and the multiplier is new in this release.

![placement of seed 1](img/pnr-e8270de-seed1.png)
