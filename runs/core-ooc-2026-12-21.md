# switch_core out of context at 133 MHz

`switch_core` was synthesized alone with Yosys (`synth_ecp5 -nowidelut`)
and placed and routed with nextpnr-ecp5 out of context against 133 MHz, a
third above core_clk, with the default placer, one seed a run and at most
three runs side by side:

```
make ooc UNIT=switch_core FREQ=133 SEED=n
```

The first three runs used the target itself. The later ones ran the same
Yosys and nextpnr commands on a copy of each commit and also wrote the SDF
and the routed netlist, so that every endpoint over 7.52 ns could be
listed, not only the one path that nextpnr prints. The last commit was
then run once more with `make ooc` on seed 1 and gave the same 125.88 MHz
as the copy. The listing script is not part of the repository.

## Runs

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 6b700a7 | release RTL (that of 65448eb) | 94.68 | 114.29 | | |
| 993dd0d | recall compare from a register | 105.39 | | | |
| 709c9a7 | free list with three prefetched cells | 112.45 | | | |
| b898a7e | receive statistics grant registered | 127.39 | 110.83 | | |
| b66c12b | decision counts registered, flush through stage A | 116.05 | 115.96 | | |
| b1f112a | VLAN data, statistics requests, decision room and pending flag registered in ingress | 105.37 | | | |
| 8c58ebd | transmit snapshot, statistics sum and ring write registered | 121.89 | 101.85 | | |
| dc4316f | `alloc_valid`, `ready` and the ring's empty flag registered (with 440e10f, pending flag from the fill) | 126.34 | 126.28 | 126.29 | |
| d8cc776 | `BUF_FREE` count registered, queue limits judged per queue | 125.88 | 126.06 | 124.55 | 124.89 |

Every figure is a miss of 133 MHz. A run reports one worst path, and a fix
often let the placer move the worst path elsewhere, which is why some rows
fall below the one before. The number of endpoints over 7.52 ns tells the
progress better: 35 and 147 at b898a7e (seeds 1 and 2), 2 to 5 at dc4316f,
and 17, 46, 24 and 13 at d8cc776, now all between 7.52 and 8.03 ns.

| Commit, seed | Worst path | ns | Logic, routing |
|---|---|---|---|
| 6b700a7, 1 | VLAN table block RAM output through the recall compare into `vlan_recall` | 10.56 | 5.18, 5.38 |
| 6b700a7, 2 | free list prefetch count into the ring's read enable | 8.75 | 1.91, 6.84 |
| 993dd0d, 1 | free list prefetch count into the ring's read enable | 9.49 | 1.91, 7.58 |
| 709c9a7, 1 | egress queue `e1_low` into `e2_admit` | 8.89 | 2.16, 6.74 |
| b898a7e, 2 | VLAN table block RAM output into the VLAN read answer | 9.02 | 4.82, 4.20 |
| b66c12b, 1 | VLAN table block RAM output into the VLAN read answer | 8.62 | 4.82, 3.80 |
| b1f112a, 1 | walker state into the ring's write enable | 9.49 | 1.37, 8.12 |
| 8c58ebd, 2 | walker state through `ready` into the ring's read enable | 9.82 | 1.37, 8.45 |
| dc4316f, 3 | free count adder into the `BUF_FREE` answer | 7.92 | 2.43, 5.48 |
| d8cc776, 3 | classifier receive word into its frame record | 8.03 | 1.65, 6.37 |

```
6b700a7 seed 1:  clk-to-q  4.10  4.10 Source receive.tenant_map.entry.0.2.DOA3
                 setup     0.00 10.56 Source receive.vlan_recall_TRELLIS_FF_Q_7.DI
                 ERROR: Max frequency for clock 'clk': 94.68 MHz (FAIL at 133.00 MHz)
d8cc776 seed 1:  clk-to-q  0.40  0.40 Source receive.port[7].classifier.head_valid_..._TRELLIS_FF_CE.Q
                 setup     0.00  7.94 Source receive.port[7].classifier.head_valid_..._TRELLIS_FF_DI.DI
                 Info: 1.65 ns logic, 6.29 ns routing
                 ERROR: Max frequency for clock 'clk': 125.88 MHz (FAIL at 133.00 MHz)
```

At d8cc776 `make ooc` counted 14,661 LUT4 and 13,127 flip-flops for the
unit. The whole design synthesized to 28,487 LUT4, 2,686 CCU2C, 28,987
flip-flops and 154 block RAMs (release: 28,704, 2,598, 28,593 and 154),
and `make synth pack` passed.

