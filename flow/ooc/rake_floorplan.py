import re


def fail(message):
    raise RuntimeError("rake_floorplan.py: " + message)


# device geometry
multipliers = {}
block_rams = set()
logic_rows = set()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    if kind == "MULT18X18D":
        multipliers.setdefault(location.y, []).append(location.x)
    elif kind == "DP16KD":
        block_rams.add(location.y)
    elif kind == "TRELLIS_COMB":
        logic_rows.add(location.y)

if sorted(len(columns) for columns in multipliers.values()) != [52, 52, 52]:
    fail("expected three rows of 52 MULT18X18D sites, found %s" % {y: len(c) for y, c in multipliers.items()})
top, bottom = min(logic_rows), max(logic_rows)
ram_rows = sorted(block_rams)
multiplier_rows = sorted(multipliers)


def band(row):
    above = max([y for y in ram_rows if y < row], default=top)
    below = min([y for y in ram_rows if y > row], default=bottom)
    return above, below


# rake groups, the same as in the floorplan of the whole design
# Each row gives three groups of 12 sites from its middle 36 sites. The
# centre group takes the chan_est and combiner multipliers.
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

# unit of each cell, first match wins
rules = [(r"^(g_finger|u_store\.g_record)\[%d\]\." % finger, None, "finger%d" % finger) for finger in range(8)]
rules += [
    (r"^(u_est|u_combiner)\.", "MULT18X18D", "back_multipliers"),
    (r"^(?!\$nextpnr)", None, "back"),
]
rules = [(re.compile(pattern), only, region) for pattern, only, region in rules]
movable = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "MULT18X18D"}

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


def region_of(name, kind):
    for pattern, only, region in rules:
        if pattern.search(name) and only in (None, kind):
            return region
    return None


def is_bound(cell):
    # carry chains and LUT RAM share their slice with other cells
    return any(port in cell.ports and cell.ports[port].net is not None for port in ("FCI", "FCO", "WCK", "WRE"))


# A LUT is named after a net that it reads, which can belong to another unit,
# so as in the whole design a LUT outside a carry chain or LUT RAM takes no
# region by its name. It takes the region of its loads when they all lie in
# one, and is otherwise left free.
assigned = {}
logic = []
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind == "TRELLIS_COMB" and not is_bound(cell):
        logic.append((name, cell))
    elif kind in movable:
        assigned[name] = region_of(name, kind)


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
for _ in range(16):
    step = 0
    for name, cell in logic:
        loads = loads_of(cell)
        if len(loads) == 1 and None not in loads and loads != {assigned.get(name)}:
            assigned[name] = loads.pop()
            step += 1
    if not step:
        break
free = len([name for name, cell in logic if not assigned.get(name)])
print("rake_floorplan: %d LUTs take the region of their loads, %d are free" % (len(logic) - free, free))


def carry_neighbours(cell):
    for port in ("FCI", "FCO"):
        net = cell.ports[port].net if port in cell.ports else None
        if net is None:
            continue
        for end in [net.driver] + list(net.users):
            if end.cell is not None and end.cell.name != cell.name:
                yield end.cell.name


# A carry chain split between two regions cannot be legalised, so the cells
# that the packer adds at chain ends take the region of their chain.
chains = {}
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_COMB":
        chains[name] = list(carry_neighbours(cell))
changed = True
while changed:
    changed = False
    for name, neighbours in chains.items():
        if assigned.get(name):
            continue
        for neighbour in neighbours:
            if assigned.get(neighbour):
                assigned[name] = assigned[neighbour]
                changed = True
                break

split = [(name, neighbour) for name, neighbours in chains.items() for neighbour in neighbours
         if assigned.get(name) != assigned.get(neighbour)]
if split:
    fail("%d carry links cross a region boundary, first %s -> %s" % ((len(split),) + split[0]))

counts = {name: {} for name in regions}
for name, region in assigned.items():
    if region is None:
        continue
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

# Every region stays below 60 % of its logic sites, the limit of the floorplan
# of the whole design, so that the static placer can legalise it.
FILL_LIMIT = 0.60
print("rake_floorplan: region, x0 y0 x1 y1, cells constrained, COMB fill")
crowded = []
for name, (x0, y0, x1, y1) in regions.items():
    figures = ", ".join("%s %d" % item for item in sorted(counts[name].items())) or "none"
    fill = counts[name].get("TRELLIS_COMB", 0) / sites[name] if sites[name] else 1.0
    print("rake_floorplan: %-16s %3d %3d %3d %3d  %s, fill %.0f %%" % (name, x0, y0, x1, y1, figures, 100 * fill))
    if fill > FILL_LIMIT:
        crowded.append("%s %.0f %%" % (name, 100 * fill))

# The finger regions lie inside the back region, so the fill of the rake as a
# whole is that of every constrained cell over the sites of back.
total = sum(counts[name].get("TRELLIS_COMB", 0) for name in regions)
print("rake_floorplan: rake rectangle COMB fill %.1f %% (%d of %d sites)" % (100 * total / sites["back"], total, sites["back"]))

if crowded:
    fail("regions above %.0f %% COMB fill: %s" % (100 * FILL_LIMIT, ", ".join(crowded)))
multipliers_expected = {"finger%d" % finger: 4 for finger in range(8)}
multipliers_expected["back_multipliers"] = 12
for region, expected in multipliers_expected.items():
    if counts[region].get("MULT18X18D", 0) != expected:
        fail("%s has %d multipliers, expected %d" % (region, counts[region].get("MULT18X18D", 0), expected))
