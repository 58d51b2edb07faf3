# Engine placement for nextpnr-ecp5, run with --pre-place.
import os

# REGIONS
# Each engine sits in the upper quadrant beside its SRAM pins. The split at
# column 62 leaves 26 block RAM sites per row on each side, and the two rows
# at 22 and 46 give the 51 that one engine uses.
regions = {
    "engine0": (2, 2, 61, 47),
    "engine1": (62, 2, 124, 47),
}
logic_types = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
constrain_logic = os.environ.get("FLOORPLAN_LOGIC", "1") == "1"


def inside(location, box):
    x0, y0, x1, y1 = box
    return x0 <= location.x <= x1 and y0 <= location.y <= y1


# BLOCK RAM SITES
# The static placer's global step does not see regions, so each engine's
# block RAMs are bound to sites in its region first. They hold the engine's
# logic near its region, and legalization then moves cells only locally.
sites = {region: [] for region in regions}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "DP16KD":
        continue
    location = ctx.getBelLocation(bel)
    for region, box in regions.items():
        if inside(location, box):
            sites[region].append(((location.y, location.x, location.z), bel))

memories = {region: [] for region in regions}
logic = {region: [] for region in regions}
for name, cell in ctx.cells:
    unit = name.split(".")[0]
    if unit not in regions:
        continue
    if cell.type == "DP16KD":
        memories[unit].append(name)
    elif cell.type in logic_types:
        logic[unit].append(name)

for region in regions:
    free = [bel for _, bel in sorted(sites[region], key=lambda entry: entry[0])]
    names = sorted(memories[region])
    if len(names) > len(free):
        raise RuntimeError("floorplan: %s has %d block RAMs for %d sites" % (region, len(names), len(free)))
    for name, bel in zip(names, free):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)

# LOGIC
for region, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    if constrain_logic:
        for name in logic[region]:
            ctx.constrainCellToRegion(name, region)
    print("floorplan: %s, %d block RAMs bound, %d logic cells %s" % (
        region, len(memories[region]), len(logic[region]),
        "constrained" if constrain_logic else "free"))
