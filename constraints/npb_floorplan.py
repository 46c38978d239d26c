# Floorplan of the broker on the LFE5U-85F, run by nextpnr-ecp5 with --pre-place.
# Each slice gets a horizontal band of the die with one block RAM row. Its parser and
# crossbar source sit at the left near the tap pins, its owner and crossbar sink to the
# right towards the tool pins. Every block RAM is put on a fixed site and the logic of
# the owners, parsers, crossbar sources and sinks is held in its slice's band.
# flow/placement_png.py imports this file for the plan, without a nextpnr context.

# DEVICE
LAST_COLUMN = 124
RAM_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
               49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
               96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120]

# SLICE BANDS
# Rows of each slice's logic, top to bottom, set by the tool pins (rows 14-17, 35-38,
# 50-53 and 86-89 on the right side).
BANDS = [(2, 22), (23, 46), (47, 70), (71, 93)]

# BLOCK RAM ROWS
# Each row is filled from the left in this order. "spare" leaves sites for the host's
# block RAMs, which the placer puts. Row 46 also holds all four tap FIFOs, which must stay
# near the tap pins (rows 35-53), so two of slice 1's crossbar queues and its parser's
# block RAMs move up to row 22, at the top edge of slice 1's band.
# In rows 70 and 82 a spare site follows each queue's pair of block RAMs, so the read data
# of crossbar sources 2 and 3 leaves the row over 31 columns instead of 22. With the ten
# RAMs side by side, router2's last overused wires sat on those outputs and on parser 3's
# nets just above them, and two seeds of four diverged (runs/pnr, runs 41 and 44).
RAM_ROWS = {
    22: [("slices[0].parser.", 3), ("slices[1].parser.", 3), ("xbar.g_source[0].", 10),
         ("xbar.g_source[1].", 2), ("slices[0].owner.", 32), ("slices[0].tool.fifo.", 2)],
    46: [("slices[0].tap.fifo.", 2), ("slices[1].tap.fifo.", 2), ("slices[2].tap.fifo.", 2),
         ("slices[3].tap.fifo.", 2), ("xbar.g_source[1].", 8), ("slices[1].owner.", 32),
         ("slices[2].tool.fifo.", 2), ("slices[1].tool.fifo.", 2)],
    70: [("slices[2].parser.", 3)] + [("xbar.g_source[2].", 2), ("spare", 1)] * 5
        + [("spare", 2), ("slices[2].owner.", 32)],
    82: [("slices[3].parser.", 3)] + [("xbar.g_source[3].", 2), ("spare", 1)] * 5
        + [("slices[3].owner.", 32), ("slices[3].tool.fifo.", 2)],
}

# LOGIC REGIONS
# Column ranges per unit. The owner region starts two columns left of its first block RAM,
# so it is found when the sites are assigned. Regions may overlap, and cells of other
# units may use them. The tool port sits between its transmit FIFO (columns 114 to 120)
# and its pins on the right edge. Left free, run 12 spread a transmit MAC from column 59
# to 124 and missed tx_clk on three seeds of four.
LOGIC_COLUMNS = {
    "parser": (2, 48),
    "source": (2, 60),
    "sink": (30, LAST_COLUMN),
    "tool": (96, LAST_COLUMN),
}


# Flip-flops are not held. With them held, HeAP's legalisation ran for 30 minutes without
# an end on one seed of two (runs/pnr, run 9), and a flip-flop packed with the LUT that
# feeds it follows that LUT anyway.
HELD_TYPES = ("TRELLIS_COMB", "TRELLIS_RAMW")


def unit_prefix(unit, slice_index):
    """Name prefixes of a unit's cells, its own reset copy included."""
    if unit in ("source", "sink"):
        return ("xbar.g_%s[%d]." % (unit, slice_index),)
    return ("slices[%d].%s." % (slice_index, unit), "slices[%d].%s_reset." % (slice_index, unit))


def ram_order(name):
    # Owner packet buffer towards the crossbar, match memories at the far end.
    rank = 0 if ".buffer." in name else 2 if ".match." in name else 1
    return (rank, name)


def ram_sites():
    """Block RAM columns of every group, as {prefix: [(column, row), ...]}."""
    sites = {}
    for row, groups in RAM_ROWS.items():
        index = 0
        for prefix, count in groups:
            if prefix != "spare":
                sites.setdefault(prefix, []).extend((RAM_COLUMNS[index + n], row) for n in range(count))
            index += count
        if index > len(RAM_COLUMNS):
            raise RuntimeError("floorplan: row %d has %d block RAMs for %d sites" % (row, index, len(RAM_COLUMNS)))
    return sites


def regions():
    """Logic regions as {name: (prefix, x0, y0, x1, y1)}."""
    sites = ram_sites()
    plan = {}
    for slice_index, (top, bottom) in enumerate(BANDS):
        owner = unit_prefix("owner", slice_index)
        first = min(column for column, _ in sites[owner[0]])
        plan["owner%d" % slice_index] = (owner, first - 2, top, LAST_COLUMN, bottom)
        for unit, (left, right) in LOGIC_COLUMNS.items():
            # Slice 1's parser reads block RAMs in row 22, one row above its band.
            upper = top - 1 if (unit, slice_index) == ("parser", 1) else top
            plan["%s%d" % (unit, slice_index)] = (unit_prefix(unit, slice_index), left, upper, right, bottom)
    return plan


def apply(ctx):
    # BLOCK RAM SITES
    bels = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            bels[(location.x, location.y)] = bel
    # The cell map's iterator cannot be passed on, so it is read in a plain loop.
    cells = {}
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            cells[name] = cell
    rams = sorted(cells, key=ram_order)
    taken = set()
    for prefix, places in ram_sites().items():
        members = [name for name in rams if name.startswith(prefix) and name not in taken]
        wanted = sum(count for groups in RAM_ROWS.values() for group, count in groups if group == prefix)
        # A unit that gains or loses a block RAM must change the plan, never fall back to the placer.
        if len(members) != wanted:
            raise RuntimeError("floorplan: %d block RAMs under %s, plan has %d" % (len(members), prefix, wanted))
        for name, place in zip(members, places):
            cells[name].setAttr("BEL", bels[place])
            taken.add(name)
    free = [name for name in rams if name not in taken]
    if any(not name.startswith("host.") for name in free):
        raise RuntimeError("floorplan: block RAMs without a site: " + ", ".join(free))
    print("floorplan: %d block RAMs on fixed sites, %d left to the placer" % (len(taken), len(free)))

    # LOGIC REGIONS
    plan = regions()
    for region, (_, x0, y0, x1, y1) in plan.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
    held = {region: 0 for region in plan}
    for name, cell in ctx.cells:
        if cell.type not in HELD_TYPES:
            continue
        for region, (prefix, *_) in plan.items():
            if name.startswith(prefix):
                ctx.constrainCellToRegion(name, region)
                held[region] += 1
                break
    for region, count in sorted(held.items()):
        # An empty region means a renamed instance, which would leave its unit unplanned.
        if count == 0:
            raise RuntimeError("floorplan: no cell matches region " + region)
        print("floorplan: region %s %s holds %d cells" % (region, plan[region][1:], count))


if "ctx" in globals():
    apply(ctx)  # noqa: F821
