# Top-level testbench of the tenant policer, 2026-12-23

The top-level testbench checks the policer through `police.txt`, which the
RTL writes in every run. The checker replays the whole trace through
`swmodel.police`, aligns each port's classified frames with its `JUDGE`
lines, bounds the judges' cycles by the frames' times, takes a policer drop
into the decision and the flood-limit alignment, and compares counter 18,
`DROP_POLICE` and `DROP_POLICE_BYTES` with the model. Five cases were added
(testbench manual, section Cases). Every run below used `TB_JOBS=3` on a
machine shared with other jobs, at a load of about 8.

## The merged branch stops at 68 ns

On b6abdf1, the testbench merged with the integration of 4385ce1 and the
model of 3708c70, every case of the switch stops in its first cycles:

```
[68000000] %Error: ingress_police.sv:602: Assertion failed in tb_top.dut.core.receive.police: ingress_police: sweep flag 0 in cycle 0
121 failed, 39 passed, 9 skipped in 96.74s (0:01:36)
```

The policer's simulation checks run from the first clock edge, while at the
top level the core_clk reset is asserted only some cycles later, so the
check of the sweep flag against the trace's cycle count fails before any
reset. A second fault is in the register path. `egress` takes statistics
reads only up to counter 17, so every read of counter 18 is answered as
unmapped:

```
SPI r 2012 at 1943750 ns: status flags 0x2, expected 0x0
```

Both are outside the testbench. To check the testbench itself, the suites
ran on a copy of that tree with two lines changed and nothing committed:
the policer's check block waits for its first reset (`if (!rst &&
reset_seen)`, with `reset_seen` set by the rising edge of `rst`), and the
statistics decode of `egress` goes to counter 18 (`addr[4:0] <= 5'd18`).
Every figure below comes from that copy.

## Short suite

`TB_JOBS=3 python3 -m pytest -q tests/tb` gave 160 passed and 9 skipped
in 348 s. The skipped tests are `tb_policerate` and its eight checks,
which run in the long suite only. The same suite without the policer's
cases and checks (`-k "not police"`) gave 121 passed and 2 skipped in 271
s, so the policer's short tests added about 77 s at three jobs, on a
machine whose load varied between the two runs. The columns are the
frames that the PHY models sent, the policer's judges and drops from the
trace, the checker's problems and the wall time of the case.

| Case | Frames | Judges | Policer drops | Problems | Wall time |
|---|---|---|---|---|---|
| `tb_bufempty` | 1,586 | 1,586 | 0 | 0 | 25 s |
| `tb_drift` | 164 | 164 | 0 | 0 | 16 s |
| `tb_ecc` | 24 | 24 | 0 | 0 | 27 s |
| `tb_faults` | 98 | 82 | 0 | 0 | 21 s |
| `tb_flood` | 75 | 75 | 0 | 0 | 24 s |
| `tb_flushlearn` | 2,420 | 2,420 | 0 | 0 | 25 s |
| `tb_linerate` | 580 | 580 | 0 | 0 | 26 s |
| `tb_oversub` | 68 | 68 | 0 | 0 | 20 s |
| `tb_policeline` | 6,608 | 6,608 | 3,690 | 0 | 56 s |
| `tb_policemove` | 836 | 836 | 586 | 0 | 24 s |
| `tb_policereset` | 2,000 | 1,471 | 797 | 0 | 30 s |
| `tb_policewrite` | 8,659 | 8,659 | 4,565 | 0 | 38 s |
| `tb_pull` | 124 | 113 | 0 | 0 | 30 s |
| `tb_resets` | 202 | 169 | 0 | 0 | 19 s |
| `tb_smoke` | 44 | 44 | 0 | 0 | 17 s |
| `tb_storm` | 2,422 | 2,422 | 0 | 0 | 24 s |
| `tb_stormline` | 4,980 | 4,980 | 0 | 0 | 23 s |
| `tb_stormreset` | 1,664 | 1,376 | 0 | 0 | 21 s |
| `tb_stormwrite` | 3,888 | 3,888 | 0 | 0 | 24 s |
| `tb_table` | 66 | 66 | 0 | 0 | 14 s |
| `tb_tenantclear` | 2,968 | 2,968 | 0 | 0 | 24 s |
| `tb_tenantline` | 1,168 | 1,168 | 0 | 0 | 30 s |
| `tb_tenantmove` | 836 | 836 | 0 | 0 | 18 s |
| `tb_tenantreset` | 4,860 | 4,300 | 0 | 0 | 28 s |
| `tb_vlan` | 266 | 266 | 0 | 0 | 16 s |
| `tb_vlanfifo` | 100 | 100 | 0 | 0 | 13 s |

