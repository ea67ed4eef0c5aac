# Tenant policer in ingress and the register path

`ingress_police` sits in `ingress` as `police`. It takes a judge in the
cycle after every completion grant whose record is a classified frame, both
a table request and a frame that completion releases as `DROP_BUFFER` or
`DROP_TABLE`. The judge carries the tenant, port and length of the
completion mux (`chosen_desc`, `chosen_length`), and the length is the byte
count of the frame's receive event. A request also carries its pending index. The
verdict of a request is written into a 32 x 1 LUT RAM at that index and is
read with the pending entry when stage A loads it. A drop verdict is the
last term of `a_release`. Stage B counts such a frame as `RX_DROP_POLICE`
and raises `add_police`, the fifth decision count of the classifier, which
reaches the statistics as receive code 12 (port counter 18). The frame has
no flood-limit judge and is not counted as filtered, while port counter 10
still counts a hit outside the VLAN.

Page 0x3 passes the register bridge into core_clk, `core_regs` into
`ingress`, and the ingress slave into the unit through a decoded flop
(`take_police`), as every other access there does. The unit's refusal
becomes `reg_rsp.refused`, which the register handshake returns with the
answer. The mgmt end reports it exactly as an access to a domain in reset,
with status bit 0, no error and read data zero. The unit's `sweeping`
leaves `switch_core` as `police_sweeping` and is synchronized in
`mgmt_regs` with the other status bits, and `STATUS` bit 0 reads
`core_in_reset || core_in_sweep`.

Completion is also closed while `sweeping` is set. In the device the clear
of the tenant counters holds completion through the same cycles, so the
term changes nothing there. The unit must never take a judge during its
sweep, and the ingress unit testbench models the clear of the counters in
only one case.

In simulation a valid bit of each pending entry is cleared when completion
writes the entry and set by its verdict, and stage A must find it set
whenever it pairs the entry with an answer. Stage A calls
`police.trace_use` for every entry it retires, which Verilator 5.046
accepts as a hierarchical task call. An assertion stops an ingress
simulation when a policer access is not answered within 16 cycles of
`reg_req.valid`. On f54b04e both checks were seen to fail on a planted copy
of `ingress.sv`, the first with the verdict's bit set at the next index
(274 errors in case `line_rate` of the ingress testbench), the second with
its bound lowered to 8 cycles in the probe of section `Register path`:

```
%Error: ingress.sv:808: Assertion failed in ingress_tb.dut: ingress: pending entry 0 paired with an answer before its verdict
%Error: ingress_bound.sv:824: Assertion failed in probe_path.receive: ingress: policer access 301c not answered within 16 cycles
```

## Checks

| Check | Commit | Result |
|---|---|---|
| `make lint` | f48b0cc, f54b04e | no warning |
| `TB_JOBS=2 python3 -m pytest -q tests/tb` | 5d71937, first unit fba6b9d | 121 passed in 532 s |
| `TB_JOBS=2 python3 -m pytest -q tests/tb` | 42c8b0e, unit cd60b5a | 89 failed, 32 passed in 153 s |
| `TB_JOBS=2 python3 -m pytest -q tests/tb` | f48b0cc with the unit's cycle checks held until its first reset, not committed | 121 passed in 475 s |
| `TB_JOBS=2 python3 -m pytest -q tests/tb` | f54b04e | 89 failed, 32 passed in 116 s |
| `python3 tests/unit/core_ingress/run.py --jobs 1` | f48b0cc | 47 passed, 7 failed, every planted fault caught |
| `python3 tests/unit/core_storm/run.py --jobs 1` | f48b0cc | 25 passed |
| `python3 tests/unit/mgmt/run.py --jobs 1` | f48b0cc | 49 passed, 2 failed |
| `python3 tests/unit/core_tenant/run.py --jobs 1` | f48b0cc | 34 passed |
| `python3 tests/unit/core_ingress/run.py --no-faults --jobs 2` | 4385ce1 | 24 passed, the same 7 failed |
| `python3 tests/unit/mgmt/run.py --jobs 2` | 4385ce1 | 49 passed, the same 2 failed |
| `python3 tests/unit/core_storm/run.py --jobs 2` | 4385ce1 | 25 passed |
| `python -m swmodel.police` on the traces of eight ingress unit cases | f48b0cc, `swmodel/police.py` of 3708c70 | 0 mismatches in 513 judges |

The top-level suite fails on the policer of cd60b5a and later because its
simulation checks run from the first clock edge. In the top-level testbench
core_clk runs for a while before the reset tree first asserts `rst`, and
all flops start at zero in Verilator, so the sweep-flag check of the unit
fires with the unit never yet reset:

```
[68000000] %Error: ingress_police.sv:600: Assertion failed in tb_top.dut.core.receive.police: ingress_police: sweep flag 0 in cycle 0
```

With those checks held until the unit's first reset, in a copy of
`ingress_police.sv` that was not committed, all 121 tests pass, so the
shadow of every bucket and the other checks of the unit hold in every
top-level case with every tenant disabled.

The seven failures of the ingress unit runner are `priority_tagged`,
`table_not_ready`, `outside_vlan`, `dest_source`, `line_rate`,
`storm_refill` and `storm_core_reset`. Each sends frames within 1,024
cycles of a reset, and the testbench's model of the tenant counters is
ready at once, while the counters of the device clear for 1,030 cycles.
With completion held through the sweep those frames complete later than the
cases expect. In a copy without that term the seven cases pass their own
checks, but the unit reports a judge during its sweep in each of them (3 to
116 times), and the replay of such a trace reports the judges ahead of its
`CLEAR`. The cases pass only once the testbench models the clear of the
counters after every reset. The two failures of the management runner are
`mgmt_tb unmapped` and `bridge_tb bridge_decode`, which take 0x3000 as an
unmapped address. It is now the policer of tenant 0, and page 0x7 is the
nearest unmapped one.

