Tenant policing
===============

Each of the 1,024 tenants has a token bucket with a committed rate R, a
burst B and an enable. The bucket judges every classified frame of its
tenant, from every port, unicast and flooded alike, and charges it the
bytes that the frame adds to ``RX_BYTES``. A frame that finds too few
tokens is dropped and counted in two tenant counters, ``DROP_POLICE`` for
its frames and ``DROP_POLICE_BYTES`` for their bytes, and in counter 18 of
its receiving port. Every tenant is disabled after a core_clk reset, and a
disabled tenant's frames all pass.

The buckets are kept by one unit, ``ingress_police``, inside ``ingress``.
It judges a frame in the cycle in which completion takes the frame's
record, beside the frame's table request, and the verdict waits with the
frame's pending entry until the decision on the table answer uses it. The
policer holds nothing back. It takes every judge that completion offers,
and no other unit waits for it. With every tenant disabled every verdict
is a pass, and the switch forwards, counts and times every frame as it
would without the policer.

Frames judged
-------------

A frame is judged once, by the tenant in its descriptor, which is the
tenant of its VLAN when it was classified. A frame classified before a
write that gives its VLAN to another tenant is therefore judged and counted
for the old tenant, as its tenant counters already are. Frames that are not
classified (receive errors, frames refused by the port mode or by the VLAN
membership) have no tenant and are not judged.

The charge L of a frame is the ``bytes`` field of its receive event, its
length from the DA to the FCS (64 to 1,522 bytes). ``RX_BYTES`` counts the
charge of every classified frame and ``DROP_POLICE_BYTES`` that of every
frame the policer drops, so software can bill the bytes that were not
policed as their difference. A frame released at completion counts there
whatever its verdict, because no verdict acts on it.

.. list-table:: Judge and outcome of a classified frame
   :header-rows: 1

   * - Path of the frame
     - Verdict used
     - Receive outcome
   * - released at completion for want of a free cell
     - no
     - ``DROP_BUFFER``, port counter 7
   * - released at completion, table not ready or flushing
     - no
     - ``DROP_TABLE``, port counter 8
   * - table request sent, flushed before its answer or answered with
       the wrong ``seq``
     - no
     - ``DROP_TABLE``, port counter 8
   * - table answer used, verdict drop
     - yes
     - ``DROP_POLICE``, port counter 18
   * - table answer used, verdict pass, mask empty once the source port
       is removed
     - yes
     - ``DROP_FILTER``, port counter 9
   * - table answer used, verdict pass, flood frame dropped by its port's
       flood limit
     - yes
     - ``DROP_FLOOD``, port counter 17
   * - table answer used, verdict pass, enqueued
     - yes
     - ``FORWARDED``

Every classified frame is judged, also one that completion releases, and a
frame that passes has spent its charge whatever happens to it later. A
frame that completion releases keeps the outcome of completion, because
completion decides it in the cycle of the judge, before any verdict exists.
Such a frame is counted by that outcome also when its verdict is a drop,
and it has then spent nothing. Among the frames decided on a table answer
the policer acts first. A frame that it drops is neither judged by a flood
limit nor counted as filtered. Port counter 10 still counts a hit outside
the VLAN when the policer drops the frame.

Two consequences follow from this order. First, a tenant's bucket depends
only on that tenant's frames and the ticks of their judges, not on the
buffer, the table or the flood limits that other tenants share. Second, a
frame that the policer drops spends no tokens of its port's flood limit, so
the excess of one tenant on a trunk cannot empty the limit on which the
other tenants of the port depend. A frame that its tenant passes and its
port's flood limit then drops has spent its tenant's tokens but none of the
flood limit's, because a flood limit that drops a frame leaves its own
bucket as it was.

The policer meters a tenant's frames ahead of the shared buffer, as an
ingress policer does. A frame that passes and is then released for want of
a free cell has spent its charge, and under congestion of the buffer the
tenant forwards less than R. A tenant that offers more than R and loses a
fraction q of its frames for want of a free cell forwards about (1 - q) R,
75 Mb/s at R = 100 when a quarter of its frames find no free cell. Those
frames are counted in ``DROP_BUFFER``.

A frame that the policer drops still makes its table request, because the
request leaves completion before the verdict. Its source address is
learned, as that of a frame dropped by a flood limit is, and its lookup
takes a table slot. The table is sized for every frame at line rate, so
this costs no capacity.

Bucket
------

.. list-table:: Fields of one tenant
   :header-rows: 1

   * - Field
     - Bits
     - Range written
     - Unit
   * - rate R
     - 13
     - 0 to 8,000
     - Mb/s
   * - burst B
     - 21
     - 1,522 to 2,097,151 when enabled
     - bytes
   * - enable
     - 1
     -
     -
   * - tokens T
     - 27, signed
     - -48,704 to 67,108,832
     - 1/32 byte

Time is counted in ticks of 25 core_clk cycles (250 ns at 100 MHz) from the
end of the last core_clk reset. A rate of R Mb/s carries R x 0.25 bits,
which is R/32 bytes, in a tick. The refill of a tick is therefore R tokens
of 1/32 byte and is not rounded. At the start of every tick each bucket is
refilled:

* an enabled tenant gets T = min(32 B, T + R),
* a disabled tenant gets T = 32 B.