Tenant 700 of `tb_policeline`, at 1,000 Mb/s with a burst of 3,000
bytes, passed 32,960 bytes in 263.6 us from its first drop (1,000.19
Mb/s), within the limits of 28,400 and 37,507 bytes. Tenants 16, 32 and
64 of the second phase were held to their rates as well (199.63, 244.36
and 287.17 Mb/s at 200, 250 and 300). The judges' cycles place the end of
the power-up reset between 12,717.9 and 13,796.0 ns, a window of 1.08 us.
In `tb_policereset` the stretches after the two core_clk resets start
0.80 to 1.93 us after the end of their releasing transfers.

## Long cases

`TB_LONG=1 TB_JOBS=3 python3 -m pytest -q tests/tb -k police` gave 45
passed and 1 failed in 439 s. The failure is the mixed run of the rate
case, below.

| Case | Frames | Judges | Policer drops | Problems | Wall time |
|---|---|---|---|---|---|
| `tb_policeline-long` | 160,208 | 160,208 | 102,961 | 0 | 286 s |
| `tb_policemove-long` | 2,998 | 2,998 | 1,885 | 0 | 28 s |
| `tb_policerate-long` | 9,733 | 9,733 | 5,197 | 1 | 93 s |
| `tb_policereset-long` | 19,280 | 12,987 | 9,248 | 0 | 93 s |
| `tb_policewrite-long` | 25,375 | 25,375 | 5,527 | 0 | 64 s |

In the long run of `tb_policeline` tenant 700 passed 1,000.01 Mb/s from
its first drop, and seven tenants of the round were held to their rates
over about 24 ms each:

| Tenant | R (Mb/s) | B (bytes) | Passed (bytes) | Mb/s | Limits (bytes) |
|---|---|---|---|---|---|
| 700 | 1,000 | 3,000 | 1,007,360 | 1,000.01 | 1,002,800 to 1,011,907 |
| 1 | 20 | 3,000 | 61,443 | 20.18 | 56,381 to 65,426 |
| 2 | 50 | 3,000 | 152,162 | 49.86 | 148,069 to 157,116 |
| 4 | 100 | 4,000 | 303,562 | 99.63 | 299,172 to 310,222 |
| 8 | 150 | 4,000 | 452,316 | 148.65 | 450,893 to 461,946 |
| 16 | 200 | 6,000 | 603,071 | 198.63 | 599,698 to 614,754 |
| 32 | 250 | 6,000 | 755,828 | 248.28 | 753,527 to 768,587 |
| 64 | 300 | 8,000 | 892,734 | 297.73 | 890,014 to 909,077 |

Ports 6 and 7 forwarded all 8,000 frames of their partners, and no copy
waited more than 20.02 us after the end of its frame. `tb_policewrite`
made 200 policer writes and 300 reads under traffic, and its 172 enabled
settings all met the burst bound.

The runs of the rate case, with P the bytes passed from the first judge to
the last and J the spread of the judges' delays:

| Run | Judges | P (bytes) | Mb/s | J from starts (ns) | J from ends (ns) | f | Limits (bytes) | Result |
|---|---|---|---|---|---|---|---|---|
| 10, 1,522, staggered | 1,298 | 4,566 | 18.26 | 10 | 10 | 0.000001% | -544 to 5,544 | pass |
| 100, 1,522, staggered | 1,298 | 27,396 | 109.59 | 10 | 10 | 0.0001% | 21,953 to 28,047 | pass |
| 1,000, 1,522, staggered | 1,298 | 252,652 | 1,010.62 | 10 | 10 | 0.012% | 246,894 to 253,073 | pass |
| 7,800, 1,522, staggered | 1,298 | 1,949,682 | 7,798.84 | 10 | 10 | 0.83% | 1,930,643 to 1,953,258 | pass |
| 7,800, 1,522, together | 656 | 249,608 | 1,998.00 | 211 | 211 | | 82 bursts of 8 judges, 2 passes each | pass |
| 7,000, 12,000, together | 1,304 | 1,760,954 | 7,048.61 | 211 | 211 | 0 | 1,735,069 to 1,762,551 | pass |
| 6,000, 10,000, staggered, mixed | 2,573 | 1,507,794 | 6,000.21 | 11,684 | 75 | 0 | 1,496,030 to 1,519,450 | fails J < 747 ns |

On copies of the same RTL with the refill tick planted at 24 and at 26
cycles, and the unit's own checks reporting instead of stopping, all four
runs checked against a 26-cycle tick fell outside their limits
(`test_rate_case_finds_planted_tick`, both passed).

