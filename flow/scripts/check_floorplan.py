# ============================================================================
# check_floorplan.py  Floorplan and scan checks of the slice layout
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

import odb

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

results = []


def check(name, passed, figure, limit):
    verdict = passed if isinstance(passed, str) else ("PASS" if passed else "FAIL")
    results.append((name, figure, limit, verdict))


def report():
    widths = [max(len(row[i]) for row in results) for i in range(3)]
    for row in results:
        print("  ".join(f"{row[i]:<{widths[i]}}" for i in range(3)) + "  " + row[3])
    failed = sum(1 for row in results if row[3] == "FAIL")
    print(f"{sum(1 for row in results if row[3] == 'PASS')} passed, {failed} failed, "
          f"{sum(1 for row in results if row[3] == 'REPORT')} reported")
    return failed


def um(value):
    return value / dbu


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def uncounted(master):
    """Fill and decap, which neither utilization nor the cell count holds."""
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def unreadable(kind, error, trace):
    """A file, key or object that cannot be read fails the check."""
    check("inputs read", False, f"{kind.__name__}: {error}", "readable odb, config and limits")
    report()
    sys.exit(1)


sys.excepthook = unreadable

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for path in (args.odb, args.config, args.limits):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")

settings = {}
text = re.sub(r"\\\n", " ", open(args.config).read())
for line in text.splitlines():
    found = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*)", line)
    if found:
        settings[found.group(1)] = found.group(2).split("#")[0].strip()
limits = tomllib.load(open(args.limits, "rb"))

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    raise RuntimeError(f"{args.odb} holds no block")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
counted = [inst for inst in cells if not uncounted(inst.getMaster())]

routed = any(net.getWire() is not None for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND"))
stage = args.stage if args.stage != "auto" else ("route" if routed else "unrouted")

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
core_box = [um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())]
die_box = [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())]
check("core area as set", core_box == [float(v) for v in settings["CORE_AREA"].split()],
      f"{core_box}", f"CORE_AREA {settings['CORE_AREA']}")
check("die area as set", die_box == [float(v) for v in settings["DIE_AREA"].split()],
      f"{die_box}", f"DIE_AREA {settings['DIE_AREA']}")

for name, box in (("outline aspect", die), ("core aspect", core)):
    aspect = box.dx() / box.dy()
    check(name, abs(aspect - args.aspect) <= 0.02 * args.aspect,
          f"{aspect:.3f}:1 ({um(box.dx()):.2f} x {um(box.dy()):.2f} um)", f"{args.aspect}:1 +- 2%")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Logic, buffers, clock tree, taps and ties count; fill and decap do not.
cell_area = sum(inst.getMaster().getArea() for inst in counted)
macro_area = sum(inst.getMaster().getArea() for inst in macros)
utilization = 100.0 * cell_area / (core.area() - macro_area)
judged = abs(utilization - args.utilization) <= args.tolerance if stage == "route" else "REPORT"
check("utilization", judged,
      f"{utilization:.1f}% = {cell_area / dbu**2:.0f} / ({core.area() / dbu**2:.0f} - "
      f"{macro_area / dbu**2:.0f}) um2",
      f"{args.utilization:.0f} +- {args.tolerance}% of core less macros, "
      + ("routed" if stage == "route" else f"judged when routed, {stage} here"))

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------
slvt = [inst for inst in counted if inst.getMaster().getName().endswith("_SL")]
share = 100.0 * len(slvt) / len(counted) if counted else 100.0
check("SLVT share", bool(counted) and share <= args.slvt,
      f"{share:.1f}% ({len(slvt)} of {len(counted)} cells)", f"{args.slvt:.0f}% at most")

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
flow_top = tech.findLayer(settings["MAX_ROUTING_LAYER"]).getRoutingLevel()
check("flow's top signal layer", flow_top <= top_layer,
      settings["MAX_ROUTING_LAYER"], f"{limits['routing']['top_layer']} at most")

supply_top = tech.findLayer(limits["routing"]["top_supply_layer"]).getRoutingLevel()
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getRoutingLevel())
pin_layers = {box.getTechLayer().getRoutingLevel() for name in ("VDD", "VSS")
              for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()}
check("supply grid and pins", bool(supply_layers) and max(supply_layers) <= supply_top
      and pin_layers == {supply_top},
      f"grid to level {max(supply_layers, default=0)}, pins on levels {sorted(pin_layers)}",
      f"grid and pins to {limits['routing']['top_supply_layer']}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
sys.exit(1 if report() else 0)
