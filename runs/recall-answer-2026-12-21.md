# Answer time of a write that recalls

The microarchitecture manual gave 21 cycles for the answer of a write that
recalls and 12 for a VLAN write that recalls nothing, and the
specification about 210 ns. No run had measured them. The ingress unit
testbench only failed a write answered more than 24 cycles after the
testbench began it. Its recall case now prints, for each kind of write, the
cycles from the one in which `reg_req.valid` is high to the one in which
`reg_rsp.ready` is high. Port units are modelled as busy for 10 cycles
after each recall.

The case was run with `python3 tests/unit/core_ingress/run.py --jobs 2`
on the RTL of 65448eb, which this change leaves as it is. All 31 entries
passed, among them the 13 planted faults, each caught.

```
PASS recall seed 1
    recall: VLAN write that recalls answered 20 to 20 cycles after reg_req.valid, port units busy for 10 cycles
    recall: VLAN write that recalls nothing answered 11 to 11 cycles after reg_req.valid, port units busy for 10 cycles
    recall: port write that recalls answered 14 to 14 cycles after reg_req.valid, port units busy for 10 cycles
    recall: port write that recalls nothing answered 5 to 5 cycles after reg_req.valid, port units busy for 10 cycles
```

| Write | Manual before | Measured (cycles) | At 100 MHz |
|---|---|---|---|
| VLAN entry, recalls | 21 | 20 | 200 ns |
| VLAN entry, recalls nothing | 12 | 11 | 110 ns |
| `PORT_MODE` or `PORT_PVID`, recalls | not given | 14 | 140 ns |
| `PORT_MODE` or `PORT_PVID`, recalls nothing | not given | 5 | 50 ns |

The manual's figures are one higher, as is the count of the testbench's
24-cycle check, which begins in the cycle before `reg_req.valid` (at 16
busy cycles below it reported 27 where this record counts 26). That check
therefore holds the answer to 23 cycles by the count of this record. The
manual and the specification now give the measured figures.

The busy time of the model was changed for three runs that were not
committed.

| Busy cycles | VLAN write that recalls | Port write that recalls | Result |
|---|---|---|---|
| 8 | 18 | 12 | pass |
| 9 | 19 | 13 | pass |
| 10 (committed) | 20 | 14 | pass |
| 16 | 26 | 20 | fail, `write 4040 answered after 27 cycles` |

A cycle of busy time adds one to the answer of a write that recalls, and a
write that recalls nothing is answered after 11 or 5 cycles whatever the
busy time.

The port unit testbench gives the busy time of the real port unit. Its
recall test reported a longest recall of 9 cycles on seeds 1, 2 and 3
(`longest recall 9 cycles`, with 18 to 22 frames cut and 71 to 79 dropped
in the transmit FIFO). That count begins with the cycle in which
`tx_recall` is high, and `tx_recall_busy` is registered from it, so the
port unit is busy for 8 cycles, two fewer than the model. A VLAN write
that recalls is then answered after 18 cycles (180 ns), as the run at 8
cycles above shows.

Not checked: the port unit testbench accepts a recall of up to 16 cycles
by its count (15 of busy time), which would answer a VLAN write after 25,
so the two unit bounds together do not give the 24-cycle bound of the
interface manual. Only the measured 9 do. The answer time through the pins was not measured, because
the top-level checker allows 2 us between the end of the SPI write and
the last copy of the old tenant.