A frame judged by an enabled tenant passes when T >= 0, and 32 L is taken
from T. Otherwise it is dropped and T is unchanged. A frame judged by a
disabled tenant passes and T stays at 32 B. The refill of a tick comes
before every judge of that tick, and judges and writes take effect one at a
time in the order in which the unit issues them.

The test T >= 0, rather than T >= 32 L, lets the bucket go below zero by at
most one frame, and T cannot fall below -32 x 1,522 = -48,704. Without it,
a tenant with B = 1,522 that sends 1,522-byte frames would find its bucket
full and waiting for the next frame, and every token refilled in that wait
would be lost at the cap. At 10 Mb/s the wait is up to one frame time on
the wire (12.3 us) in every 1.22 ms, already 1%.

Burst bound
~~~~~~~~~~~

Take any interval of length t that starts after the last write of a
tenant's registers, with the bucket at most full. The ticks that start
inside it number at most t / 250 ns + 1, and the refills add at most R t /
8 + R / 32 bytes, with R in Mb/s and t in us. Every frame that passes
leaves T at -32 L or above, and T at the end is at least -48,704. The bytes
of the frames that the tenant passes in the interval, and with them the
bytes forwarded for it, are therefore at most

   B + R t / 8 + R / 32 + 1,522 bytes.

The allowance of the rule is the last two terms, one frame of 1,522 bytes
and one tick of refill (at most 250 bytes). For example, with R = 100 and B
= 3,000, at most 3,000 + 12,500 + 3.1 + 1,522 = 17,025 bytes pass in 1 ms.

Long-run rate
~~~~~~~~~~~~~

The refill adds R/32 bytes a tick without rounding and the charge is exact.
Over any stretch in which no token is lost at the cap, the bytes passed
therefore differ from R t / 8 by at most the B + 1,522 bytes that the
bucket can hold or owe. The rate error comes only from tokens lost at the
cap, and from the oscillator, whose frequency error the rate shares. Tokens
are lost at the cap only while no frame uses them, which is intended for a
tenant that sends below its rate. The bounds below are for a tenant that
offers more than R.

The delay of a judge is the time from the end of its frame at the pins to
the cycle of the judge. It varies, because a frame waits in ingress for the
buffer writer and the completion round robin before it is judged. J is the
largest delay less the smallest among the judges considered. The refill
between two judges then differs from R/8 bytes a us of the time between
their frames by less than Delta = R (250 + J) / 8,000 bytes, with J in ns.

Burst that loses nothing
^^^^^^^^^^^^^^^^^^^^^^^^

Suppose that over every interval of w ns the judges of a tenant charge at
least R (w - G) / 8,000 bytes, for some G in ns. Once the tenant has
dropped a frame, no token is then lost at the cap while

   B >= R G / 8,000 + R / 32 bytes.

After a drop T is below zero. Before a later judge w ns on, with every
judge in between passed, T without the cap is below the refill of at most
w / 250 + 1 ticks less the charge of those judges, and so below R G /
8,000 + R / 32. Until the next drop the cap therefore never binds, and from
one drop to the next the same holds again.

A port at line rate sends a frame of L bytes every S = 8 (L + 20) ns, and
its judges keep that spacing within J. Ports at line rate with frames of
one length L, whatever their phases, thus meet the condition with G = S +
J, when together they offer at least R. The tenant then needs

   B >= R (8 (L + 20) + J) / 8,000 + R / 32 bytes.

The worst phase is that of ports whose frames arrive together, because
each gap is then a whole frame time. With frames of mixed lengths a port at
line rate charges at least L_min / (8 (L_min + 20)) bytes a ns over any
interval, less the time of one frame of the longest length and J. The same
burst, with S of the longest frame, therefore serves mixed lengths as long
as R is at most k x 1,000 x L_min / (L_min + 20) Mb/s for k ports, 762
Mb/s a port when the shortest frame is 64 bytes. Above that rate no burst is
derived for mixed lengths.

.. list-table:: Burst that loses nothing, frames at line rate, J = 0
   :header-rows: 1

   * - Ports
     - Frames (bytes)
     - R (Mb/s)
     - B (bytes)
   * - 1
     - 1,522
     - 987
     - 1,553
   * - 2
     - 1,522
     - 1,875
     - 2,950
   * - 4
     - 1,522
     - 3,750
     - 5,900
   * - 8
     - 1,522
     - 7,000
     - 11,013
   * - 8
     - 1,522
     - 7,800
     - 12,272
   * - 8
     - 64 to 1,522
     - 6,000
     - 9,440

Below this burst the rate of a tenant depends on the phases of its ports.
Eight ports whose 1,522-byte frames arrive together with B = 1,522 give a
burst of eight judges every 12.336 us. The bucket holds at most 1,522 bytes
when a burst starts, so it passes the frames judged at T = 1,522 and T = 0
and drops the other six, 1,974 Mb/s or 25.3% of R = 7,800. Ports of other
phases, or whose clocks drift against each other, fall between that case
and evenly spaced judges.

Small bursts
^^^^^^^^^^^^

Below the burst of the previous section the error of the rule is bounded
only for frames of one length L whose judges fall at even spacing g
within J, L / g being above R. Eight ports of one clock started 1,542 ns
apart with frames of 1,522 bytes are such a case. Let r = R / 32 bytes, a
= r g / 250 ns the mean refill between judges and s = L - a > 0 the excess
of each frame. The refill over any run of judges differs from its mean by
less than Delta. Levels below are in bytes.

