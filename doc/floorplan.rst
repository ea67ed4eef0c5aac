Floorplan
=========

The eight RGMII ports sit in the four side banks, two ports a bank, and
each port's receive and transmit logic is kept in a strip of the fabric
beside its own pins. The core, the buffer, the table and the management
logic are not constrained and take the middle of the device. The pins and
banks are given in the pins manual, and the regions are made by
``constraints/floorplan.py``, which ``make pnr`` passes to nextpnr-ecp5
with ``--pre-place``.

.. list-table::
   :header-rows: 1

   * - Region
     - Bank
     - Columns
     - Rows
     - Holds
   * - ``port0``
     - 6 (left)
     - X0 to X18
     - Y43 to Y87
     - flops of ``rx_clk[0]`` and ``tx_clk`` in port unit 0
   * - ``port1``
     - 6 (left)
     - X0 to X18
     - Y43 to Y90
     - the same for port 1
   * - ``port2``
     - 7 (left)
     - X0 to X18
     - Y16 to Y48
     - the same for port 2
   * - ``port3``
     - 7 (left)
     - X0 to X18
     - Y13 to Y48
     - the same for port 3
   * - ``port4``
     - 2 (right)
     - X108 to X126
     - Y16 to Y48
     - the same for port 4
   * - ``port5``
     - 2 (right)
     - X108 to X126
     - Y13 to Y48
     - the same for port 5
   * - ``port6``
     - 3 (right)
     - X108 to X126
     - Y43 to Y87
     - the same for port 6
   * - ``port7``
     - 3 (right)
     - X108 to X126
     - Y43 to Y90
     - the same for port 7
   * - none
     - 0 and 1 (top)
     - the rest of the device
     -
     - core, buffer, MAC table, management, PLLs

The rows and columns above are those that the script printed for the
route of the release. They are derived on every run from the placed I/O
cells and are not typed into the script.

Port regions
------------

A port's receive path runs at 125 MHz in its own clock from the input
registers of its pins through the receive MAC into the crossing stage of
its receive FIFO, and its transmit path at 125 MHz from the read side of its
transmit FIFO through the transmit MAC into the output registers. Both
paths begin or end at pins of one bank, so they are shortest when the
logic stays at the edge of the device beside that bank. Without regions
the placer pulled each port's logic toward the core's reset and statistics
nets in the middle of the device, and the worst receive and transmit paths
crossed the core's area (the full-size route records of 66432e5 and
c6c36c4).

The region of a port spans 18 columns from its edge of the device and the
pin rows of the port's twelve RGMII pins, widened by four rows each way.
The two ports of a bank share most of their rows, because their pins are
interleaved along the bank. The route of the release constrained 7,521
cells, about 940 a port, to these regions.

The script constrains only the flops of the receive clock (the net
``rx_clock[p]`` behind the port's ``DCCA``) and of ``tx_clk`` inside each
port unit, and with them the cells that the packer must keep beside them:
the LUT that feeds a flop's data input, the rest of a carry chain and the
cells of a distributed RAM. The script stops with an error when a port has
no flop of either clock, because a renamed clock net would otherwise leave
the port's logic free without notice. A group that would tie flops of two
ports together is left free. The route of c0f3c61 (seed 1) constrained
8,080 cells. The core-side half of a port
unit (the core ends of its FIFOs and the recall and counter handshakes) is
not constrained, because constraining it made the heap placer fail and the
static placer run without end.

Banks and clocks
----------------

Each receive clock enters on a PCLKT pin of its port's bank and reaches the
primary clock network through the dedicated pad path and its ``DCCA``, so the port's clock
is the same anywhere in the device. PLL A takes the oscillator on its
dedicated input in the upper-left corner (``X1/Y4/EHXPLL_UL``). PLL B,
``core_clk``, ``table_clk`` and ``mgmt_clk`` are not placed by hand. The
SPI, MDIO, interrupt and LED pins of the top banks 0 and 1 are sampled and
driven in ``mgmt_clk`` at 50 MHz, far below what a path across the device
needs, so the management logic has no region.

Core and table
--------------

The logic of the core, the buffer, the table and the management unit has
no region and takes the middle of the device between the port strips. Four
groups of block RAMs are kept in regions of their own, because each is read
as one wide word and the placer spread them over all four block RAM rows
(Y22, Y46, Y70 and Y82, 52 sites each), so that their words crossed the
die and router1 needed 550,000 to 685,000 iterations on the seeds of
release 1.2 (route record of ef570f8 of 2026-12-23).

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Sites
     - Holds
   * - ``buffer_ram``
     - X22 to X75
     - Y22 and Y46
     - 48
     - the 40 block RAMs of the shared buffer and the 4 of the free list
   * - ``table_ram``
     - X4 to X84
     - Y70 and Y82
     - 72
     - the 68 block RAMs of the four table banks
   * - ``tenant_rx_ram``
     - X87 to X120
     - Y70 and Y82
     - 32
     - the 24 block RAMs of the receive row of the tenant counters
   * - ``tenant_tx_ram``
     - X87 to X120
     - Y46
     - 16
     - the 12 block RAMs of the transmit row of the tenant counters

The two tenant rows shared one region of 32 sites until the receive row
grew from 19 to 24 block RAMs with the policer's counters. Each row is read
as one word of its own, so the transmit row moved to the row of sites
below, beside the receive row and outside the region of the buffer.

The script counts the sites of each region and stops when a group has no
block RAM or more block RAMs than sites. The other block RAMs (VLAN table,
queues, statistics, port FIFOs, table salts and tenant words, flood
limiter, policer) are placed freely. The table runs in its own clock and the core
has no region, because its worst paths run inside it and not out to the
ports.

Picture
-------

``make picture SEED=n`` draws the placement of a routed seed, coloured by
unit. The picture of the release route, seed 1 of 65448eb, is
``runs/img/pnr-65448eb-seed1.png``, beside its run record.
