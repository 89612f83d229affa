import os
import re


def fail(message):
    raise RuntimeError("floorplan.py: " + message)


# device geometry
multipliers = {}
block_rams = set()
block_ram_columns = {}
logic_columns, logic_rows = set(), set()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind == "MULT18X18D":
        location = ctx.getBelLocation(bel)
        multipliers.setdefault(location.y, []).append(location.x)
    elif kind == "DP16KD":
        location = ctx.getBelLocation(bel)
        block_rams.add(location.y)
        block_ram_columns.setdefault(location.y, set()).add(location.x)
    elif kind == "TRELLIS_COMB":
        location = ctx.getBelLocation(bel)
        logic_columns.add(location.x)
        logic_rows.add(location.y)

if sorted(len(columns) for columns in multipliers.values()) != [52, 52, 52]:
    fail("expected three rows of 52 MULT18X18D sites, found %s" % {y: len(c) for y, c in multipliers.items()})
left, right = min(logic_columns), max(logic_columns)
top, bottom = min(logic_rows), max(logic_rows)
ram_rows = sorted(block_rams)
multiplier_rows = sorted(multipliers)


def band(row):
    # logic rows between the block RAM rows either side of a multiplier row,
    # the block RAM rows themselves included
    above = max([y for y in ram_rows if y < row], default=top)
    below = min([y for y in ram_rows if y > row], default=bottom)
    return above, below


# rake groups
# Each row gives three groups of 12 sites (six column pairs) from its middle
# 36 sites. The 8 sites left at each end stay outside the rake so that the
# correlator banks can own both edges.
groups = {}
for row in multiplier_rows:
    columns = sorted(multipliers[row])
    for index in range(3):
        chosen = columns[8 + 12 * index:20 + 12 * index]
        groups[row, index] = (chosen[0] - 2, chosen[-1] + 2)
rake_left = groups[multiplier_rows[0], 0][0]
rake_right = groups[multiplier_rows[0], 2][1]
rake_bottom = band(multiplier_rows[-1])[1]

slots = [(row, index) for row in multiplier_rows for index in range(3)]
centre = slots.pop(4)
regions = {}
for finger, (row, index) in enumerate(slots):
    x0, x1 = groups[row, index]
    y0, y1 = band(row)
    regions["finger%d" % finger] = (x0, y0, x1, y1)
x0, x1 = groups[centre]
y0, y1 = band(centre[0])
regions["back_multipliers"] = (x0, y0, x1, y1)
regions["back"] = (rake_left, top, rake_right, rake_bottom)

