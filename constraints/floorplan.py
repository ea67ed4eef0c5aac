import re

STRIP_COLUMNS = 18
MARGIN_ROWS = 4

# The receive and transmit flops of each port stay in a strip beside its own
# pins, so their 8 ns paths never cross the core's area.

# pin rows of each port
pin_rows = {}
pin_side = {}
for name, cell in ctx.cells:
    match = re.match(r"rgmii_(rxc|rx_ctl|rxd|txc|tx_ctl|txd)\[(\d+)\]\$tr_io$", name)
    if not match or "BEL" not in cell.attrs:
        continue
    bit = int(match.group(2))
    port = bit // 4 if match.group(1) in ("rxd", "txd") else bit
    x, y = (int(value) for value in re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"])).groups())
    pin_rows.setdefault(port, []).append(y)
    pin_side.setdefault(port, set()).add(x)

if sorted(pin_rows) != list(range(8)):
    raise RuntimeError(f"floorplan: pins found for ports {sorted(pin_rows)}")

# the right-hand pins sit on the last column
width = max(max(sides) for sides in pin_side.values())

for port, rows in sorted(pin_rows.items()):
    sides = pin_side[port]
    if sides == {0}:
        x0, x1 = 0, STRIP_COLUMNS
    elif sides == {width}:
        x0, x1 = width - STRIP_COLUMNS, width
    else:
        raise RuntimeError(f"floorplan: port {port} has pins on columns {sorted(sides)}")
    ctx.createRectangularRegion(f"port{port}", x0, min(rows) - MARGIN_ROWS, x1, max(rows) + MARGIN_ROWS)
    print(f"floorplan: port {port} in X{x0}..{x1} Y{min(rows) - MARGIN_ROWS}..{max(rows) + MARGIN_ROWS}")

# flops of the receive and transmit clocks inside each port unit
def clock_of(cell):
    if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports:
        return None
    net = cell.ports["CLK"].net
    return None if net is None else str(net.name)

# The receive flops are clocked from the DCCA after each RXC pad, so their
# clock net is rx_clock[p] and not the pin. A port without flops of both
# clocks means the names have changed, and the run stops.
home = {}
kinds = {}
for name, cell in ctx.cells:
    match = re.match(r"port\[(\d)\]\.unit\.", name)
    clock = clock_of(cell)
    kind = None if clock is None else "rx" if clock.startswith("rx_clock[") else "tx" if "tx_clk" in clock else None
    if match and kind:
        home[name] = int(match.group(1))
        kinds.setdefault(int(match.group(1)), set()).add(kind)

if any(kinds.get(port) != {"rx", "tx"} for port in range(8)):
    raise RuntimeError(f"floorplan: receive and transmit flops not found in every port: {kinds}")

# The packer pairs a LUT with the flop it feeds and chains carry cells, so a
# whole group takes the region of its flops or stays free.
parent = {}

def find(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name

tied = {("F", "DI"), ("OFX", "DI"), ("FCO", "FCI")}
for _, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    for user in net.users:
        if (str(driver.port), str(user.port)) in tied or driver.cell.type == "TRELLIS_RAMW":
            a, b = find(str(driver.cell.name)), find(str(user.cell.name))
            if a != b:
                parent[a] = b

groups = {}
for name, _ in ctx.cells:
    groups.setdefault(find(str(name)), []).append(str(name))

constrained = mixed = 0
for members in groups.values():
    ports = {home[name] for name in members if name in home}
    if len(ports) > 1:
        mixed += 1
    if len(ports) != 1:
        continue
    region = f"port{ports.pop()}"
    for name in members:
        ctx.constrainCellToRegion(name, region)
        constrained += 1

print(f"floorplan: {constrained} cells constrained, {mixed} groups left free across ports")

# block RAM groups
# Each group of block RAMs that one unit reads as one word is kept to a
# compact run of block RAM columns. Left free, the placer spread them over
# all four block RAM rows and their wide words crossed the die.
ram_regions = {
    "buffer_ram": ((22, 22, 75, 46), ("core.transmit.u_buffer.", "core.transmit.u_free_list.")),
    "table_ram": ((4, 70, 84, 82), ("mac_table.pipe.g_bank[",)),
    "tenant_rx_ram": ((87, 70, 120, 82), ("core.tenants.u_rx_row.",)),
    "tenant_tx_ram": ((87, 46, 120, 46), ("core.tenants.u_tx_row.",)),
}
ram_sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        ram_sites.append(ctx.getBelLocation(bel))

for region, ((x0, y0, x1, y1), prefixes) in ram_regions.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    sites = sum(x0 <= site.x <= x1 and y0 <= site.y <= y1 for site in ram_sites)
    count = 0
    for name, cell in ctx.cells:
        if cell.type == "DP16KD" and str(name).startswith(prefixes):
            ctx.constrainCellToRegion(name, region)
            count += 1
    if count == 0 or count > sites:
        raise RuntimeError(f"floorplan: {count} block RAMs for the {sites} sites of {region}")
    print(f"floorplan: {count} block RAMs in {region} X{x0}..{x1} Y{y0}..{y1}, {sites} sites")