## Register path

Two probes outside the repository, run on f54b04e, drive the unit alone,
and the register handshake, `core_regs` and `ingress` together. An access
taken in cycle 1,022 or 1,023 after a reset is refused and one taken in
cycle 1,024 or 1,025 is performed. Through the handshake, an access during
the sweep is answered exactly as one while the core is in reset (refused,
no error, data zero), and rate, burst, refused writes, the tokens of a full
bucket and offset 3 answer as the register table of the plan gives.
`take_police` follows `reg_req.valid` by exactly one cycle in every access.

| Access | Cycles |
|---|---|
| unit alone, `reg_valid` to `reg_done`, performed, judges every other cycle, every phase | 8 to 11 |
| unit alone, refused or rejected | 1 |
| `ingress`, `reg_req.valid` to `reg_rsp.ready`, no judges | 3 to 12 |
| `ingress`, bound of the assertion | 16 |

The unit adds two cycles at the ingress boundary, so a performed access is
answered by `ingress` within 13 cycles under judges every other cycle.

## Timing out of context

`make ooc UNIT=ingress FREQ=133 SEED=n BUILD=build/ooc-sn`, seeds 1 and 2
side by side, the base from a clean export of 742fa52, and `make ooc
UNIT=switch_core FREQ=133 SEED=n`. Both units take `tenant_stats` of
a6823e5 (merged in e37bfab) and the policer of 4499b5e. The later policer
commits up to 16f9068 (merged in f54b04e) change only its simulation checks
and comments. Logic cells are nextpnr's `TRELLIS_COMB`, and FF and DP16KD
the Yosys counts.

| Unit | Commit | Logic cells | FF | DP16KD | MULT18X18D | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|---|---|
| `ingress` | 742fa52 | 5,639 | 5,837 | 7 | 0 | 144.95 / 136.43 |
| `ingress` | f48b0cc | 6,799 | 7,061 | 12 | 1 | 145.43 / 134.46 |
| `switch_core` | f0c6b4a | 20,096 | 16,697 | 97 | 0 | 123.33 / 124.56 |
| `switch_core` | 742fa52 | 20,093 | 16,697 | 97 | 0 | 125.83 / 130.48 |
| `switch_core` | a6823e5, tenant counters 13 and 14 | 20,618 | 17,180 | 102 | 0 | 124.70 / 124.55 |
| `switch_core` | f48b0cc | 21,791 | 18,408 | 107 | 1 | 114.72 / 114.68 |

```
ingress f48b0cc seed 1:     port[1].classifier kind flop -> police.r_op,      6.88 ns, 1.84 logic, 5.04 routing
ingress f48b0cc seed 2:     port[2].classifier done_grant -> police.r_op,      7.44 ns, 1.84 logic, 5.60 routing
ingress 742fa52 seed 1:     port[4].classifier rx_pop flop -> its CE,          6.90 ns, 1.65 logic, 5.24 routing
switch_core f48b0cc seed 1: regs.ingress_held -> receive.policy_recall LSR,   8.72 ns, 1.94 logic, 6.78 routing
switch_core f48b0cc seed 2: police.fields_ram DOB8 -> police.fields_ram DIA8,   8.72 ns, 1.44 logic, 7.28 routing
```

`ingress` meets 133 MHz on both seeds. Its worst path is now the judge from
the classifiers' completion flops through the completion mux and the choice
of stage I into the unit's stage R register, eight LUT stages deep.

`switch_core` falls from 123.33 / 124.56 MHz on f0c6b4a to 114.72 / 114.68
MHz. The rows of 742fa52 and a6823e5 are from the record of the policer
counters in the tenant receive row, placed on the same day, and the
counters alone cost 1.13 and 5.93 MHz there. The rest of the loss, 10.0
and 9.9 MHz against a6823e5, comes with the policer and its connection. On
seed 1 the worst path is the one of f0c6b4a seed 1, from the held request
of `core_regs` through the port policy compare into the reset of the
recall flops, with the same seven LUTs and 0.61 ns more routing. The
unit's register slave reads the same held request fields (`reg_req.addr`,
`wdata`, `write`), so their loads grow, and `switch_core` grows by 1,173
logic cells, 1,228 flops and five block RAMs against a6823e5, which
spreads the placement.

On seed 2 the worst path is inside the policer. A register write reads its
tenant's fields from port B of the field RAM, merges the new field in stage
E and writes the word back through port A in the same cycle, three LUTs
from the RAM's output register to its data input. The LUTs sit far from the
two DP16KD of the field RAM, and the four nets take 7.28 ns. In `ingress`
alone the same loop is not among the worst paths. Registering the merged
word before the port A write, or placing the unit's block RAMs beside its
logic, would shorten it. Neither was tried, and the unit's source was not
changed here.

## Not run

`make synth` and `make pack` of the whole device, its route, the crossing
and hold checks, the release checks and the planted-fault table were not
run. The crossing list gains `answer_refused` of the register handshake and
the sweep flag in the status synchronizer of `mgmt_regs`. No test of the
repository performs a policer access, enables a tenant or reads port
counter 18, so the drop path, the receive code and the counter are checked
only by the unit runners' compile and by the reasoning above. The probes
judged no frame of an enabled tenant either. The pin logs were not compared
with those of 742fa52 cycle for cycle. `STATUS` bit 0 now stays set for
10.24 us after every core_clk reset, so the stimulus that polls it waits
that much longer.
