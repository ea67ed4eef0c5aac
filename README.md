# jigsaw-l2sw

An eight-port gigabit multi-tenant Ethernet switch in SystemVerilog for one
Lattice LFE5U-85F, speed grade 8, in the CABGA381 package. Eight RGMII
ports at 2.5 V feed one shared 80 KiB buffer. Forwarding is by VLAN and by
a MAC table of 16,384 entries in four banks, shared by 1,024 tenants, each
with its own learn quota and hash salt. A microcontroller configures the
switch over SPI and reaches the PHYs over MDIO.

## Documents

| Manual | Contents |
|---|---|
| `doc/specification.rst` | forwarding, table operations, errors, resets, sizes and margins |
| `doc/interface.rst` | pins, SPI transfer, register map, outcome of requests that meet |
| `doc/microarchitecture.rst` | units and their boundaries, FIFO words, table pipeline, hash, codes |
| `doc/pins.rst` | pin and bank plan |
| `doc/clocks.rst` | PLL settings, reset tree, crossing table with routed delays |
| `doc/floorplan.rst` | regions of the port logic beside their banks |
| `doc/io_timing.rst` | RGMII, SPI and MDIO timing budgets |
| `doc/timing_signoff.rst` | crossing, hold and picture scripts for routed results |
| `doc/model_checking.rst` | Murphi models of the table ordering |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

## Tests

The test command, which CI runs through `bash .ci/run`, is

    make test

It lints the RTL with Verilator, runs every pytest suite (reference model,
pin check, unit testbenches, the short top-level testbench against the
reference model at the shipped table of 4,096 sets, the flash image, the
sign-off scripts and three planted faults), synthesizes the whole full-size design with Yosys and packs it
with nextpnr-ecp5 for the LFE5U-85F.

| Target | Needs |
|---|---|
| `make test` | Python 3.11 with pytest and pytest-xdist, Yosys with `read_slang` built in, nextpnr-ecp5, the Trellis tools ecppack, ecpmulti and ecpunpack with their database, Verilator 5 and a C++ compiler (`c++`) |
| `make full` | the same, with `verilator_coverage` and Icarus Verilog 13 (`iverilog`, `vvp`) for the release checks |
| `make model` | rumur (apt package rumur), `cpp`, `timeout` and a C compiler (`cc`), which builds each model with `-O2 -mcx16` |

