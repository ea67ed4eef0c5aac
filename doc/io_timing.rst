I/O timing
==========

nextpnr times no path through a pad, so each external interface has the
paper budget below. Times are in nanoseconds at the FPGA pins unless a row
says otherwise. Figures marked (assumed) were not read from their source
document in this work, and the table at the end lists where each figure
comes from.

RGMII receive
-------------

The PHY adds its internal delay to RXC (RGMII-ID), so the clock edges arrive
centred in the data eye. RX_CTL and RXD[3:0] each pass a ``DELAYG`` in
``SCLK_CENTERED`` mode into an ``IDDRX1F`` clocked by RXC, which enters the
primary network at its PCLKT pin. This is the generic DDR interface
``GDDRX1_RX.SCLK.Centered`` of the ECP5. Both edges of RXC have the same
budget.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup
     - Hold
   * - PHY window at the receiver pins, TsetupR and TholdR
     - 1.00
     - 1.00
   * - ECP5 requirement, tSU and tHO of ``GDDRX1_RX.SCLK.Centered`` (assumed)
     - 0.52
     - 0.52
   * - Margin
     - 0.48
     - 0.48

TsetupR and TholdR are defined at the receiver, so they already hold the
board's skew and the RXC duty cycle of 45 to 55 %. The ECP5 figures are the
input setup and hold of the centred receive interface, which the
high-speed I/O technical note constrains with the data sheet's tSU and tHO
(ECP5 and ECP5-5G High-Speed I/O Interface, section 5.13.2). They hold only
for this structure, and the project checks each part of it:

* RXC on a PCLKT pin of its own bank (``scripts/check_pins.py``),
* the delay cell at the ``SCLK_CENTERED`` value in the bitstream
  (place-and-route test in ``tests/pins``),
* ``IDDRX1F`` in the I/O logic of the data pin (nextpnr refuses anything
  else).

Input delay setting
~~~~~~~~~~~~~~~~~~~

Every receive input of the routed design (RX_CTL and RXD[3:0] of the eight
ports, 40 pins) has the same fixed delay.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell and mode in ``rgmii_rx.sv``
     - ``DELAYG``, ``DEL_MODE`` ``SCLK_CENTERED``, ``DEL_VALUE`` ``"DELAY0"``
   * - ``DEL_VALUE`` word of each ``IOLOGIC`` in the bitstream
     - ``0100111``, 39 taps
   * - Delay step (assumed)
     - 25 ps
   * - Delay added to RX_CTL and RXD (assumed step)
     - 39 x 25 ps = 0.975 ns
   * - Tap error that the margin of 0.48 ns absorbs (assumed step)
     - 0.48 / 0.025 = 19 taps

``read_slang`` writes the default ``DEL_VALUE`` of 0 into the netlist, and
nextpnr then programs 0 taps in place of the ``SCLK_CENTERED`` value. The
delay cell must therefore be instantiated with ``DEL_VALUE("DELAY0")``,
because nextpnr takes a value that begins with ``DELAY`` as no value. The
netlist of ``make synth`` holds 40 ``DELAYG`` cells, all with these two
values. The 39 taps come from nextpnr's own table for the mode. The
``tests/pins`` harness, which instantiates the cell the same way, finds
them on all 40 receive inputs of its routed bitstream, and a one-pin design
routed with ``USER_DEFINED`` values 1 and 6 gave ``0000001`` and
``0000110``, so the word is written most significant bit first. The
bitstream of the full-size route was not read for this.

The data sheet figures assume the delay that the vendor's software programs
for ``SCLK_CENTERED``, which was not read. If nextpnr's 39 taps differ from
it, the sampling point moves by the difference times the step, and the
margin covers 19 taps of such an error in either direction. The delay step
was not found in the material searched (the source table below), so it is
marked assumed. The Trellis timing data has no figures for the delay cell
either, so the budget has not been checked by any timing tool or measured
on a board.

RGMII transmit
--------------

TXD[3:0] and TX_CTL leave through ``ODDRX1F`` registers clocked by
``tx_clk``. TXC leaves through an ``ODDRX1F`` with D0 = 1 and D1 = 0, so it
is edge-aligned with the data, and the PHY adds the delay on its side. This
is the ECP5 interface ``GDDRX1_TX.SCLK.Aligned``, and the requirement at the
FPGA pins is the RGMII skew TskewT. The technical note constrains an aligned
transmit interface by the data sheet's tDIA after and tDIB before the
forwarded clock edge (ECP5 and ECP5-5G High-Speed I/O Interface, section
5.13.3).