* A run of passes begins after a drop, where T was below zero. At its
  j-th judge the level without the cap is below L - j s + Delta. The run
  therefore loses at most L + Delta - B - s bytes at the cap, and nothing
  when B >= L + Delta.
* Once the cap has bound, T stays above B - Delta - k s for the next k
  judges, and the run goes on to pass at least (B - Delta) / s frames.

The loss is at most s (L + Delta - B - s) / (L (B - Delta)) of the bytes
passed, and at most f = (L + Delta - B)^2 / (4 L (B - Delta)) for any s.
For B >= L + Delta f is zero, and for B <= Delta the rule bounds nothing.
The worst case is L = B = 1,522 at the highest rate that a tenant can
exceed. Eight ports at line rate with frames of 1,522 bytes carry 8 x 1,000
x 1,522 / 1,542 = 7,896 Mb/s of charge.

.. list-table:: Bound f at L = B = 1,522 for evenly spaced judges
   :header-rows: 1

   * - R (Mb/s)
     - Delta at J = 0 (bytes)
     - f at J = 0
     - f at J = 100 ns
   * - 10
     - 0.31
     - 0.000001%
     - 0.000002%
   * - 100
     - 3.1
     - 0.0001%
     - 0.0002%
   * - 1,000
     - 31.3
     - 0.011%
     - 0.021%
   * - 4,000
     - 125
     - 0.18%
     - 0.37%
   * - 7,800
     - 243.8
     - 0.76%
     - 1.62%
   * - 7,896
     - 246.8
     - 0.78%
     - 1.67%

The bound stays below 1% while R (250 + J) stays below 2.2 x 10^6, which
is J below 29 ns at R = 7,896 and below 160 ns at R = 5,376. The error of
the rule is below 1% for frames of one length at even spacing within that
J, and for every burst of at least L + Delta. It is not bounded for frames
of mixed lengths at a burst below that of the previous section. Evenly
spaced judges with mixed lengths at B = 1,522 can pass several percent
less than R (design review manual, section Review of the tenant policer).

Registers
---------

Tenant t has four addresses at 0x3000 + 4t, in core_clk. The register
bridge and the core decoder send page 0x3 to ``ingress``, which answers
every address of it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``POLICE_RATE``
     - RW
     - 0
     - 12:0 rate R in Mb/s
   * - 1
     - ``POLICE_BURST``
     - RW
     - 0
     - 20:0 burst B in bytes, 31 enable
   * - 2
     - ``POLICE_TOKENS``
     - RO
     - 0
     - 31:0 tokens T in 1/32 byte, two's complement
   * - 3
     - none
     -
     -
     - answers with an error

A write is refused when ``POLICE_RATE`` is above 8,000, when any of bits
30:21 of ``POLICE_BURST`` is set, or when ``POLICE_BURST`` sets the enable
with a burst below 1,522. A refused write changes nothing and is answered
with an error, which sets status bit 1, and so are a write to
``POLICE_TOKENS`` and any access to offset 3. No value wraps into its
field. A write that clears the enable takes any burst, which lets software
write the reset value back.

For 1,024 cycles after a core_clk reset the sweep of section `Clear and
trace`_ owns the unit's RAMs. An access to page 0x3 in that time is
refused in the way an access to a domain in reset is. It writes nothing, a
read returns zero, and status bit 0 of the next transfer reports it.
``STATUS`` bit 0 reads 1 until the sweep has ended, so software that waits
for it to clear after a reset finds the policer registers open.

The enable shares its register with the burst, so a tenant cannot be
enabled with a burst that software has not yet written. Software writes the
rate first, because a tenant enabled at rate 0 passes its burst and then
drops every frame until the rate is written. Reads return the fields as
written. ``POLICE_TOKENS`` returns T at the tick of the read, after every
judge taken before it, and 32 B for a disabled tenant.

.. list-table:: Effect of a write on the bucket
   :header-rows: 1

   * - Write
     - Tokens
   * - ``POLICE_RATE``
     - Kept. The ticks up to the write refill at the old rate and later
       ones at the new rate.
   * - ``POLICE_BURST``, enable set before and after
     - Kept. A lowered burst cuts T at the next tick, and a raised one
       adds nothing.
   * - ``POLICE_BURST`` setting the enable of a disabled tenant
     - T = 32 B of the new burst, a full bucket.
   * - ``POLICE_BURST`` clearing the enable
     - T = 32 B of the new burst, and every later frame passes.
   * - ``POLICE_BURST``, enable clear before and after
     - T = 32 B of the new burst, and every later frame passes.

Rewriting a register with its own value changes nothing. Software that
writes the fields periodically gains no tokens. The interface manual,
section Requests that meet, gives the outcome where an access meets a
judge, a tick, a reset or the sweep.

Counters
--------

The drops of the policer are counted in tenant counters 13
(``DROP_POLICE``) and 14 (``DROP_POLICE_BYTES``) of the receive row and in
counter 18 of the receiving port. The specification, section Tenant
counters, gives their widths and the receive identity that includes them,
and the interface manual, section Register map, their addresses. Because
the policer can drop every frame of a tenant, ``DROP_POLICE`` takes the
highest frame rate of the tenant counters and has the 40 bits of the other
frame counters. ``DROP_POLICE_BYTES`` has the 47 bits of ``RX_BYTES``, whose
range it shares.

