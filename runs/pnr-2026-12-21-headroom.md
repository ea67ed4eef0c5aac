# Full-size routes of the core_clk headroom work, 8c58ebd and 342cd37

`make seeds` routed two commits on seeds 1 to 4 side by side, static
placer, floorplan script, no allow-fail option. 8c58ebd holds the
headroom work alone on top of the release (registered recall compare, free
list prefetch on the registered fill, registered statistics grant,
registered counts into the classifiers, registered VLAN data and decision
room, transmit statistics snapshot). 342cd37 adds to it the count of
cleared transmit frames and the flood limits, with the charge table still
in a block RAM. The release 1.0 figures are those of 65448eb.

| Clock (MHz) | Target | 65448eb seeds 1 / 2 / 3 / 4 | 8c58ebd seeds 1 / 2 / 3 / 4 | 342cd37 seeds 1 / 2 / 3 / 4 |
|---|---|---|---|---|
| core_clk | 100 | 100.2 / 106.8 / **96.7** / 104.2 | 104.1 / 112.7 / 110.6 / 104.8 | 104.2 / 107.8 / 105.8 / 114.2 |
| tx_clk | 125 | 136.4 / 132.4 / 128.0 / 126.6 | 132.9 / 129.3 / 133.7 / 126.5 | 132.7 / 133.2 / **121.7** / 126.0 |
| lowest rgmii_rxc | 125 | 152.4 / 148.1 / 144.8 / 136.7 | 136.9 / 134.0 / **123.4** / 138.0 | 140.2 / 141.6 / 133.0 / 129.1 |
| table_clk | 80 | 115.5 / 109.2 / 109.4 / 110.4 | 108.8 / 101.5 / 103.9 / 107.5 | 112.5 / 100.4 / 106.7 / 109.9 |
| mgmt_clk | 50 | 172.0 / 175.3 / 179.7 / 170.6 | 159.2 / 158.2 / 159.9 / 162.6 | 153.4 / 162.2 / 149.6 / 166.2 |

core_clk is met on every seed of both commits, at 104.1 MHz or more
where the release had 96.7 on seed 3. The worst core_clk paths are no
longer the statistics accumulator, the release of frames waiting for the
table or the free list's ring count. They are now long routes from the
register bridge's address flops and from a copy of the core reset release
into the classifiers, with 1.8 to 2.0 ns of logic and 6.7 to 7.7 ns of
routing:

```
342cd37 seed 1: resets.core_sync.tree.copy[8].release_copy -> core.receive.link_cell, 2.02 ns logic, 7.59 ns routing
342cd37 seed 3: bridge.core_link.issue_addr -> core.transmit.u_reader.recheck,      1.84 ns logic, 7.62 ns routing
```

Each commit misses one clock on seed 3. On 8c58ebd the receive clock of
port 1 closes at 123.4 MHz, on a path of ten LUTs in the receive MAC from
the frame byte flag through the FIFO word and the cut flag into a clock
enable (1.84 ns logic, 6.27 ns routing). On 342cd37 tx_clk closes at
121.7 MHz on the transmit side of port 1, from the abort flop through the
frame byte count and the recall toggle into the enable of the FIFO word
register (1.65 ns logic, 6.56 ns routing), and seed 4 meets tx_clk at
only 126.0. Neither unit changed in the headroom work; the new netlist
placed them differently. The transmit paths were taken at their cause
afterwards, in the port unit's transmit side, and the release route
record gives the result.

Both commits meet every clock on seeds 1, 2 and 4. Crossings and hold
were not run on these two commits; they run on the release commit.