.. list-table::
   :header-rows: 1

   * - Term
     - Early
     - Late
   * - TskewT allowed, data against TXC
     - -0.50
     - 0.50
   * - ECP5 data invalid before and after the TXC edge, tDIB and tDIA
       (assumed)
     - -0.30
     - 0.30
   * - Margin left for the board
     - 0.20
     - 0.20

The board must match each port's TXC and data traces within 0.2 ns. The
six pins of a transmit group sit in two or three neighbouring pin rows of
one bank and share one primary clock. The TXC duty
cycle comes from the PLL output, whose 45 to 55 % range is assumed.

SPI
---

The SPI slave runs in ``mgmt_clk`` (T = 20 ns). SCK, CS_N and MOSI each pass
a two-flop synchronizer, and the slave acts on a rising edge of SCK in the
cycle after the edge leaves the second flop. MOSI is therefore sampled at
the pin on the same ``mgmt_clk`` edge that first takes the SCK rise, and
MISO changes on the edge at which the slave acts. SCK may run at up to
10 MHz, with high and low times of at least 40 ns.

.. list-table:: Events after a rising edge of SCK at the pin
   :header-rows: 1

   * - Event
     - Earliest
     - Latest
   * - First flop takes SCK and MOSI (one T, plus 1 ns flop setup)
     - 0
     - 21
   * - Slave acts: shifts MOSI in, shifts the next bit to MISO (two T more)
     - 40
     - 61
   * - MISO at the pin (register to pad 0 to 10 ns, assumed)
     - 40
     - 71

Against a master in SPI mode 0 with a 100 ns period:

.. list-table::
   :header-rows: 1

   * - Check
     - Available
     - Needed
     - Margin
   * - MISO setup before the next rise, with 2 ns of board delay (assumed)
     - 100 - 71 - 2 = 27
     - 10 (master, assumed)
     - 17
   * - MISO hold after the rise
     - 40
     - 5 (master, assumed)
     - 35
   * - MOSI hold after the rise, the master changing MOSI at the fall
     - 40 - 21 = 19
     - 1 (flop hold, assumed)
     - 18
   * - SCK high or low time seen by the synchronizer
     - 40
     - 21
     - 19

The fall of SCK comes 40 to 60 ns after the rise, so MISO changes between
20 ns before and 31 ns after the fall. A mode 0 master samples MISO on the
rise and sees it stable.

The master must also keep three framing times:

.. list-table::
   :header-rows: 1

   * - Time
     - Minimum
     - Reason
   * - CS_N fall to the first rise of SCK
     - 100
     - the status bit 7 reaches MISO at most 71 ns after the fall
   * - last rise of SCK to CS_N rise
     - 50
     - the last SCK edge must be taken at least one T before CS_N
   * - CS_N high between transfers
     - 100
     - the slave must see CS_N high to arm the next transfer

**Turnaround.** A read issues its register request when the slave acts on
the 24th rising edge (the last address bit). It loads the read data into
the shift register when it acts on the 32nd rising edge (the last bit of the
turnaround byte), and the first data bit leaves on that edge. The two
rises are eight SCK periods apart, 800 ns at 10 MHz, and the slave acts 40
to 61 ns after each, so the load comes at least 800 + 40 - 61 = 779 ns after
the request, which on the 20 ns grid of ``mgmt_clk`` is 780 ns. The answer
must be registered one cycle before the load. The register path therefore
has 760 ns, 38 ``mgmt_clk`` cycles, from the edge that raises
``bus_req.valid`` to the edge that raises ``bus_rsp.ready``. The slowest path
is a read in ``table_clk``:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - ns
   * - request toggle registered
     - 1 x 20
     - 20
   * - toggle through three flops into ``table_clk``, with phase
     - 4 x 12.5
     - 50
   * - ``reg_req.valid`` registered
     - 1 x 12.5
     - 12.5
   * - register slave answers, at most (interface manual)
     - 32 x 12.5
     - 400
   * - acknowledge toggle registered
     - 1 x 12.5
     - 12.5
   * - toggle through three flops into ``mgmt_clk``, with phase
     - 4 x 20
     - 80
   * - answer registered by the handshake and the bridge
     - 2 x 20
     - 40
   * - Total
     -
     - 615

The margin is 145 ns, seven ``mgmt_clk`` cycles. The same path in
``core_clk`` takes 530 ns, because ``core_regs`` registers the request once
more. A testbench checks this budget directly: at SCK
10 MHz, with every register slave taking its full 32 cycles, no more than 38
``mgmt_clk`` cycles may pass from the rise of ``bus_req.valid`` to the rise
of ``bus_rsp.ready``, and every read returns its data without the timeout
flag. A slower SCK only widens the window.

MDIO
----

