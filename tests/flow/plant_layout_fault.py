# ============================================================================
# plant_layout_fault.py  Planted layout faults for the floorplan checks
# ============================================================================

import argparse
import os
import sys

import odb

FAULTS = ["utilization", "outline", "slice-port", "sram-orientation", "slvt",
          "engine-outline", "key-port", "apb-port", "keepout-cell", "keepout-strap", "keepout-wire",
          "channel", "slice-orientation"]

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--fault", required=True, choices=FAULTS)
parser.add_argument("--percent", type=float, default=65.0, help="utilization that the added cells reach")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def microns(value):
    return round(value * dbu)


def logic_cells():
    return [inst for inst in block.getInsts()
            if inst.getMaster().getType() == "CORE" and not inst.getMaster().isBlock()]


def move_pin(name, edge, x=None):
    """Moves the first pin of a port to another die edge, keeping its layer and size."""
    bterm = block.findBTerm(name)
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.getDX(), box.getDY()
    if edge == "top":
        x1, y1 = box.xMin(), die.yMax() - height
    elif edge == "right":
        x1, y1 = die.xMax() - width, box.yMin()
    else:
        x1, y1 = microns(x), die.yMin()
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x1, y1, x1 + width, y1 + height)
    pin.setPlacementStatus("PLACED")


def find(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"{name} not found in {args.odb}")
    return inst


def refix(inst, change):
    """Applies change to a fixed instance, which odb refuses while it is fixed."""
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    change(inst)
    inst.setPlacementStatus(status)


# ----------------------------------------------------------------------------
# Slice faults
# ----------------------------------------------------------------------------
if args.fault == "utilization":
    # Flip-flops stacked at the core centre raise the cell area to the
    # asked share of the free core; only the area matters here.
    master = db.findMaster("DFFHQNx1_ASAP7_75t_R")
    free = core.area() - sum(i.getMaster().getArea() for i in block.getInsts() if i.getMaster().isBlock())
    area = sum(i.getMaster().getArea() for i in block.getInsts()
               if not i.getMaster().isBlock() and i.getMaster().getType() != "CORE_SPACER")
    needed = args.percent / 100.0 * free - area
    if needed < 0:
        sys.exit(f"{args.odb} is already above {args.percent}%")
    for index in range(round(needed / master.getArea())):
        inst = odb.dbInst_create(block, master, f"planted_{index}")
        inst.setLocation(core.xCenter(), core.yCenter())
        inst.setPlacementStatus("PLACED")

elif args.fault == "outline":
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + microns(120.0)))

elif args.fault == "slice-port":
    move_pin("cmd_op[0]", "top")

elif args.fault == "sram-orientation":
    refix(find("u_ram_a1/u_macro"), lambda inst: inst.setOrient("R0"))

elif args.fault == "slvt":
    # Logic cells go to their SLVT twins, read from the kit's LEF, until they
    # are 30% of the standard cells that the check counts.
    odb.read_lef(db, os.path.join(os.environ["PLATFORM_DIR"], "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"))
    total = sum(1 for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
    swapped = 0
    for inst in logic_cells():
        if 10 * swapped >= 3 * total:
            break
        twin = db.findMaster(inst.getMaster().getName().rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1

# ----------------------------------------------------------------------------
# Engine faults
# ----------------------------------------------------------------------------
elif args.fault == "engine-outline":
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + microns(760.0), die.yMax()))

elif args.fault == "key-port":
    move_pin("key_valid", "right")

elif args.fault == "apb-port":
    move_pin("apb_psel", "bottom", x=300.0)

elif args.fault == "keepout-cell":
    inst = logic_cells()[0]
    inst.setLocation(microns(340.0), microns(130.0))

elif args.fault == "keepout-strap":
    wire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(wire, tech.findLayer("M5"), microns(349.8), microns(100.0), microns(350.2),
                      microns(170.0), "STRIPE")

elif args.fault == "keepout-wire":
    wire = odb.dbWire_create(odb.dbNet_create(block, "planted_wire"))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M4"), "ROUTED")
    encoder.addPoint(microns(330.0), microns(135.0))
    encoder.addPoint(microns(370.0), microns(135.0))
    encoder.end()

elif args.fault == "channel":
    x, y = find("u_slice6").getLocation()
    refix(find("u_slice6"), lambda inst: inst.setLocation(x + microns(10.0), y))

elif args.fault == "slice-orientation":
    refix(find("u_slice2"), lambda inst: inst.setOrient("R0"))

odb.write_db(db, args.out)
print(f"{args.fault} planted in {args.out}")
