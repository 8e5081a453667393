# ============================================================================
# check_engine_floorplan.py  Floorplan checks of the engine layout
# ============================================================================

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", default="flow/acl_engine/config.mk")
parser.add_argument("--limits", default="signoff/acl_engine.limits.toml")
parser.add_argument("--outline", type=float, nargs=2, default=[700.0, 222.0], help="width and height, um")
parser.add_argument("--keepout", type=float, nargs=4, default=[335.0, 120.0, 365.0, 150.0],
                    help="monitor keep-out from the engine's lower-left corner, um")
parser.add_argument("--keepout-layer", default="M7", help="top layer that the keep-out holds clear")
parser.add_argument("--channel", type=float, default=12.0, help="widest plain channel, um")
parser.add_argument("--spine", type=float, default=17.0, help="least spine height below the keep-out, um")
parser.add_argument("--slvt", type=float, default=25.0, help="percent of standard cells at most")
args = parser.parse_args()

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from layout_checks import check, load, outline_as_set, overlaps, report, routing_layers, slvt_share, um, utilization


def lowest_level(shape, via):
    """Routing level of a wire, or of the lower layer of a via."""
    layer = via.getBottomLayer() if shape.isVia() else shape.getTechLayer()
    return layer.getRoutingLevel()


def sample(names):
    return f", e.g. {names[0]}" if names else ""


layout = load(args.odb, args.config, args.limits)
settings, limits, block, tech = layout.settings, layout.limits, layout.block, layout.tech
dbu, core, die = layout.dbu, layout.core, layout.die
macros, cells = layout.macros, layout.cells

slices = {}
for inst in macros:
    found = re.fullmatch(r"u_slice([0-7])", inst.getName())
    if found and inst.getMaster().getName() == "acl_slice":
        slices[int(found.group(1))] = inst
check("eight slices", sorted(slices) == list(range(8)),
      f"{len(slices)} acl_slice instances of {len(macros)} blocks", "u_slice0 to u_slice7")
if len(slices) != 8:
    raise RuntimeError("the slice checks need all eight slices")

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
outline_as_set(layout)

width, height = args.outline
check("outline", abs(um(die.dx()) - width) <= 0.02 * width and abs(um(die.dy()) - height) <= 0.02 * height,
      f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, {die.dx() / die.dy():.3f}:1",
      f"{width:g} x {height:g} um +- 2%")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The plan sets no engine target, so the figure is reported only.
share, figure = utilization(layout)
check("utilization", "REPORT", figure, "no target, core less slices")

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------
slvt_share(layout, args.slvt)

# ----------------------------------------------------------------------------
# Slice rows
# ----------------------------------------------------------------------------
left, bottom, right, top = (round(value * dbu) for value in args.keepout)
boxes = {index: inst.getBBox() for index, inst in slices.items()}
south = sorted((0, 2, 4, 6), key=lambda index: boxes[index].xMin())
north = sorted((1, 3, 5, 7), key=lambda index: boxes[index].xMin())

for index, inst in sorted(slices.items()):
    wanted = "R0" if index % 2 else "MX"
    check(f"u_slice{index} orientation", inst.getOrient() == wanted, inst.getOrient(),
          f"{wanted}, ports facing the spine")
    check(f"u_slice{index} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED"),
          inst.getPlacementStatus(), "FIRM or LOCKED")

check("south row order", south == [0, 2, 4, 6], " ".join(map(str, south)), "0 2 4 6 from the west")
check("north row order", north == [1, 3, 5, 7], " ".join(map(str, north)), "1 3 5 7 from the west")

south_y = {boxes[index].yMin() for index in south}
north_y = {boxes[index].yMin() for index in north}
check("south row aligned", len(south_y) == 1,
      " ".join(f"{um(y):.3f}" for y in sorted(south_y)), "one y")
check("north row on the keep-out's lower edge", north_y == {bottom},
      " ".join(f"{um(y):.3f}" for y in sorted(north_y)), f"y {um(bottom):.3f}")

check("slices 1 and 3 west of the keep-out", max(boxes[1].xMax(), boxes[3].xMax()) <= left,
      f"east edge {um(max(boxes[1].xMax(), boxes[3].xMax())):.3f}", f"x {um(left):.3f} at most")
check("slices 5 and 7 east of the keep-out", min(boxes[5].xMin(), boxes[7].xMin()) >= right,
      f"west edge {um(min(boxes[5].xMin(), boxes[7].xMin())):.3f}", f"x {um(right):.3f} at least")

south_top = max(boxes[index].yMax() for index in south)
check("spine below the keep-out", um(bottom - south_top) >= args.spine,
      f"{um(bottom - south_top):.2f} um", f"{args.spine:g} um at least")

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The gap that holds the monitor counts as two channels, one on each side.
limit = round(args.channel * dbu)
gaps = []
for row in (south, north):
    for west, east in zip(row, row[1:]):
        if boxes[west].xMax() <= left and boxes[east].xMin() >= right:
            gaps.append((f"u_slice{west} to keep-out", left - boxes[west].xMax()))
            gaps.append((f"keep-out to u_slice{east}", boxes[east].xMin() - right))
        else:
            gaps.append((f"u_slice{west} to u_slice{east}", boxes[east].xMin() - boxes[west].xMax()))