The MDIO master divides ``mgmt_clk`` by 22, so MDC runs at 2.27 MHz with a
period of 440 ns and 220 ns high and low. The plan's division by 20 gives a
nominal 400 ns. With an oscillator 100 ppm fast (assumed tolerance) that is
399.96 ns, below the 400 ns minimum of IEEE 802.3 clause 22.2.2.11, so the
divider is 22.

The master changes MDIO with the fall of MDC and leaves it for the whole
period. On a read it samples MDIO one ``mgmt_clk`` cycle before the edge
that raises MDC. MDC, MDIO and the sample flop all run in ``mgmt_clk``.

.. list-table::
   :header-rows: 1

   * - Check (IEEE 802.3 clause)
     - Available
     - Needed
     - Margin
   * - MDC period (22.2.2.11)
     - 439.96 at +100 ppm
     - 400
     - 39.96
   * - MDC high and low time (22.2.2.11)
     - 219.98 at +100 ppm
     - 160
     - 59.98
   * - MDIO setup to the MDC rise at the PHY, with 5 ns of skew between
       the two outputs (assumed)
     - 220 - 5 = 215
     - 10 (22.3.4)
     - 205
   * - MDIO hold after the MDC rise at the PHY
     - 215
     - 10 (22.3.4)
     - 205
   * - read setup at the sample flop
     - see below
     - 1 (assumed)
     - 100
   * - read hold at the sample flop
     - see below
     - 1 (assumed)
     - 19

On a read the PHY drives MDIO 0 to 300 ns after the MDC rise at its pin
(22.3.4). The bit launched by one rise is sampled 420 ns after the edge that
raised MDC, one cycle before the next raising edge. Taking MDC register to
pad 10 ns, board 2 ns each way and pad to flop 5 ns (all assumed), the bit
arrives at most 10 + 2 + 300 + 2 + 5 = 319 ns after that edge. Setup is
therefore 420 - 319 = 101 ns before the flop's own 1 ns. The next bit can
change no earlier than the next raising edge, with every delay at zero,
which is 20 ns after the sample, so hold is 20 ns before the flop's own
1 ns. The sample flop is the first of two, and the second guards against
metastability at no cost in the budget.

Other pins
----------

IRQ_N, PHY_RESET_N and the sixteen LEDs are levels that the microcontroller,
the PHYs or a person read long after they change, so they have no budget.
IRQ_N is open drain with its pull-up on the board. The oscillator pin feeds
PLL A alone, and its jitter is treated in the clock manual.

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Status
   * - TsetupR, TholdR 1.0 ns; TskewT +/-500 ps; RXC duty cycle 45 to 55 %
     - RGMII version 2.0, Timing Specifics table
     - read in a PHY data sheet that reproduces the table
   * - tSU, tHO 0.52 ns of ``GDDRX1_RX.SCLK.Centered`` with a PCLK clock
       input
     - ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics
     - assumed, read in secondary material quoting the table
   * - tDIA, tDIB 0.3 ns of ``GDDRX1_TX.SCLK.Aligned``
     - ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics
     - assumed, read in secondary material quoting the table
   * - 39 taps for ``SCLK_CENTERED``
     - nextpnr-ecp5 0.11.1 delay table, read from the harness bitstream and
       a one-pin bitstream
     - measured in this work
   * - delay step 25 ps
     - none: the excerpts of the ECP5 and ECP5-5G High-Speed I/O Interface
       technical note found here do not give it, and no copy of the ECP5 and
       ECP5-5G sysI/O Usage Guide or of the data sheet tables was found
     - assumed
   * - input setup and hold of a centred receive interface taken from the
       data sheet's tSU and tHO
     - ECP5 and ECP5-5G High-Speed I/O Interface, section 5.13.2
     - read in the technical note
   * - PLL output duty cycle 45 to 55 %
     - ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing
     - assumed
   * - register to pad 10 ns, pad to flop 5 ns, flop setup and hold 1 ns
     - none, chosen above the usual ECP5 LVCMOS33 figures
     - assumed
   * - board delay 2 ns, MDC to MDIO output skew 5 ns
     - none, no board layout exists
     - assumed
   * - master MISO setup 10 ns and hold 5 ns
     - none, the microcontroller is not chosen
     - assumed
   * - oscillator tolerance +/-100 ppm
     - none, the oscillator is not chosen
     - assumed
   * - MDIO setup and hold 10 ns, PHY output delay 0 to 300 ns
     - IEEE 802.3, clause 22.3.4
     - given in the specification's plan
   * - MDC period at least 400 ns, high and low at least 160 ns
     - IEEE 802.3, clause 22.2.2.11
     - assumed, the standard was not read here
   * - register slave answer within 32 cycles of its clock
     - interface manual, Unit ports
     - project rule