`make prerequisites` checks the tools of `make test` and `make full`
together, and that Yosys has `read_slang` and Verilator is version 5. When
pytest or pytest-xdist cannot be imported, it installs both with pip. It
fails with the name of whatever is still missing. The steps of `make test`,
`make tb-long`, `make release-checks` and `make faults` wait for it, and
`make full` runs it before it empties `build/`. `.ci/run` installs make and
g++ with apt when they are missing and then runs it. `make model` checks
for rumur and the C tools before the first model.

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| `make synth` | Yosys synthesis of `switch_top` (rerun only when the RTL's content changes) |
| `make pnr SEED=n` | nextpnr-ecp5 place and route, no allow-fail option, every clock judged |
| `make seeds` | four seeds side by side |
| `make ooc UNIT=mac_table FREQ=107` | one unit alone, out of context |
| `make model` | both Murphi models and their fault variants (needs rumur) |
| `make tb-long` | the long top-level testbench cases |
| `make faults` | the whole planted-fault table |
| `make release-checks` | line coverage, four-state run, block RAM model, gate-level smoke test |
| `make crossings hold picture SEED=n` | crossing bounds, hold and a placement picture of a routed seed |
| `make flash` | primary and golden images in one flash layout |
| `make full` | every full-size run above but the models and the unit timing, from an empty `build/`, with one summary that fails on any part that fails or cannot run |

`build/` holds every result and is not committed.

## Release 1.0

Release 1.0 is commit 65448eb. `make full` ran once on a fresh clone of it
with an empty `build/` and passed every part
(`runs/full-2026-12-21-65448eb.md`). Every clock is met on the committed
seed 1 and on seeds 2 and 4, and the hold and crossing checks pass on all
three; seed 3 misses core_clk
(`runs/pnr-2026-12-21-65448eb.md`). Later commits change only documents
and run records, except 2a13889, which counts the frames that a tx_clk
reset clears from a transmit FIFO.

## Status

Figures name the commit and run that made them. Run records are in
`runs/`, each with report excerpts and, for full-size routes, a picture of
the placement.

| Item | State | Source |
|---|---|---|
| CI (`bash .ci/run`) | 402 passed, 0 failed in 9 min 40 s on an idle machine (14 min 17 s on 65448eb beside its full-size runs) | clean clone of b2da0eb, the release with its records |
| Reference model tests | 190 pass | `tests/model`, 65448eb |
| Fill at the first failed learn | median 0.121 of 16,384 entries (100 trials) | `runs/fill-2026-12-21.md` |
| Murphi set and pipeline models | both pass, with the bound of a flush's operations on a set checked in every run (at the model's two ways, two operations for a tenant flush and three for a port flush); every planted variant caught | 65448eb, `runs/model-flush-2026-12-21.md` |
| Pin plan against the device database | passes; fails on each of 15 bad LPFs | `tests/pins` |
| Top-level testbench, short cases | 13 cases and the checker's fault tests, 45 tests, pass at 4,096 sets, model agrees with every table decision | CI on 65448eb |
| Top-level testbench, long cases | 13 of 13 pass at 4,096 sets | 65448eb, `runs/full-2026-12-21-65448eb.md` |
| Line rate, 64-byte frames | every port received 1,487,976 to 1,488,095 and sent 1,487,943 to 1,488,093 frames/s (99.99 to 100% of line time); 176,020 frames, none lost | `tb_linerate` long, 65448eb |
| Line rate, mixed frames | every port received at 99.99 to 100% and sent at 99.81 to 99.99% of line time | `tb_linerate` long, 65448eb |
| Line coverage of the top-level testbench | 96.8% of RTL lines (floor 90%) | 65448eb, `runs/full-2026-12-21-65448eb.md` |
| Four-state run (Icarus) | no unknown control value after the resets | 65448eb, `runs/full-2026-12-21-65448eb.md` |
| Gate-level smoke test | smoke case on the netlist of `make synth` (4,096 sets, nothing boxed) gives the pin logs of the RTL run | 65448eb, `runs/full-2026-12-21-65448eb.md` |
| Planted faults | whole table of 21 rows: 19 caught, 2 shown equivalent and not run | 65448eb, `runs/full-2026-12-21-65448eb.md` |
| Full-size route, release seed 1 | receive clocks 152.4 to 175.4 MHz, tx_clk 136.4, core_clk 100.2, table_clk 115.5, mgmt_clk 172.0 | 65448eb, `runs/pnr-2026-12-21-65448eb.md` |
| Full-size route, four seeds | every clock met on seeds 1, 2 and 4; seed 3 core_clk 96.7 of 100 | 65448eb, `runs/pnr-2026-12-21-65448eb.md` |
| Crossings and hold, seeds 1, 2 and 4 | on each, 1,155 crossing endpoints within bounds and no hold violation in 66,627 paths | 65448eb, `runs/pnr-2026-12-21-65448eb.md` |
| Golden image route, seed 1 | every clock met (core_clk 101.9) | 65448eb, `runs/full-2026-12-21-65448eb.md` |
| `switch_core` alone, 133 MHz target | 94.7 MHz | a81e240 RTL, `runs/pnr-2026-12-21-65448eb.md` |
| MAC table alone, 107 MHz target | 113.0 MHz | 65448eb, `runs/table-ooc-2026-12-21.md` |
| Egress alone, 133 MHz target | 138.8 MHz | 6540ad6, `runs/egress-ooc-recall-2026-12-21.md` |
| Utilization | 28,704 LUT4, 2,598 CCU2C, 28,593 FF, 154 of 208 block RAMs, 2 PLLs, 121 I/O | Yosys on 65448eb |

The estimate in the requirements was 46,200 LUTs and 148 block RAMs. The
design uses fewer LUTs and six block RAMs more (the tenant word of the
table takes five, and the egress descriptor store and reference counts five
that the estimate did not hold); neither figure is a target.

