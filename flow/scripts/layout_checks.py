# ============================================================================
# layout_checks.py  Shared parts of the floorplan check scripts
# ============================================================================

import os
import re
import sys
import tomllib
from types import SimpleNamespace

import odb

results = []
dbu = 1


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


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def load(odb_path, config, limits_path):
    """The layout, the flow's settings and the sign-off limits of one level."""
    global dbu
    sys.excepthook = unreadable
    for path in (odb_path, config, limits_path):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} not found")

    settings = {}
    text = re.sub(r"\\\n", " ", open(config).read())
    for line in text.splitlines():
        found = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).split("#")[0].strip()
    limits = tomllib.load(open(limits_path, "rb"))

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{odb_path} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    return SimpleNamespace(settings=settings, limits=limits, db=db, block=block, tech=db.getTech(), dbu=dbu,
                           core=block.getCoreArea(), die=block.getDieArea(), macros=macros, cells=cells,
                           counted=[inst for inst in cells if not uncounted(inst.getMaster())])


# ----------------------------------------------------------------------------
# Checks of both levels
# ----------------------------------------------------------------------------
def outline_as_set(layout):
    core, die, settings = layout.core, layout.die, layout.settings
    core_box = [um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())]
    die_box = [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())]
    check("core area as set", core_box == [float(v) for v in settings["CORE_AREA"].split()],
          f"{core_box}", f"CORE_AREA {settings['CORE_AREA']}")
    check("die area as set", die_box == [float(v) for v in settings["DIE_AREA"].split()],
          f"{die_box}", f"DIE_AREA {settings['DIE_AREA']}")


def utilization(layout):
    """Logic, buffers, clock tree, taps and ties count; fill and decap do not."""
    cell_area = sum(inst.getMaster().getArea() for inst in layout.counted)
    macro_area = sum(inst.getMaster().getArea() for inst in layout.macros)
    share = 100.0 * cell_area / (layout.core.area() - macro_area)
    figure = (f"{share:.1f}% = {cell_area / dbu**2:.0f} / ({layout.core.area() / dbu**2:.0f} - "
              f"{macro_area / dbu**2:.0f}) um2")
    return share, figure


def slvt_share(layout, limit):
    counted = layout.counted
    slvt = [inst for inst in counted if inst.getMaster().getName().endswith("_SL")]
    share = 100.0 * len(slvt) / len(counted) if counted else 100.0
    check("SLVT share", bool(counted) and share <= limit,
          f"{share:.1f}% ({len(slvt)} of {len(counted)} cells)", f"{limit:.0f}% at most")


def routing_layers(layout, top_layer):
    settings, limits, tech, block = layout.settings, layout.limits, layout.tech, layout.block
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
