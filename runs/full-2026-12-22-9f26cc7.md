# make full on release 1.2, 9f26cc7

`make full` ran on a fresh clone of 9f26cc7 whose `build/` pointed to an
empty folder, with an empty HOME. It ran `make prerequisites`, removed
everything under `build/`, ran its ten parts with up to nine side by side,
and printed one summary. It took 64 minutes of wall time, while the CI
script ran on another clone for its first 19 minutes. The four seeds and
the golden image took about 40 minutes of routing each, against about 25
for release 1.1, and set the wall time.

```
part            verdict            wall  figures
synth           pass            0:04:07  31436 LUT4, 3103 CCU2C, 34529 TRELLIS_FF, 187 DP16KD
seeds           pass            0:59:18  seed 1 (release): core_clk 111.0/100, ... table_clk 104.1/80, tx_clk 138.5/125
                                         seed 2: core_clk 117.9/100, ... tx_clk 135.7/125
                                         seed 3: core_clk 114.4/100, ... tx_clk 155.5/125
                                         seed 4: core_clk 113.9/100, ... tx_clk 134.4/125
                                         every clock met on 4 of 4 seeds
crossings       pass            0:00:18  1395 endpoints, 0 failing, PASS
hold            pass            0:00:18  82446 paths, 0 violations, PASS
picture         pass            0:00:02  1143 x 902 pixels
tb-long         pass            0:14:21  21 of 21 long cases pass
release-checks  pass            0:21:01  coverage PASS (97.5%), rams PASS, gate PASS, fourstate PASS
faults          pass            0:23:11  22 of 22 caught
golden          pass            1:03:29  core_clk 112.3/100, ... tx_clk 136.4/125
flash           pass            0:00:08  16,777,216 bytes
make full: PASS, 10 of 10 parts pass
```

The seeds are recorded in `pnr-2026-12-22-9f26cc7.md`.

## Long testbench cases

All 21 cases ran at the shipped 4,096 sets with `TB_LONG=1`. Each ends
with a drain, reads `BUF_FREE` 1,280 and every `QUEUE_CELLS` zero, and
reads the tenant counters of every tenant it configured, which the
checker compares with the model and both identities. Every table decision
and every flood-limit decision was replayed through the model.

| Case (long) | Frames sent | Frames received | Snapshots of tenant counters | Problems |
|---|---|---|---|---|
| tb_drift | 2,420 | 2,432 | 3 | 0 |
| tb_ecc | 24 | 36 | 3 | 0 |
| tb_faults | 1,820 | 1,422 | 3 | 0 |
| tb_flood | 384 | 416 | 3 | 0 |
| tb_flushlearn | 24,020 | 24,020 | 4 | 0 |
| tb_linerate | 176,020 | 176,020 | 4 | 0 |
| tb_oversub | 2,420 | 2,118 | 3 | 0 |
| tb_pull | 1,020 | 1,077 | 3 | 0 |
| tb_resets | 386 | 356 | 3 | 0 |
| tb_smoke | 420 | 432 | 3 | 0 |
| tb_storm | 24,022 | 13,416 | 3 | 0 |
| tb_stormline | 24,820 | 10,787 | 3 | 0 |
| tb_stormreset | 16,064 | 6,684 | 3 | 0 |
| tb_stormwrite | 19,524 | 15,779 | 4 | 0 |
| tb_table | 442 | 866 | 3 | 0 |
| tb_tenantclear | 20,179 | 26,155 | 51 | 0 |
| tb_tenantline | 160,208 | 160,208 | 13 | 0 |
| tb_tenantmove | 2,642 | 16,336 | 11 | 0 |
| tb_tenantreset | 4,563 | 4,717 | 11 | 0 |
| tb_vlan | 2,426 | 2,142 | 3 | 0 |
| tb_vlanfifo | 1,620 | 2,403 | 3 | 0 |

`tb_tenantline` sends 64-byte frames at line rate on all eight ports, first
every frame of one tenant, then frames of 13 tenants round robin with
floods, and every counter of every tenant was exact:

```
one_tenant:   every port received 1,487,946 to 1,488,095 frames/s (99.99 to 100.00%), sent 1,487,930 to 1,488,095 (99.99 to 100.00%)
many_tenants: every port received 1,487,946 to 1,488,095 frames/s (99.99 to 100.00%), sent 1,487,853 to 1,488,010 (99.98 to 99.99%)
```

`tb_linerate` gave the figures of release 1.1 within a few frames a
second: in the 64-byte phase every port received 1,487,946 to 1,488,095
and sent 1,487,938 to 1,488,094 frames/s, and in the mixed phase every
port received at 99.99 to 100% and sent at 99.81 to 99.99% of its line
time. `tb_tenantclear` made 48 read-and-clears in mid-traffic, and the
sum of each tenant's reads equals the model's total. In `tb_tenantmove`
VLAN 10 of all eight ports moved to another tenant under 64-byte floods,
and the counts of the two tenants, which share frames classified around
the write, were checked together. `tb_tenantreset` read a snapshot as soon
as SPI allowed after a core_clk, a receive, a transmit and a table reset.

The storm cases report their flood-limit decisions:

```
tb_storm:      13358 judges, 10029 drops, 32 writes, 16 enabled settings held to B + k R
tb_stormline:  24820 judges, 17522 drops, 32 writes, 16 enabled settings held to B + k R
tb_stormreset:  8236 judges,  6605 drops, 48 writes, 32 enabled settings held to B + k R
tb_stormwrite: 13021 judges,  3745 drops, 464 writes, 400 enabled settings held to B + k R
```

## Release checks and faults

Line coverage is 97.5% of 3,499 RTL lines (floor 90%); `tenant_stats`
reaches 97.3% and `tenant_row` 90.5%. The block RAM model, the gate-level
smoke test on the netlist of `make synth` and the four-state run pass. The
fault table has 24 rows: 22 were run and caught, among them F024 (draw 7,
a dropped negation in the tenant unit's sent register, caught by the unit
case `hazard_single`), and F006 and F015 stay marked equivalent and were
not run.

## Not run

`make model` was not run for this release; the table and its models are
unchanged since 65448eb. `switch_core` alone was timed on the integration
commits, not on 9f26cc7 (`tenant-integration-2026-12-22.md`).
