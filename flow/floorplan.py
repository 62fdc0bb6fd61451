# Places each lane's reset request flip-flops beside the lane's input pin.
import re

PIN = re.compile(r"^lane_rx\[(\d+)\]\$tr_io$")
SITE = re.compile(r"^X(\d+)/Y(\d+)/")
LANES = 32
FIRST_FF = 1                     # SLICEA.FF0 of a logic tile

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

# The deskew RAMs are left to the placer. Bound beside the pins, their read buses crossed
# the die to the deskew reader, and routing took several times longer.
if sorted(pins) != list(range(LANES)):
    raise RuntimeError(f"floorplan: found {len(pins)} lane inputs, expected {LANES}")

logic_x = set()
first_ff = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        logic_x.add(loc.x)
        if loc.z == FIRST_FF:
            first_ff[(loc.x, loc.y)] = bel

# RESET REQUESTS
# The three clk_mon flip-flops that take a receiver's reset request go into the logic
# tiles next to its pin, one per row, in the free rows nearest to it. Left free, they and the reset stages behind them
# followed the request net to the reset controller in the top rows, and the release
# crossed the die in the lane clock. Region constraints on these cells left the
# legaliser searching the full edge for slices with their rare control sets.
REQUEST = re.compile(r"^core\.lanes\.g_lane\[(\d+)\]\.receiver\.g_request\[(\d)\]\.level")

requests = {}
for name, cell in ctx.cells:
    match = REQUEST.search(name)
    if match and cell.type == "TRELLIS_FF":
        key = (int(match.group(1)), int(match.group(2)))
        if key in requests:
            raise RuntimeError(f"floorplan: two request flip-flops for lane {key[0]} copy {key[1]}")
        requests[key] = name

if sorted(requests) != [(lane, copy) for lane in range(LANES) for copy in range(3)]:
    raise RuntimeError(f"floorplan: found {len(requests)} reset request flip-flops, expected {3 * LANES}")

# The packer puts the first flip-flop on a LUT output into that LUT's slice and keeps
# its DI pin, where every other flip-flop moves to M. Such a flip-flop moves with the
# LUT, and binding it alone left the pair split and stopped the refinement on a bound
# bel, so it is left where the LUT goes.
paired = sorted(key for key, name in requests.items() if "DI" in ctx.cells[name].ports)
for lane, copy in paired:
    print(f"floorplan: lane {lane:2d} copy {copy} request flip-flop paired with its driving LUT, not bound")

first_x, last_x = min(logic_x), max(logic_x)
for lane in range(LANES):
    pin_x, pin_y = pins[lane]
    x = first_x if pin_x < first_x else last_x
    rows = sorted((abs(y - pin_y), y) for column, y in first_ff if column == x and ctx.checkBelAvail(first_ff[(x, y)]))
    copies = [copy for copy in range(3) if (lane, copy) not in paired]
    if len(rows) < len(copies):
        raise RuntimeError(f"floorplan: no free flip-flops in column {x} for lane {lane}")
    for row, copy in zip(rows, copies):
        ctx.bindBel(first_ff[(x, row[1])], ctx.cells[requests[(lane, copy)]], STRENGTH_USER)

print(f"floorplan: {len(requests) - len(paired)} reset request flip-flops placed beside their pins")