## Causes and fixes

Most of the paths had little logic and long routes, because the core
spreads over the device and a signal from a classifier, the VLAN table or
the free list had to cross it and then fan out into wide enables. Each fix
puts a register at the crossing or ahead of the fanout.

The VLAN table has no output register, so its 4.10 ns clock to output
started the worst path twice, first into the recall compare and then into
the register answer and the classifiers. Port A data is now registered
once for every user. The recall compare then runs from that register,
three cycles ahead of the write, and an assertion checks at every VLAN
write that the recall equals the one computed from the replaced entry.
Lookups and VLAN reads take one cycle more.

The free list reads its ring on registered state alone and keeps three
prefetched cells, so the late take of ingress reaches only the prefetch
registers. An assertion checks in every cycle that two cells held or on
their way stay two while the ring holds a cell, and the new free list
testbench takes a cell in every cycle until the list is empty. The ring
write and the free count behind `BUF_FREE` are registered, and so are
`alloc_valid`, `ready` and the ring's empty flag, each with an assertion
against what it stands for.
An empty list now offers a returned cell seven cycles after the walker
accepts its frame, one more than before, and `BUF_FREE` is one cycle old.

The receive statistics grant is registered and selects the waiting
request one-hot in the next cycle, so a port gets at most one update
every three cycles. The statistics sum is registered before the block RAM write, with
a third forwarding stage, and the transmit accumulators of one port are
taken together into a snapshot that is written out a counter a cycle.

In ingress, the drop counts leave stage B in registers and the decision
room is registered. Stage B refills only in the cycle after it empties, so
two decisions are at least two cycles apart, which an assertion checks, and a port
counted in the previous decision waits one cycle. A flush now takes the
pending entries through stage A as table drops, which removed the read of
the pending LUT RAM from the paths into the classifiers' counters. The
statistics requests leave ingress from a register a port, and the pending
flag is registered from the fill with the late request and load in its
last gate.

The queue limit check in `egress_queue` judged the queue chosen by
`e1_low` after the multiplexers of its room and pointers, so `e1_low`
fanned out into all eight ports' compares. Both queues are now judged and
`e1_low` picks the result last, with the logic unchanged. That file is
outside the unit's own files and was changed only for this.

## Where it stops

At d8cc776 the endpoints over 7.52 ns lie on these paths, all within
0.5 ns of each other:

- the classifier's receive word handling in `ingress_port`, from the
  frame state through the handoff decision into the enables of the
  128-bit row and slot registers (7.94 to 8.03 ns, 6.3 ns of it routing),
  worst on all four seeds
- the completion multiplexer of ingress, from a classifier's record into
  the request register (7.92 ns on seed 2)
- port B of the VLAN table through its write bypass into the egress
  reader (`d6_vlan`, up to 7.81 ns)
- the egress queue, from `e1_cells` into `e2_admit` (7.95 ns on seed 4),
  and its descriptor RAM into the reader (7.60 ns)
- the shared buffer's RAM (7.75 ns) and, on one earlier run, its ECC
  encoder (7.92 ns)

The first is the largest group and lies wholly in `ingress_port`, where
the per-port flood limiter is to be added. The receive FIFO word would
have to be registered before its decode, or the handoff enable
duplicated, and that changes the classifier's timing against the FIFO.
It was left to be done with the limiter. The completion multiplexer has
two LUTs, and the rest is the route from the classifier. A register
inside it only helps if the multiplexer is split in two with the record
held a cycle longer, which was not done. The others are in files of other
work (the VLAN table's port B and the egress reader) or in the buffer.

## Tests

`make lint`, the unit testbenches (`python3 -m pytest -q -n 3 tests/unit`,
8 passed) with their planted faults, the short top-level testbench (45
passed), the other pytest suites (350 passed, including the three fault
table rows of CI) and `make synth pack` passed on 33c9a4f. Fault rows
F008, F017 and F018, which lie in the changed files, were run and caught.
F008 was moved to its rewritten line.

The top-level testbench does not pass with `pytest -n 3`, because the
xdist workers build and run the same case folders at once. It was run
without `-n`, with `TB_JOBS=3`.

## Not checked

The full device was not routed, so the effect on the four release seeds
is not known. The long top-level cases, the planted-fault table beyond
the rows named above, the line coverage, the four-state run and the
gate-level test were not run. The latencies in the microarchitecture
manual that grew by a cycle (lookup, VLAN read, refill) follow from the
RTL and were not measured apart from the refill.
