# Places each lane's deskew block RAM beside the lane's input pin.
import re

RAM = re.compile(r"g_lane\[(\d+)\]\.deskew_ram\b")
PIN = re.compile(r"^lane_rx\[(\d+)\]\$tr_io$")
SITE = re.compile(r"^X(\d+)/Y(\d+)/")
LANES = 32

# PINS
# The packer has given every lane input its site from the constraint file.
pins = {}
for name, cell in ctx.cells:
    match = PIN.search(name)
    if match and cell.type == "TRELLIS_IO":
        site = SITE.match(cell.attrs["BEL"]) if "BEL" in cell.attrs else None
        if site is None:
            raise RuntimeError(f"floorplan: lane input {name} has no site")
        pins[int(match.group(1))] = (int(site.group(1)), int(site.group(2)))

rams = {}
for name, cell in ctx.cells:
    match = RAM.search(name)
    if match and cell.type == "DP16KD":
        lane = int(match.group(1))
        if lane in rams:
            raise RuntimeError(f"floorplan: two block RAMs for lane {lane}")
        rams[lane] = name

if sorted(pins) != list(range(LANES)) or sorted(rams) != list(range(LANES)):
    raise RuntimeError(f"floorplan: found {len(pins)} lane inputs and {len(rams)} deskew RAMs, expected {LANES} of each")

# SITES
# The lane, its block RAM and the receiver between them stay at the die edge, so the
# receiver is not drawn towards the deskew reader. Pairs are taken shortest first.
sites = []
last_x = last_y = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    last_x, last_y = max(last_x, loc.x), max(last_y, loc.y)
    if ctx.getBelType(bel) == "DP16KD" and ctx.checkBelAvail(bel):
        sites.append((loc.x, loc.y, bel))

pairs = sorted((abs(x - pins[lane][0]) + abs(y - pins[lane][1]), lane, x, y, bel)
               for lane in range(LANES) for x, y, bel in sites)
taken = set()
placed = {}
for distance, lane, x, y, bel in pairs:
    if lane in placed or bel in taken:
        continue
    placed[lane] = (bel, distance)
    taken.add(bel)

for lane in range(LANES):
    bel, distance = placed[lane]
    ctx.bindBel(bel, ctx.cells[rams[lane]], STRENGTH_USER)
    print(f"floorplan: lane {lane:2d} pin {pins[lane]} deskew RAM {bel} at {distance} tiles")

# RECEIVER REGIONS
# Every cell of a lane stays in a box at the die edge that spans its pin and its block
# RAM. Unconstrained, the placer's legalisation left single state copies, reset stages
# and data registers of a receiver up to a die's width from the rest of it.
WIDTH = 28
MARGIN = 10
LANE_CELL = re.compile(r"^core\.lanes\.g_lane\[(\d+)\]\.")

boxes = {}
for lane in range(LANES):
    bel, _ = placed[lane]
    ram = ctx.getBelLocation(bel)
    pin_x, pin_y = pins[lane]
    if pin_x < ram.x:
        x0, x1 = 0, WIDTH
    else:
        x0, x1 = last_x - WIDTH, last_x
    y0 = max(min(pin_y, ram.y) - MARGIN, 0)
    y1 = min(max(pin_y, ram.y) + MARGIN, last_y)
    region = f"lane{lane}"
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    boxes[lane] = (region, 0)

for name, cell in ctx.cells:
    match = LANE_CELL.search(name)
    if match and cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        lane = int(match.group(1))
        region, count = boxes[lane]
        ctx.constrainCellToRegion(name, region)
        boxes[lane] = (region, count + 1)

counts = [boxes[lane][1] for lane in range(LANES)]
if min(counts) == 0:
    raise RuntimeError("floorplan: a lane has no cell to keep in its region")
print(f"floorplan: {sum(counts)} lane cells kept in their regions, {min(counts)} to {max(counts)} per lane")