## Known issues

Every missed target, failing or missing test, unbuilt part and known
weakness, with its reason.

1. **core_clk closes with little margin.** The release seed meets
   core_clk at 100.2 MHz against 100, seeds 2 and 4 at 106.8 and 104.2,
   and seed 3 misses at 96.7. `switch_core` alone reaches 94.7 MHz against
   the out-of-context target of 133 MHz, well short of the third of
   headroom over its clock that a unit should bring to the full device. The worst routed
   paths are the statistics accumulator of the receive counters (seed 1),
   the free list's ring count behind the ingress take (seed 3) and the
   release of frames waiting for the table (seeds 2 and 4); the worst path
   out of context is the recall compare on the unregistered output of the
   VLAN table. They are described with their fixes in the route record and
   are not in the release. With 2a13889 (17 flip-flops a port for the
   count of cleared transmit frames) seeds 1, 2 and 4 miss core_clk at
   94.3, 94.2 and 97.5 MHz on the same core paths, none of them through the
   added logic (`runs/pnr-2026-12-21-2a13889.md`).
2. **I/O timing is budgeted on paper.** nextpnr times no I/O, and the
   simulation model of the input delay cell adds no delay. The RGMII,
   SPI and MDIO budgets in the I/O timing manual rest on data sheet figures
   marked as assumed. Nothing was measured on a board.
3. **The golden-image fallback** can only be shown on a board and was not
   run. The flash layout is checked by reading the image back.
4. **The per-port limits on broadcast and unknown-unicast floods** that the
   requirements ask for after the first release are not built.
5. **The hold and crossing checks** are the project's own analysis of
   nextpnr's SDF. nextpnr models the global clock nets with zero delay,
   and jitter, pads and the internal write-to-read timing of dual-clock
   block RAM are not modelled.
6. **The four-state run and the gate-level smoke test have limits.**
   Icarus cannot parse the RTL, so the four-state run simulates Yosys's
   elaboration of it. The gate-level simulation is two-state without
   delays, and it judges the netlist's table decisions only through the
   frames and pin logs that they steer.
7. **A recall drops every frame of the port**, those of other VLANs too,
   up to 5,100 bytes or 41 us of traffic at line rate, as the
   specification states.
8. **Frames cleared by a transmit FIFO reset are counted after it.** A
   tx_clk reset adds the frames it cleared to counter 16 only once the FIFO
   reopens, within 2 us. The count is exact only because every tx_clk
   reset lasts at least 1.28 us, and the last report of a frame taken before
   it arrives within about 0.2 us. Frames cleared by a core_clk reset are
   not counted, because that reset clears the counters.
9. **A discarded transmit frame longer than 16 words** delays the next
   frame on the wire by the extra words.
10. **Learns wait during a flush.** The learns of the tenant or port under
    flush are dropped and their frames still forwarded until the flush
    has passed every set, which bounds each flush by the ways of a set.
11. **A register access in the first cycle after a reset** is tested in the
    management unit tests. Through the pins, an SPI transfer takes 5.9 us,
    so the top-level cases make the next transfer after the release.
12. **The top-level checker** accepts a frame classified near a
    configuration write under any configuration that could hold from its
    first byte to 4 us after its last; it cannot tell which one the RTL
    used. The 4 us figure is the testbench's own.
13. **The oversubscribed case** shows that every loss is counted and falls
    while its port is busy, but not that the queue was at its limit at the
    moment of the refusal, because no register samples the queue then.
14. **The Murphi models are cut down** to two ways, ages 0 and 1, and 16
    operations a slot to finish within minutes. They leave out the
    recount pass, ECC errors, the reset sweep, tenant writes, reads and the
    slot arbitration.
15. **PLL B is cascaded from core_clk**, because the oscillator pin is the
    dedicated input of PLL A only. This adds PLL A's output jitter (about
    0.41 ns peak to peak, assumed figures) to table_clk.
16. **MDC runs at mgmt_clk / 22** (2.27 MHz), not / 20, so that a fast
    oscillator cannot take its period below the 400 ns minimum of IEEE
    802.3 clause 22.
