# ============================================================================
# check_floorplan.py  Floorplan and scan checks of the slice layout
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--limits", default="signoff/acl_slice.limits.toml")
parser.add_argument("--port-side", default="bottom", choices=["bottom", "top", "left", "right"])
parser.add_argument("--stage", default="auto", choices=["auto", "place", "cts", "route"],
                    help="utilization is judged on the routed slice only; auto reads the wiring")
parser.add_argument("--utilization", type=float, default=53.0, help="percent of the free core area")
parser.add_argument("--tolerance", type=float, default=0.5,
                    help="percentage points; the plan states a whole percent and no tolerance")
parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
parser.add_argument("--slvt", type=float, default=25.0, help="percent of standard cells at most")
args = parser.parse_args()

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_checks import check, load, outline_as_set, overlaps, report, routing_layers, slvt_share, um, utilization

layout = load(args.odb, args.config, args.limits)
settings, limits, block, tech = layout.settings, layout.limits, layout.block, layout.tech
dbu, core, die = layout.dbu, layout.core, layout.die
macros, cells = layout.macros, layout.cells

routed = any(net.getWire() is not None for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND"))
stage = args.stage if args.stage != "auto" else ("route" if routed else "unrouted")

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
outline_as_set(layout)

for name, box in (("outline aspect", die), ("core aspect", core)):
    aspect = box.dx() / box.dy()
    check(name, abs(aspect - args.aspect) <= 0.02 * args.aspect,
          f"{aspect:.3f}:1 ({um(box.dx()):.2f} x {um(box.dy()):.2f} um)", f"{args.aspect}:1 +- 2%")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
share, figure = utilization(layout)
judged = abs(share - args.utilization) <= args.tolerance if stage == "route" else "REPORT"
check("utilization", judged, figure,
      f"{args.utilization:.0f} +- {args.tolerance}% of core less macros, "
      + ("routed" if stage == "route" else f"judged when routed, {stage} here"))

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------
slvt_share(layout, args.slvt)

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
orientations = {"a0": "MY", "a1": "R180", "b0": "R0", "b1": "MX"}
pitch = tech.findLayer("M4").getPitch()
grid = block.findTrackGrid(tech.findLayer("M4")).getGridY()
found = {}
for inst in macros:
    name = re.search(r"u_ram_([ab][01])", inst.getName())
    if not name:
        check(f"macro {inst.getName()}", False, "belongs to no lane", "u_ram_a0 to u_ram_b1")
        continue
    key = name.group(1)
    found[key] = inst
    box = inst.getBBox()
    edge = core.xMin() if key[0] == "a" else core.xMax()
    flush = box.xMin() == edge if key[0] == "a" else box.xMax() == edge
    check(f"u_ram_{key} orientation", inst.getOrient() == orientations[key],
          inst.getOrient(), orientations[key])
    check(f"u_ram_{key} at its column edge", flush and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
          f"x {um(box.xMin()):.3f} to {um(box.xMax()):.3f}, {inst.getPlacementStatus()}",
          f"flush with the core's {'west' if key[0] == 'a' else 'east'} edge, fixed")

    pin = inst.findITerm("rd_out[0]").getBBox()
    facing = pin.xMax() == box.xMax() if key[0] == "a" else pin.xMin() == box.xMin()
    check(f"u_ram_{key} pins face the logic", facing,
          "east" if pin.xMax() == box.xMax() else "west", "east" if key[0] == "a" else "west")

    low = (pin.yMin() + pin.yMax()) / 2 < (box.yMin() + box.yMax()) / 2
    check(f"u_ram_{key} read data at the column end", low == (key[1] == "0"),
          "bottom" if low else "top", "bottom" if key[1] == "0" else "top")

    centre = (pin.yMin() + pin.yMax()) // 2
    check(f"u_ram_{key} pins on M4 tracks", (centre - grid[0]) % pitch == 0,
          f"rd_out[0] at y {um(centre):.3f}", f"M4 pitch {um(pitch)}")
check("four SRAMs", sorted(found) == sorted(orientations), f"{sorted(found)}", f"{sorted(orientations)}")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
intruders = []
for macro in macros:
    zone = macro.getBBox()
    for inst in cells:
        if overlaps(inst.getBBox(), zone.xMin() - halo_x, zone.yMin() - halo_y,
                    zone.xMax() + halo_x, zone.yMax() + halo_y):
            intruders.append(inst.getName())
check("macro halos clear", not intruders,
      f"{len(intruders)} cells" + (f", e.g. {intruders[0]}" if intruders else ""),
      f"none within {um(halo_x)} x {um(halo_y)} um")

blocked = []
hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
for blockage in hard:
    zone = blockage.getBBox()
    for inst in cells:
        if overlaps(inst.getBBox(), zone.xMin(), zone.yMin(), zone.xMax(), zone.yMax()):
            blocked.append(inst.getName())
check("placement blockages clear", not blocked,
      f"{len(blocked)} cells in {len(hard)} blockages" + (f", e.g. {blocked[0]}" if blocked else ""), "none")

unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
check("every cell placed", not unplaced, f"{len(unplaced)} unplaced", "none")

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
west = max([m.getBBox().xMax() for m in macros if m.getBBox().xMax() < core.xCenter()], default=core.xMin())
east = min([m.getBBox().xMin() for m in macros if m.getBBox().xMin() > core.xCenter()], default=core.xMax())
edges = {"bottom": lambda b: b.yMin() == die.yMin(), "top": lambda b: b.yMax() == die.yMax(),
         "left": lambda b: b.xMin() == die.xMin(), "right": lambda b: b.xMax() == die.xMax()}
top_layer = tech.findLayer(limits["routing"]["top_layer"]).getRoutingLevel()
astray = []
ports = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports += 1
    if not bterm.getBPins():
        astray.append(bterm.getName())
    for pin in bterm.getBPins():
        box = pin.getBBox()
        layer = pin.getBoxes()[0].getTechLayer().getRoutingLevel()
        if not edges[args.port_side](box) or box.xMin() < west or box.xMax() > east or layer > top_layer:
            astray.append(bterm.getName())
check(f"ports on the {args.port_side} edge between the columns", ports > 0 and not astray,
      f"{len(astray)} of {ports} astray" + (f", e.g. {astray[0]}" if astray else ""),
      f"x {um(west):.2f} to {um(east):.2f}, to {limits['routing']['top_layer']}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def through_buffers(net, pin_name):
    """The pins named pin_name that net reaches, directly or through buffers."""
    reached = []
    for iterm in loads(net):
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == pin_name and master.startswith("SDFH"):
            reached.append(iterm)
        elif master.startswith("BUF"):
            reached += through_buffers(iterm.getInst().findITerm("Y").getNet(), pin_name)
    return reached


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    return any(reaches_port(iterm.getInst().findITerm("Y").getNet(), port)
               for iterm in loads(net) if iterm.getInst().getMaster().getName().startswith("BUF"))


scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
chained = set()
chains = settings["SCAN_CHAINS"].split()[0::2]
for chain in chains:
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length = 0
    fault = ""
    while not reaches_port(net, f"scan_out[{chain}]"):
        step = through_buffers(net, "SI")
        if len(step) != 1 or step[0].getInst().getName() in chained:
            fault = f"breaks after {length} flip-flops"
            break
        inst = step[0].getInst()
        chained.add(inst.getName())
        length += 1
        net = inst.findITerm("QN").getNet()
    check(f"scan chain {chain}", not fault and length > 0, fault or f"{length} flip-flops",
          f"scan_in[{chain}] to scan_out[{chain}]")

check("every scan flip-flop chained", bool(scan_flops) and chained == scan_flops,
      f"{len(chained)} of {len(scan_flops)}", "all")

enable = block.findBTerm("scan_en").getNet()
enabled = {iterm.getInst().getName() for iterm in through_buffers(enable, "SE")}
check("every scan enable on scan_en", bool(scan_flops) and enabled == scan_flops,
      f"{len(enabled)} of {len(scan_flops)}", "all")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
routing_layers(layout, top_layer)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
sys.exit(1 if report() else 0)
