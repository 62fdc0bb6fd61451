# Places the three copies of every protected register in three disjoint sets of rows.
import re

BAND = 6  # rows per band; copy c takes the bands whose index mod 3 is c

COPY = re.compile(r"\.copy([012])(\[\d+\])?$")

regions = ["tmr_copy0", "tmr_copy1", "tmr_copy2"]
for name in regions:
    ctx.createRectangularRegion(name, 0, 0, 0, 0)

# BANDS
# Interleaved bands keep the three copies of a bit in different rows and tiles,
# while the distance between them stays within about two bands.
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if ctx.getBelType(bel) == "TRELLIS_FF":
        ctx.addBelToRegion(regions[(loc.y // BAND) % 3], bel)

# CELLS
placed = [0, 0, 0]
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "Q" not in cell.ports or cell.ports["Q"].net is None:
        continue
    match = COPY.search(cell.ports["Q"].net.name)
    if match:
        copy = int(match.group(1))
        ctx.constrainCellToRegion(name, regions[copy])
        placed[copy] += 1

print(f"regions: copies constrained per region {placed[0]} {placed[1]} {placed[2]}")