A frame that the policer drops gives a receive event of class
``RX_DROP_POLICE`` (3'd5), which adds one to counter 13 and the event's
bytes to counter 14. Port counter 18 changes when counters 8 to 10 do, and
the statistics keep it at code 12 of the receive RAM.

Unit
----

``ingress_police`` keeps the fields of every tenant in two block RAMs and
the tokens with their stamps in three more. Every operation passes through
one pipeline: a judge, a register read or write, and a scrub that brings
one bucket up to date. The pipeline takes one operation a cycle, reads the
bucket early, refills it lazily to the operation's tick, decides, and
writes it back seven cycles after the issue. The ports of the unit are
listed in the microarchitecture manual, section Tenant policer.

Lazy refill
~~~~~~~~~~~

Each bucket stores T and the stamp s, the low 12 bits of the tick at which
it was last written. An operation at tick n refills an enabled bucket to
min(32 B, T + R (n - s)) and a disabled one to 32 B. Because R is not
negative, min(X, min(X, T + a) + b) = min(X, T + a + b), and a bucket
refilled once over k ticks holds what k refills of one tick would give. The
result of every operation is therefore that of the rule of section
`Bucket`_, whenever the bucket was last written. Scrubs and the moment of a
register access change nothing, and a bucket written in the same tick needs
no refill.

The stamp is correct while the true gap stays below 4,096 ticks. One scrub
is issued every tick, tenant after tenant, and every bucket is written at
least once in 1,025 ticks (256 us), a quarter of the range of the stamp.
The sweep after a core_clk reset writes tenant t in its cycle t with the
tick of that cycle, floor(t / 25), as the stamp. The scrub waits for the
sweep and starts at tenant 0 in tick 41. The scrub of tenant t is issued
in tick 41 + t and takes effect by tick 42 + t, so the first gap of tenant
t is at most 42 + t - floor(t / 25) ticks, 1,025 for tenant 1,023.

R (n - s) is at most 8,000 x 4,095 and fits 25 bits. It is formed in one
``MULT18X18D``. Yosys (``synth_ecp5``) packs neither the input nor the
output registers of the block, so the 25 flip-flops of R and e and the 25
of the product are in the fabric beside it.

Issue
~~~~~

Completion grants a record at most every other cycle, and the policer takes
a judge in the cycle that follows each grant, when the record is on the
completion multiplexer (``chosen``). Judges are therefore at least two
cycles apart. They arrive as pulses and always take their cycle. There is
neither a queue nor a ready, and no judge can be lost. A register access
and the scrub of the tick take cycles without a judge, the register access
first.

An operation takes effect in its cycle 6 (stage J), and its tick is the
tick of that cycle. A register access or a scrub is not issued in the two
cycles whose stage J would fall on the last or the first cycle of a tick,
which are phases 18 and 19 of the 25 phases (0 to 24) of a tick. Two
operations one cycle apart are a judge and one other operation, and by this
rule they take effect in the same tick. Of the 23 other phases of a tick,
judges take at most 12, which leaves at least 10 for the scrub and a
register access.

An access can issue in the cycle in which the unit takes it
(``reg_valid``). It issues at most 4 cycles later, which is its wait when
judges fall on both sides of phases 18 and 19, and it is answered 8 cycles
after its issue. An access that section `Registers`_ refuses, and every
access during the sweep, is answered in the cycle after ``reg_valid`` and
never issued.

The tick of stage J is needed three cycles earlier, in stage E. The unit
therefore keeps its phase and tick counters three cycles ahead of the tick
of the current cycle, and the other stages take delayed copies of them.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work done in the cycle, registered at its end
   * - 0
     - I
     - The operation is chosen, a judge from ``chosen`` (tenant, charge,
       pending index, whether the frame made a request), else a register
       access, else the scrub.
   * - 1
     - R
     - The tenant addresses port B of the field and token RAMs.
   * - 2
     - D
     - Both RAM outputs are in the output registers of their block RAMs.
   * - 3
     - E
     - e = n - s (12 bits) with n the tick of the operation's stage J,
       taken from the leading tick count, and the zero flag of e, 32 B -
       T, and 32 B' - R' for stage W. A register write forms B' and R'
       into its field word. R and e enter the multiplier.
   * - 4
     - M
     - The product R e is registered. The field word of a register write
       is written through port A of the field RAM from a register.
   * - 5
     - C
     - Y = 32 B when e is not zero and R e >= 32 B - T, else T + R e.
       The source of stage J is picked as a one-hot select of eight: the
       newest result of the same tenant in flight (six sources), else Y,
       and 32 B' in place of either when the tenant is disabled after the
       operation or enabled by it.
   * - 6
     - J
     - base is the selected source. The verdict is a pass when base >= 0,
       which holds for a disabled tenant. The result is base - 32 L for a
       judge of an enabled tenant that passes, and base otherwise. The
       verdict goes to the verdict store at the pending index.
   * - 7
     - W
     - T and the stamp n are written through port A of the token RAM. The
       refilled value N = min(32 B', T + R') is formed for the forwarding
       registers, and the register answer is registered.

B' and R' are the fields after the operation, the new ones for a register
write. Stage C forms the cap by comparing R e with 32 B - T while it adds R
e to T, so each stage holds at most one carry chain in depth. Stage W does
the same with T against 32 B' - R'.

Forwarding
~~~~~~~~~~

An operation reads the token RAM at the end of its cycle 1. The operation
issued k cycles earlier writes at the end of its cycle 7, which is the same
edge for k = 6 and a later one for k below 6. The six operations issued in
the cycles before are therefore in flight, and stage J takes the result of
the newest of them with the same tenant in place of the RAM path.

The results in flight are held in six registers with their tenants, the
stage J result of the operation one cycle ahead and five older registers,
loaded from stage W and shifted on. Each older register also holds the
refilled value N that stage W formed for its result and the low bit of the
tick of the result. At every edge a result whose tick bit differs from that
of the cycle after the edge is replaced by its N and takes the new tick
bit. This holds for every older register, the one loaded from stage W at
that edge included, so a result that takes effect in the last cycle of a
tick and spends the first cycle of the next in stage W is refilled on its
way into the older registers. The stage J result register needs no N,
because the operation one cycle behind it takes effect in the same tick. A
result meets at most one tick boundary in flight, because seven cycles are
far shorter than a tick. The tenant matches are made in stage C against
registers, so stage J sees a one-hot select from flops.

The loop of the unit runs from the one-hot select through the
eight-way multiplexer of stage J, the subtraction of the charge and the
choice of two results back into the result register. The subtraction is
22 bits wide, because 32 L has five zero low bits. The loop serves two
judges of one tenant two cycles apart, the spacing of 64-byte frames from
eight ports at line rate, and a register access or scrub one cycle from a
judge.

A register write forms its field word in cycle 3 and writes it through
port A from a register at the end of its cycle 4, so no path runs from the
field RAM's output back to its input within a cycle. The three operations
issued just after the write read the RAM before that edge or at it, and
they take the written fields from the register instead. Operations issued
after the write therefore see the new fields and those issued before it
the old ones, so the fields follow the order of issue like the tokens. The
write itself refills to its tick with the old fields, which it read in
cycle 1.

In simulation a behavioural shadow keeps every bucket by the rule of
section `Bucket`_, refilled in the first cycle of every tick, and the
verdict, the tokens and the fields of every operation in stage J are
compared with it. The answer of every access is compared with the rules
of section `Registers`_ and, for a read, with the shadow. Further
assertions report an error when:

* two judges come in consecutive cycles, or a judge comes during the
  sweep or carries a charge outside 64 to 1,522,
* the sweep flag, or the leading phase and tick, disagree with the count
  of cycles since the reset,
* stage J refills to another tick than its own, or operations one cycle
  apart take effect in different ticks,
* a forwarded result has met two tick boundaries, or the stage J result
  register is forwarded across one,
* e on the RAM path exceeds 1,025, or a bucket goes 1,025 ticks without a
  write,
* the scrub issues during the sweep, or is still due when the next one
  falls due,
* an access issues more than 4 cycles or is answered more than 16 cycles
  after the unit took it, or a second access comes before the answer of
  the first,
* an operation takes a field word from the RAM that port A wrote at the
  edge of its port B read.

Verdict store
~~~~~~~~~~~~~

Stage J writes the verdict of a frame that made a table request into a
store of 32 bits beside the pending entries of the decision, at the frame's
pending index. The store is a memory of 32 x 1 bits, written in stage J and
read by stage A with the pending entry. No flag summarizes the
verdicts, and none can go stale. An entry is written again only 32 requests
later, at least 64 cycles on.

The verdict is in the store from cycle 7 after the judge. The request
leaves completion in cycle 1 at the earliest and crosses the request FIFO,
whose words appear at least four read cycles after their write (the three
pointer registers and the output stage), 50 ns in table_clk. The table
answers at least one table_clk cycle later, and the answer crosses back in
at least four core_clk cycles. Stage A can therefore pair the entry no
sooner than cycle 12, five cycles after the verdict. In simulation a valid
bit of each entry, set by the verdict and cleared by the entry's write,
must be set when stage A pairs the entry with an answer.

A flushed entry does not use its verdict, and the valid bit is not checked
for it. A request chosen in the cycle in which ``table_ready`` falls is
flushed by stage A two or three cycles later, before its verdict is
written, and the late verdict lands in an entry that has been retired. The
frame counts as ``DROP_TABLE`` and, if it passed, has spent its charge.

Stage A registers the store's output with the pending entry, and the drop
verdict joins the terms of ``a_release`` from that flop. A frame released
for it is counted in stage B as ``RX_DROP_POLICE`` and under port counter
18.

Clear and trace
~~~~~~~~~~~~~~~

After a core_clk reset a sweep writes both RAMs at one tenant a cycle, in
cycles 0 to 1,023, with zero fields and tokens and the tick of its cycle as
the stamp. Every tenant is then disabled with rate and burst 0. It starts
at the end of the reset, in the same cycle as the sweep of the tenant
counters, which lasts as long. Completion grants no record while either
sweep runs, so no judge can arrive during the sweep, and an assertion
checks it. Register accesses that the unit takes (``reg_valid``) in cycles
0 to 1,023 are refused (section `Registers`_), and one taken in cycle
1,024 is performed. The
sweep's flag, set by the reset itself, reaches ``STATUS`` bit 0 through a
synchronizer to mgmt_clk.

In simulation, ``+police_trace=<file>`` writes one line for every judge,
register access that is performed and use of a verdict, in the order they
take effect, and one when the sweep ends. ``<tick>`` counts ticks and
``<cycle>`` counts core_clk cycles since the end of the last core reset,
the latter from a counter of the trace writer that no logic uses. Both
restart at a core_clk reset, so the ``CLEAR`` line that follows it is the
one line whose tick and cycle may go back. Fields are separated by one
space and every number is decimal. The tokens are signed, in 1/32 byte,
and the value of a ``READ`` line is the 32-bit word answered, unsigned.

.. list-table::
   :header-rows: 1

   * - Line
     - Written
   * - ``<tick> <cycle> JUDGE <tenant> <port> <charge> <REQUEST|RELEASE> <index> <PASS|DROP> <tokens after>``
     - in stage J of a judge, with the pending index of a request and
       ``-`` for a frame that completion released
   * - ``<tick> <cycle> USE <tenant> <port> <index> <PASS|DROP|DISCARD>``
     - when stage A retires a pending entry, with the verdict that it
       used, or ``DISCARD`` for an entry flushed or answered with the
       wrong ``seq``
   * - ``<tick> <cycle> READ <tenant> <offset> <value>``
     - in stage J of a read, with the value answered
   * - ``<tick> <cycle> RATE <tenant> <rate>``
     - in stage J of a ``POLICE_RATE`` write
   * - ``<tick> <cycle> BURST <tenant> <enable> <burst>``
     - in stage J of a ``POLICE_BURST`` write
   * - ``<tick> <cycle> CLEAR``
     - when the sweep writes its last tenant, in cycle 1,023 and tick 40

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect on the policer
   * - core_clk
     - Fields and tokens are cleared by the sweep, every tenant is
       disabled and the tick count restarts. Accesses are refused with
       status bit 0 and the scrub waits until the sweep ends.
   * - rx_clk[p]
     - The frame being received is not classified and not judged. The
       buckets keep their state.
   * - table_clk
     - Frames that completion releases while the table is not ready are
       judged and counted as ``DROP_TABLE``, and those that pass spend
       their charge. Frames flushed while they wait for an answer were
       judged at their completion and count as ``DROP_TABLE``.
   * - tx_clk, mgmt_clk
     - none

Budgets
-------

Decision rate
~~~~~~~~~~~~~

Eight ports at line rate with 64-byte frames of one tenant give 11.905 M
judges/s on one bucket, one every 8.4 core_clk cycles on average and, in a
burst, one every other cycle. The pipeline spends one issue cycle on a
judge and takes at most one judge every other cycle, 50 M/s, because
completion grants no faster. The judges, one scrub a tick (4 M/s) and the
register accesses (one every 5.6 us, 0.179 M/s) use 16.08 M of the 100 M
cycles a second, 16.1%. Completion keeps its rate of one record every other
cycle, because no frame waits for the policer.

Block RAMs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Bits a tenant
     - Block RAMs of 1,024 x 18
   * - fields, rate 13, burst 21 and enable 1
     - 35
     - 2
   * - tokens 27 and stamp 12
     - 39
     - 3
   * - receive row of the tenant counters, 330 + 40 + 47 bits
     - 417 (432 stored)
     - 24, 5 more than without counters 13 and 14

The policer and its counters add an estimated 10 block RAMs to the 188 that
the synthesis of 2d839c7 uses, which makes 198 of the 208 of the device.
Port counter 18 and the verdict store take no block RAM.

Logic and timing
~~~~~~~~~~~~~~~~

.. list-table:: Estimated size
   :header-rows: 1

   * - Part
     - Logic cells
     - Flip-flops
   * - ``ingress_police``, with eight carry chains of 12 to 28 bits, the
       forwarding registers with their N and tick bits, the multiplexer,
       the register slave and the 50 multiplier registers in the fabric
     - 760
     - 1,210
   * - ``DROP_POLICE`` in the receive row, with its 40-bit adder,
       forwarding and snapshot
     - 160
     - 200
   * - ``DROP_POLICE_BYTES`` in the receive row, with its 47-bit adder,
       forwarding and snapshot
     - 190
     - 235
   * - stages A and B, verdict store, and counter 18 in the eight
       classifiers (a fifth 3-bit decision count, a 3-bit code and a
       room term each) with eight ``add_police`` flops in ``ingress``
     - 90
     - 40
   * - refusal during the sweep, its answer bit across the register
       handshake and ``STATUS`` bit 0
     - 10
     - 5
   * - total
     - 1,210
     - 1,690

The unit also takes one of the device's ``MULT18X18D`` multipliers. Its
target out of context is 133 MHz. Its loop, a multiplexer of eight one-hot
sources from flops into a 22-bit carry chain and a choice of two, is close to
that of the tenant counters (four sources into a 47-bit chain), which reach
158 MHz alone. Every other stage holds one carry chain. The multiply runs
from fabric flops through the block to fabric flops in one cycle. The judge
input comes from the completion multiplexer into a register, as the
receive event of completion does, and the verdict is registered into stage
A with the pending entry. Every size and speed of this section is an estimate.

No path outside the unit is budgeted. ``switch_core`` alone misses 133 MHz
(README, known issue 1), and the receive row of the tenant counters spreads
over 24 block RAMs side by side instead of 19, which lengthens the read of
a row. That path stays an open risk until ``switch_core`` is timed with the
policer.

Verification
------------

The reference model ``swmodel.police`` keeps the rule of section `Bucket`_
with one bucket a tenant, refilled tick by tick, and replays a policer
trace. ``python -m swmodel.police FILE`` applies the refills up to each
line's tick and then the line, compares every verdict, every token count
and every value read, and exits non-zero on any mismatch. A ``CLEAR`` line
clears every bucket and restarts the tick count at the line's tick. Each
of these is a mismatch:

* a line that does not parse, or a tick other than ``<cycle>`` / 25
  rounded down,
* a line before the first ``CLEAR``, a trace without one, or a ``CLEAR``
  in another cycle than 1,023,
* a tick or cycle that goes back on any line but a ``CLEAR``,
* a ``RATE`` or ``BURST`` line whose write the model refuses,
* a ``USE`` line whose tenant, port or verdict differs from that of the
  ``JUDGE`` line of its pending index, or that finds no such line,
* a request, or a ``DISCARD`` that came before its ``JUDGE`` line, left
  unpaired at the end of the trace.

A ``USE`` line with ``DISCARD`` may come before its ``JUDGE`` line,
because a flush can retire an entry before its verdict. Requests left
unpaired at a ``CLEAR`` are not mismatches, because the core_clk reset
ahead of it empties the pending entries without retiring them. The model
counts ``DROP_POLICE``, ``DROP_POLICE_BYTES`` and port counter 18 from the
``USE`` lines with ``DROP`` since the last ``CLEAR``, each with the charge
of its ``JUDGE`` line.

The replay is exact given the tick of each judge. That tick depends on
when completion takes the frame, which the testbench cannot predict from
the pins, so the top-level checker takes it from the trace and bounds it
by the frame's times. The checker replays the whole trace in every case
and pairs each port's classified frames, in the order they started, with
the port's ``JUDGE`` lines by tenant and charge, as it aligns the judges of
the flood limits. A frame inside a window where loss is allowed (a reset)
may or may not have been judged. A frame is judged after its last byte and
before its first copy starts, and these bounds, over the frames between
two ``CLEAR`` lines, must leave a common start for the cycle count, which
the pins do not show. The alignment of the flood limits takes the
policer's verdict in, since a frame whose ``USE`` line is ``DROP`` has no
flood-limit judge and leaves no port. Counter 18, ``DROP_POLICE`` and
``DROP_POLICE_BYTES`` are compared with the model's counts since their
last clear, every policer write answered without a flag must appear as its
``RATE`` or ``BURST`` line, every ``READ`` line is compared with the SPI
answer of its access, and every enabled setting must meet the burst bound
of section `Burst bound`_. The testbench manual, section Tenant policer,
gives these checks in full.

The refill step of 250 ns is checked by the assertion on the tick phase,
by the replay of ``<cycle>`` against ``<tick>``, and by the runs of the
rate case that are checked against a 26-cycle tick. A step of 24 or 26
cycles (4%) is planted in a copy of the unit for the unit testbench and
for the rate case.

Rate case
~~~~~~~~~

``tb_policerate`` gives one tenant a VLAN on all eight ports as access
ports. Every receive clock comes from one source at exactly 125 MHz. Port p
sends frames back to back to an address learned on port p + 4 (modulo 8),
so no output is oversubscribed. The frames have 1,522 bytes, or in the
mixed run the repeated lengths 64, 576, 1,522, 128 and 1,500. The tenant
is enabled with the rate and burst of the run before any frame. Runs with
staggered ports start port p at p x 1,542 ns, and runs with ports together
start every port at once.

Each run is judged on the ``JUDGE`` lines of the tenant, not on the times of
the copies at the pins, which queueing shifts by up to a frame. P is the
charge of the judges that pass, t the time from the first judge to the last
(the difference of their ``<cycle>`` times 10 ns), and J the spread of the
judges' delays from the end of their frames at the pins. With t in us,
the run fails when

   P > B + R t / 8 + R / 32 + 1,522, or
   P < (R t / 8 - R / 32 - B - 1,522) / (1 + f),

where f is the bound of section `Small bursts`_ at the measured J with L =
1,522 for staggered ports of one length, and zero for a burst of section
`Burst that loses nothing`_. A staggered run in which Delta >= B is a
setup error and fails, because the rule then bounds nothing. So is a run
checked against a 26-cycle tick whose lower limit does not exceed the (25 /
26) R t / 8 + B + 1,522 bytes that such a tick could pass.

.. list-table:: Runs of the rate case
   :header-rows: 1

   * - R (Mb/s)
     - B (bytes)
     - Ports
     - Judged for
     - Check
   * - 10
     - 1,522
     - staggered
     - 2 ms
     - both limits
   * - 100
     - 1,522
     - staggered
     - 2 ms
     - both limits
   * - 1,000
     - 1,522
     - staggered
     - 2 ms
     - both limits, lower limit above a 26-cycle tick
   * - 7,800
     - 1,522
     - staggered
     - 2 ms
     - both limits, lower limit above a 26-cycle tick
   * - 7,800
     - 1,522
     - together
     - 1 ms
     - exactly two passes in each burst of eight judges, and J below
       1,311 ns
   * - 7,000
     - 12,000
     - together
     - 2 ms
     - both limits with f = 0, lower limit above a 26-cycle tick, and J
       below 1,128 ns
   * - 6,000
     - 10,000
     - staggered, mixed
     - 2 ms
     - both limits with f = 0, lower limit above a 26-cycle tick, and J
       below 747 ns

At R = 10 and 100 a step of 4% moves P by less than the slack of the
limits in 2 ms, and only the assertion and the replay check the step. At
R = 7,800 the lower limit stays above the passes of a 26-cycle tick while
f is below 3.6%, which is J below 243.6 ns, and at R = 1,000 while J is
below 2,339.5 ns.

With ports together and B = 1,522 every burst finds a full bucket, passes
the judges at T = 1,522 and T = 0, and drops the rest while the refill
since the second pass stays below 1,522 bytes. That holds while the
judges of a burst lie within (1,522 - R / 32) x 8,000 / R = 1,311 ns,
hence the limit on J. At R = 7,000 a burst of 12,000 bytes is at least
that of section `Burst that loses nothing`_ for J up to 1,128 ns, and at R
= 6,000 with mixed lengths, below the 6,095 Mb/s of eight ports of 64-byte
frames, one of 10,000 bytes is for J up to 747 ns. No run takes mixed
lengths at a small burst, where no bound is claimed.

Two planted faults, a tick of 24 cycles and one of 26, must fail every run
checked against a 26-cycle tick. At R = 7,800 a tick of 24 cycles refills
above the 7,896 Mb/s that the ports offer, so nearly every frame passes
and P exceeds the upper limit by about 1%. The run with ports together at
B = 1,522 passes two frames a burst whatever the step, and its count
checks the rule, not the step.

Tests
~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - ``tests/unit/core_police``, ``ingress_police`` alone, ten cases
     - Judges of one tenant two cycles apart over tick boundaries and
       past the scrub, a judge at issue phases 16 to 19 followed by an
       operation of the same tenant 2 to 6 cycles later, writes in the
       cycle of a judge and 1 to 6 cycles before one, every write of the
       table in section `Registers`_, refused accesses, the largest and
       smallest fields, a bucket idle for longer than the range of the
       stamp and one judged 1,025 ticks after its last write, accesses in
       the first and last cycles of the sweep, in cycle 1,024 and in the
       first cycle after a reset in mid-traffic, a write to tenant 1,023
       in cycle 1,024, the first scrubs after the sweep, and verdicts for
       requests only. The testbench checks every answer and verdict, and
       every trace is replayed through the model and matched with the
       testbench's log.
   * - ``tests/unit/core_ingress``, cases ``police_verdicts``,
       ``police_table_fall``, ``police_access_open``, ``police_order`` and
       ``police_seq``
     - The verdict store against stage A at the earliest answer, a
       request chosen in the cycle in which ``table_ready`` falls and
       flushed before its verdict, the first request after
       ``table_ready`` rises, policer accesses in the first cycle after
       ``rx_open`` and ``table_ready`` rise and after a core reset, the
       outcomes in the order of section `Frames judged`_ with port
       counter 18, and an answer with the wrong ``seq``. The judges are
       paired with each port's classified frames and checked against a
       bucket shadow, and the trace is replayed through the model.
   * - ``tests/unit/mgmt``
     - A refused answer reported as an access to a domain in reset
       through the register handshake and over SPI, ``STATUS`` bit 0
       while the policer sweeps, and a policer access in the first
       mgmt_clk cycle after a management reset and in the first cycle in
       which the handshake is open again.
   * - ``tests/unit/core_tenant``
     - Counters 13 and 14 against the model at the full rate of the
       decision, with their widths, snapshots, clears and the receive
       identity, and a ``TENANT_STATS_CMD`` write beside a policer drop
       of the same tenant.
   * - ``tb_policeline`` (short and long)
     - 64-byte known unicasts and broadcasts of one tenant on all eight
       ports at line rate, policed at 1,000 Mb/s, then twelve tenants in
       turn at 10 Mb/s and up with floods and mixed lengths, two ports
       unpoliced at line rate, flood limits set, every judge replayed and
       aligned, the burst bound, the rate after a drop, counters exact and
       both identities.
   * - ``tb_policerate`` (long only)
     - the runs of section `Rate case`_
   * - ``tb_policewrite``
     - rates, bursts and enables of four tenants rewritten under
       line-rate traffic, ``POLICE_TOKENS`` read between the writes, and
       refused accesses answered with status bit 1 and changing nothing
   * - ``tb_policemove``
     - VLANs moved between three policed tenants under traffic, each
       frame judged by the tenant that classified it
   * - ``tb_policereset``
     - receive, table_clk, tx_clk and core_clk resets in mid-traffic with
       three tenants policed, each followed by a policer write and read
       in the first transfer that SPI allows, the write after the
       core_clk reset refused with status bit 0 while the sweep runs
   * - every other top-level case, with no tenant enabled
     - Every judge passes and is replayed, counter 18 of every port
       reads zero at the end, and every tenant snapshot checks counters
       13 and 14.

An access in the first cycle after a reset cannot be placed through SPI,
so it is covered by the unit cases. The unit testbench also builds a copy
of the unit with ten planted changes, each switched on alone, and each
must be caught by the testbench's checks or the replay: a forwarding
distance of 5 in place of 6, the tick bit ignored in the stage W result or
in the older forwarding registers, ticks of 24 and 26 cycles, the scrub
stopped, the refusal window ending in cycle 1,022 or 1,024, the cap taken
at a zero gap, and stage E with the tick of its own cycle. The fault table
has a group for the unit, drawn by its script like the others. No run
compares the pins of a case cycle for cycle with those of the switch
without the policer. That a disabled policer changes no timing rests on the
design of the judge and the verdict, and on the top-level cases passing
with it.

The unit has no Murphi model. It has no protocol of messages, and its one
hazard, the read and write of a bucket, is checked cycle by cycle by
the shadow, as that of the tenant counters is.