# edges, capture and bottom banks
# Corner regions below the lowest block RAM row, with the side regions cut
# above it, stalled strict legalisation on every seed tried, so the bottom
# regions keep their shared rows.
regions["side_a"] = (left, top, rake_left + 5, bottom)
regions["side_b"] = (rake_right - 5, top, right, bottom)
regions["capture"] = (left, ram_rows[-2] - 4, right, ram_rows[-1] + 8)
# The register bus takes half of the bottom edge and Ethernet the third next
# to the RGMII pins. The reg_file decodes gather at the inner edge of the
# register region at either width, which is where router2 is left overused.
third = (right - left) // 3
regions["ethernet"] = (right - third, ram_rows[-1] - 6, right, bottom)
regions["registers"] = (left, ram_rows[-1] - 6, (left + right) // 2, bottom)

# capture columns
# Each buffer column keeps its nine block RAMs side by side, columns 0 to 4 on
# the upper RAM row and 5 to 9 on the lower one, so that each 16 bits of the
# symbol and the column's read multiplexer stay in one place. The frame ring
# takes four of the seven RAM sites left on the lower row, below the inner end
# of the Ethernet region, because its eth side runs from eth_tx; the
# alignment profiles stay free. Each column may take one site more on either side,
# because the analytic placer did not finish spreading ten RAMs over exactly
# ten sites on seed 1 of the row layout.
ram_columns = sorted(x for x in block_ram_columns[ram_rows[-1]])
capture_columns = {0: (-2, 0), 1: (-2, 9), 2: (-2, 18), 3: (-2, 27), 4: (-2, 36),
                   5: (-1, 0), 6: (-1, 9), 7: (-1, 18), 8: (-1, 27), 9: (-1, 43)}
for column, (ram_row, first) in capture_columns.items():
    x0 = ram_columns[max(first - 1, 0)]
    x1 = ram_columns[min(first + 9, len(ram_columns) - 1)]
    regions["capture_column%d" % column] = (x0, ram_rows[ram_row], x1, ram_rows[ram_row])
regions["ring_memory"] = (ram_columns[36], ram_rows[-1], ram_columns[42], ram_rows[-1])
ram_only = {"capture_column%d" % column for column in capture_columns} | {"ring_memory"}

# The rake's reset leaf drives about 4,000 flip-flops over the whole rake, so
# it sits at the rake's centre. Left free, the placer put it at one corner,
# 130 tiles from the farthest combiner flip-flops.
centre_x, centre_y = (rake_left + rake_right) // 2, rake_bottom // 2
regions["back_reset"] = (centre_x - 4, centre_y - 4, centre_x + 4, centre_y + 4)

# unit of each cell, first match wins
# Both ends of the reg_clk to sclk crossings sit on the sample clock's side,
# so the crossing paths stay inside the 8 ns bound and the long way from the
# register bus is taken inside reg_clk.
rules = [(r"^registers\.sclk_a_(config|status)_crossing\.", None, "side_a"),
         (r"^registers\.sclk_b_(config|status)_crossing\.", None, "side_b"),
         (r"^core\.u_front\.even_bank_reset\.", None, "side_a"),
         (r"^core\.u_front\.odd_bank_reset\.", None, "side_b"),
         (r"^resets\.sclk_a_reset_sync\.", None, "side_a"),
         (r"^resets\.sclk_b_reset_sync\.", None, "side_b"),
         (r"^resets\.eth_reset_sync\.", None, "ethernet"),
         (r"^resets\.reg_reset_sync\.", None, "registers"),
         (r"^resets\.core_reset_sync\.", None, "back"),
         (r"^core_back_reset\.", None, "back_reset"),
         (r"^ring\.", "DP16KD", "ring_memory")]
rules += [(r"^capture\.g_column\[%d\]\." % column, "DP16KD", "capture_column%d" % column) for column in range(10)]
rules += [(r"^core\.u_back\.g_finger\[%d\]\." % finger, None, "finger%d" % finger) for finger in range(8)]
rules += [
    (r"^core\.u_back\.(u_est|u_combiner)\.", "MULT18X18D", "back_multipliers"),
    (r"^(core\.u_back|framer)\.", None, "back"),
    (r"^(adc_a|core\.u_front\.u_correlator\.u_even)\.", None, "side_a"),
    (r"^(adc_b|core\.u_front\.u_correlator\.u_odd)\.", None, "side_b"),
]
rules = [(re.compile(pattern), only, region) for pattern, only, region in rules]

# Synthesis names many cells of the bottom units after a net of a neighbour
# (eth_tx flip-flops as capture.rd_en, readout ones as cap_on_acq at the top
# level), so these units go by the source file that yosys records instead.
sources = {
    "capture_buffer.sv": "capture",
    "capture_readout.sv": "ethernet",
    "eth_tx.sv": "ethernet",
    "rgmii_tx.sv": "ethernet",
    "reg_file.sv": "registers",
    "spi_slave.sv": "registers",
    "mdio_master.sv": "registers",
}

# Crossing and clock monitor flip-flops of sclk_a, sclk_b and eth join the
# region of their clock. Those of reg_clk and core_clk stay free.
by_clock = {"cdc_config.sv", "cdc_status.sv", "cdc_command.sv", "cdc_event.sv", "clock_monitor.sv"}
clocks = [(re.compile(pattern), region) for pattern, region in [
    (r"reg_clk$", "registers"), (r"eth_clk$", "ethernet"), (r"sclk_a$", "side_a"), (r"sclk_b$", "side_b")]]

names = [(re.compile(pattern), region) for pattern, region in [
    (r"^capture\.", "capture"),
    (r"^(ethernet|rgmii|readout)\.", "ethernet"),
    (r"^(registers|spi)\.(?!\w+_crossing\.)", "registers"),
]]

# I/O and clock primitives keep the sites that the packer gave them
movable = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


def source_of(cell):
    if "src" not in cell.attrs:
        return None
    match = re.match(r"(?:.*/)?(\w+\.sv):", str(cell.attrs["src"]))
    return match.group(1) if match else None


def clock_of(cell):
    if "CLK" not in cell.ports or cell.ports["CLK"].net is None:
        return None
    net = str(cell.ports["CLK"].net.name)
    for pattern, region in clocks:
        if pattern.search(net):
            return region
    return "core"


def crossing_region(cell):
    own = clock_of(cell)
    return None if own in ("registers", "core") else own


def write_clock_of(cell):
    # LUT RAM takes the side of the clock that writes it, and a write port
    # cell that of the RAM it feeds
    if str(cell.type) == "TRELLIS_RAMW":
        for port in ("WDO0", "WADO0"):
            net = cell.ports[port].net if port in cell.ports else None
            if net is not None:
                for user in net.users:
                    if user.cell is not None:
                        return write_clock_of(user.cell)
        return None
    for port in ("WCK", "CLK"):
        if port in cell.ports and cell.ports[port].net is not None:
            net = str(cell.ports[port].net.name)
            for pattern, region in clocks:
                if pattern.search(net):
                    return region
    return None


# The ADC units' names are not trusted either: a flip-flop of the A FIFO's
# read side was named after a net of the B FIFO and held at the B side. Their
# cells go to a side by the sample clock that clocks or writes them, and the
# core side of each FIFO is left free.
adc_units = re.compile(r"^adc_[ab]\.")


# A reg_clk flip-flop of one sample clock's crossing was named after the other
# one's and held at the opposite edge, 11 ns from its source (header version 2,
# seed 2). reg_clk flip-flops of these crossings therefore go to the side of
# the sample clock flip-flops that feed them, within two LUT levels.
sample_crossings = re.compile(r"^registers\.sclk_[ab]_(config|status)_crossing\.")


def feeding_sides(cell, depth=2):
    sides = set()
    for port in ("DI", "M", "CE", "LSR", "A", "B", "C", "D"):
        info = cell.ports[port] if port in cell.ports else None
        if info is None or info.net is None or info.net.driver.cell is None:
            continue
        driver = info.net.driver.cell
        if str(driver.type) == "TRELLIS_FF":
            side = clock_of(driver)
            if side in ("side_a", "side_b"):
                sides.add(side)
        elif str(driver.type) == "TRELLIS_COMB" and depth > 1:
            sides |= feeding_sides(driver, depth - 1)
    return sides


def region_of(name, cell, kind):
    if adc_units.search(name) and kind in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        region = write_clock_of(cell)
        return region if region in ("side_a", "side_b") else None
    if sample_crossings.search(name) and kind == "TRELLIS_FF" and clock_of(cell) == "registers":
        sides = feeding_sides(cell)
        if len(sides) == 1:
            return sides.pop()
    for pattern, only, region in rules:
        if pattern.search(name) and only in (None, kind):
            return region
    source = source_of(cell)
    if source in sources:
        return sources[source]
    if kind == "TRELLIS_FF" and (source in by_clock or (source == "cdc_sync.sv" and name.startswith("registers."))):
        return crossing_region(cell)
    for pattern, region in names:
        if pattern.search(name):
            return region
    return None


def is_carry(cell):
    return any(port in cell.ports and cell.ports[port].net is not None for port in ("FCI", "FCO"))


def is_bound(cell):
    # carry chains and LUT RAM share their slice with other cells
    return is_carry(cell) or any(port in cell.ports and cell.ports[port].net is not None for port in ("WCK", "WRE"))


# Synthesis names a LUT after a net it reads, which may belong to another
# unit: a LUT of one sample FIFO's empty test carried the name of the other
# FIFO and was held at the opposite edge of the die, inside the read enable
# path. A LUT outside a carry chain therefore never takes a region by its
# name. It takes the region of its loads when they all lie in one, and is
# otherwise left free.
assigned = {}
logic = []
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind == "TRELLIS_COMB" and not is_bound(cell):
        logic.append((name, cell))
        continue
    region = region_of(name, cell, kind) if kind in movable else None
    if region:
        assigned[name] = region


def loads_of(cell):
    loads = set()
    for port in ("F", "OFX"):
        net = cell.ports[port].net if port in cell.ports else None
        if net is not None:
            for user in net.users:
                if user.cell is not None:
                    loads.add(assigned.get(user.cell.name))
    return loads


# a multiplexer tree is taken one level per pass
moved = 0
for _ in range(16):
    step = 0
    for name, cell in logic:
        loads = loads_of(cell)
        if len(loads) == 1 and not loads & ({None} | ram_only) and loads != {assigned.get(name)}:
            assigned[name] = loads.pop()
            step += 1
    moved += step
    if not step:
        break
print("floorplan: %d LUTs take the region of their loads" % len([name for name, cell in logic if name in assigned]))


def carry_neighbours(cell):
    for port in ("FCI", "FCO"):
        net = cell.ports[port].net if port in cell.ports else None
        if net is None:
            continue
        ends = [net.driver] + list(net.users)
        for end in ends:
            if end.cell is not None and end.cell.name != cell.name:
                yield end.cell.name


# The packer adds carry cells ($nextpnr_CCU2C_*) to start and end chains, with
# no instance path in their names. Each takes the region of its chain, because
# a chain split between a region and the free fabric cannot be legalised.
chains = {}
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_COMB":
        chains[name] = list(carry_neighbours(cell))
changed = True
while changed:
    changed = False
    for name, neighbours in chains.items():
        if name in assigned:
            continue
        for neighbour in neighbours:
            if neighbour in assigned:
                assigned[name] = assigned[neighbour]
                changed = True
                break

split = [(name, neighbour) for name, neighbours in chains.items() for neighbour in neighbours
         if assigned.get(name) != assigned.get(neighbour)]
if split:
    fail("%d carry links cross a region boundary, first %s -> %s" % ((len(split),) + split[0]))

# regions named in FLOORPLAN_FREE keep their rules but constrain nothing
free = {name for name in os.environ.get("FLOORPLAN_FREE", "").split(",") if name}
unknown = free - set(regions)
if unknown:
    fail("FLOORPLAN_FREE names unknown regions %s" % ", ".join(sorted(unknown)))
assigned = {name: region for name, region in assigned.items() if region not in free}
for name in free:
    del regions[name]

counts = {name: {} for name in regions}
for name, region in assigned.items():
    kind = str(ctx.cells[name].type)
    ctx.constrainCellToRegion(name, region)
    counts[region][kind] = counts[region].get(kind, 0) + 1

# logic sites of each region
sites = {name: 0 for name in regions}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        location = ctx.getBelLocation(bel)
        for name, (x0, y0, x1, y1) in regions.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                sites[name] += 1

# Every region stays below 60 % of its logic sites, LUTs and flip-flops
# alike, so that the static placer can legalise it. Overlapping regions share
# sites, so this limit is necessary but not sufficient.
FILL_LIMIT = 0.60
print("floorplan: region, x0 y0 x1 y1, cells constrained, COMB and FF fill")
crowded = []
for name, (x0, y0, x1, y1) in regions.items():
    figures = ", ".join("%s %d" % item for item in sorted(counts[name].items())) or "none"
    fills = [counts[name].get(kind, 0) / sites[name] if sites[name] else float(kind in counts[name])
             for kind in ("TRELLIS_COMB", "TRELLIS_FF")]
    print("floorplan: %-16s %3d %3d %3d %3d  %s, fill %.0f %% %.0f %%" % ((name, x0, y0, x1, y1, figures) + tuple(100 * fill for fill in fills)))
    if max(fills) > FILL_LIMIT:
        crowded.append("%s %.0f %%" % (name, 100 * max(fills)))

empty = [name for name in regions if not counts[name]]
if empty:
    fail("no cells matched region %s" % ", ".join(empty))
if crowded:
    fail("regions above %.0f %% fill: %s" % (100 * FILL_LIMIT, ", ".join(crowded)))
multipliers_expected = {"finger%d" % finger: 4 for finger in range(8)}
multipliers_expected["back_multipliers"] = 12
for region, expected in multipliers_expected.items():
    if counts[region].get("MULT18X18D", 0) != expected:
        fail("%s has %d multipliers, expected %d" % (region, counts[region].get("MULT18X18D", 0), expected))
if counts["ring_memory"].get("DP16KD", 0) != 4:
    fail("ring_memory has %d block RAMs, expected 4" % counts["ring_memory"].get("DP16KD", 0))
for column in range(10):
    if counts["capture_column%d" % column].get("DP16KD", 0) != 9:
        fail("capture_column%d has %d block RAMs, expected 9" % (column, counts["capture_column%d" % column].get("DP16KD", 0)))