The other 22 cases' long versions ran with the policer's checks too
(`TB_LONG=1 TB_JOBS=3 python3 -m pytest -q tests/tb -k "not police and not
planted_tick"`): 121 passed in 1,040 s, every case without a problem.

| Case | Frames | Judges | Policer drops | Problems | Wall time |
|---|---|---|---|---|---|
| `tb_bufempty-long` | 60,813 | 60,813 | 0 | 0 | 197 s |
| `tb_drift-long` | 2,420 | 2,420 | 0 | 0 | 21 s |
| `tb_ecc-long` | 24 | 24 | 0 | 0 | 26 s |
| `tb_faults-long` | 1,820 | 1,420 | 0 | 0 | 35 s |
| `tb_flood-long` | 384 | 384 | 0 | 0 | 32 s |
| `tb_flushlearn-long` | 24,020 | 24,020 | 0 | 0 | 37 s |
| `tb_linerate-long` | 176,020 | 176,020 | 0 | 0 | 215 s |
| `tb_oversub-long` | 2,420 | 2,420 | 0 | 0 | 24 s |
| `tb_pull-long` | 1,020 | 931 | 0 | 0 | 25 s |
| `tb_resets-long` | 386 | 353 | 0 | 0 | 15 s |
| `tb_smoke-long` | 420 | 420 | 0 | 0 | 17 s |
| `tb_storm-long` | 24,022 | 24,022 | 0 | 0 | 48 s |
| `tb_stormline-long` | 24,820 | 24,820 | 0 | 0 | 41 s |
| `tb_stormreset-long` | 16,064 | 12,891 | 0 | 0 | 58 s |
| `tb_stormwrite-long` | 19,524 | 19,524 | 0 | 0 | 49 s |
| `tb_table-long` | 442 | 442 | 0 | 0 | 17 s |
| `tb_tenantclear-long` | 23,009 | 23,009 | 0 | 0 | 87 s |
| `tb_tenantline-long` | 160,208 | 160,208 | 0 | 0 | 175 s |
| `tb_tenantmove-long` | 2,998 | 2,998 | 0 | 0 | 29 s |
| `tb_tenantreset-long` | 5,044 | 4,484 | 0 | 0 | 31 s |
| `tb_vlan-long` | 2,426 | 2,426 | 0 | 0 | 52 s |
| `tb_vlanfifo-long` | 1,620 | 1,620 | 0 | 0 | 29 s |

## Faults found on the way

On an earlier copy, built from the integration before the unit's
`trace_use` call was wired and with that call added in stage A, the first
replay model reported a request judged just before a core_clk reset whose
pending entry the reset cleared, so it never had a `USE` line.
`tb_stormreset`, `tb_tenantreset` and `tb_policereset` failed on it:

```
policer trace disagrees with the model: line 8216: request of pending index 16 has no USE before the CLEAR at line 8218: '12887 322189 JUDGE 5 2 117 REQUEST 16 PASS 0'
```

The model of 3708c70 keeps such requests at a `CLEAR`, and the three cases
pass with it.

In the long run of `tb_policeline` a copy on port 7 waited 20,018.6 ns
after the end of its frame, against a first bound of 20 us. The largest
wait of ports 6 and 7 stayed at 19.8 to 20.0 us from the first eighth of
the phase to the last, so the output kept pace with its source. A copy
waits up to the latency of a long copy (about 8.4 us) plus the 11.7 us by
which a 1,522-byte frame outlasts a 64-byte one, and the bound is now 25
us.

| Check | Before | After |
|---|---|---|
| `tb_stormreset`, `tb_tenantreset`, `tb_policereset` (short) | 1, 2 and 1 unpaired requests at a `CLEAR` | pass (model 3708c70) |
| `test_policeline_exercised` (long) | copy waited 20,018.6 ns, bound 20 us | pass, bound 25 us |

## Not met or not checked

The mixed run of the rate case fails its limit on J. The policing manual
takes J from the starts of the frames, which for lengths of 64 to 1,522
bytes includes the 11.66 us between the shortest and the longest frame,
while the limit of 747 ns is that of the judges' jitter. Measured from the
ends of the frames J is 75 ns, and the run's bytes lie within its limits.

The run at 10 Mb/s checks its upper limit only. In 2 ms its refill of 2,500
bytes is below the B + 1,522 = 3,044 bytes of the lower limit, which is
-544 bytes, so a policer that never refilled would pass it. The replay
checks every refill of that run.

The start of the policer's cycles is known from the pins only to within
about 1.1 us, and after a reset over SPI to a window of 5 us that is the
testbench's own. A test of the counter 18 decode through the pins fails
on the committed RTL, as above.