for name, gap in gaps:
    check(f"channel {name}", 0 <= gap <= limit, f"{um(gap):.3f} um", f"0 to {args.channel:g} um")

# Space at a row's end must hold top logic or decap, never stand empty.
logic = [inst.getBBox() for inst in cells if inst.getMaster().getType() != "CORE_WELLTAP"
         and not inst.getMaster().getName().startswith("FILLER")]
for label, row in (("south", south), ("north", north)):
    y1 = min(boxes[index].yMin() for index in row)
    y2 = max(boxes[index].yMax() for index in row)
    for end, x1, x2 in (("west", core.xMin(), boxes[row[0]].xMin()),
                        ("east", boxes[row[-1]].xMax(), core.xMax())):
        held = sum(1 for box in logic if overlaps(box, x1, y1, x2, y2))
        check(f"{label} row {end} end", x2 - x1 <= limit or held > 0,
              f"{um(x2 - x1):.2f} um wide, {held} cells", f"holds cells if wider than {args.channel:g} um")

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
top_layer = tech.findLayer(limits["routing"]["top_layer"]).getRoutingLevel()
apb_east = boxes[south[0]].xMin()
sides = {
    "key stream": (lambda name: name.startswith("key_"),
                   lambda box: box.xMin() == die.xMin(), "west edge"),
    "result stream": (lambda name: name.startswith("res_"),
                      lambda box: box.xMax() == die.xMax(), "east edge"),
    "APB": (lambda name: name.startswith("apb_") or name in ("pclk", "presetn"),
            lambda box: box.yMin() == die.yMin() and box.xMax() <= apb_east,
            f"south edge, x {um(die.xMin()):.1f} to {um(apb_east):.1f}"),
}
signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for interface, (member, placed, where) in sides.items():
    ports = [bterm for bterm in signals if member(bterm.getName())]
    astray = [bterm.getName() for bterm in ports
              if not bterm.getBPins() or not all(placed(pin.getBBox()) for pin in bterm.getBPins())]
    check(f"{interface} ports", bool(ports) and not astray,
          f"{len(astray)} of {len(ports)} astray{sample(astray)}", where)

astray = []
for bterm in signals:
    if not bterm.getBPins():
        astray.append(bterm.getName())
    for pin in bterm.getBPins():
        box = pin.getBBox()
        edge = (box.xMin() == die.xMin() or box.xMax() == die.xMax()
                or box.yMin() == die.yMin() or box.yMax() == die.yMax())
        layer = max(shape.getTechLayer().getRoutingLevel() for shape in pin.getBoxes())
        if not edge or layer > top_layer:
            astray.append(bterm.getName())
check("every port on a die edge", not astray, f"{len(astray)} of {len(signals)} astray{sample(astray)}",
      f"on an edge, to {limits['routing']['top_layer']}")

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
# The box comes from the plan, so a floorplan that draws its blockage in
# the wrong place fails here rather than passing against itself.
clear = tech.findLayer(args.keepout_layer).getRoutingLevel()
zone = f"x {args.keepout[0]:g} to {args.keepout[2]:g}, y {args.keepout[1]:g} to {args.keepout[3]:g} um"

inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), left, bottom, right, top)]
check("keep-out free of instances", not inside, f"{len(inside)} instances{sample(inside)}", zone)

rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), left, bottom, right, top)]
check("keep-out free of rows", not rows, f"{len(rows)} rows{sample(rows)}", zone)

strapped = []
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            via = box.getTechVia() or box.getBlockVia() if box.isVia() else None
            if 0 < lowest_level(box, via) <= clear and overlaps(box, left, bottom, right, top):
                strapped.append(f"{net.getName()} {(via or box.getTechLayer()).getName()}")
check(f"keep-out free of supply shapes to {args.keepout_layer}", not strapped,
      f"{len(strapped)} shapes{sample(strapped)}", zone)

wired = []
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            via = box.getTechVia() or box.getVia() if box.isVia() else None
            if 0 < lowest_level(box, via) <= clear and overlaps(box, left, bottom, right, top):
                wired.append(f"{net.getName()} {(via or box.getTechLayer()).getName()}")
check(f"keep-out free of signal wires to {args.keepout_layer}", not wired,
      f"{len(wired)} shapes{sample(wired)}", zone)

pinned = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
          if box.getTechLayer().getRoutingLevel() <= clear and overlaps(box, left, bottom, right, top)]
check("keep-out free of ports", not pinned, f"{len(pinned)} pins{sample(pinned)}", zone)

# The flow's own blockage is held to the plan too.
planned = (left, bottom, right, top)
hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
covered = any((b.xMin(), b.yMin(), b.xMax(), b.yMax()) == planned for b in hard)
levels = {o.getBBox().getTechLayer().getRoutingLevel() for o in block.getObstructions()
          if (o.getBBox().xMin(), o.getBBox().yMin(), o.getBBox().xMax(), o.getBBox().yMax()) == planned}
missing = [level for level in range(1, clear + 1) if level not in levels]
check("keep-out drawn by the flow", covered and not missing,
      f"placement blockage {'found' if covered else 'missing'}, "
      f"obstructions missing on {len(missing)} layers", f"blockage and M1 to {args.keepout_layer} at the box")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
routing_layers(layout, top_layer)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
sys.exit(1 if report() else 0)
