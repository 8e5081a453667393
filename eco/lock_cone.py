# ============================================================================
# lock_cone.py  Fan-in cones of the ECO's registers, from the new netlist
# ============================================================================

import argparse
import json
import sys

import odb

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")


# Instance names keep the netlist's escaped brackets (apb_prdata\\[0\\]$_SDFF_PN0_).
def register_name(inst):
    return inst.getName().split("$")[0].replace("\\", "")


def is_boundary(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(SEQUENTIAL)


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--registers", required=True, help="RTL names of the registers whose next state changes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

by_name = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(SEQUENTIAL[:2]):
        by_name.setdefault(register_name(inst), []).append(inst)

# Backward walk
cells = {}
nets = {}
registers = {}


def source_of(net):
    """The name under which the ECO finds this net's value in the routed design."""
    name = net.getName()
    if name in nets:
        return nets[name]
    found = driver(net)
    if found is None:
        sys.exit(f"lock_cone: net {name} has no driver")
    if found[0] == "port":
        nets[name] = {"port": found[1]}
        return nets[name]
    iterm = found[1]
    inst = iterm.getInst()
    if is_boundary(inst):
        nets[name] = {"register": inst.getName(), "pin": iterm.getMTerm().getName()}
        return nets[name]
    # Synthesis buffered the nets of many loads. The routed design has its own
    # buffering, so the copied gates read the buffer's source.
    if inst.getMaster().getName().startswith("BUF"):
        nets[name] = source_of(inst.findITerm("A").getNet())
        return nets[name]
    nets[name] = {"cell": inst.getName(), "pin": iterm.getMTerm().getName()}
    if inst.getName() not in cells:
        pins = {}
        cells[inst.getName()] = {"master": inst.getMaster().getName(), "inputs": pins}
        for input_pin in inst.getITerms():
            if input_pin.isInputSignal() and input_pin.getNet() is not None:
                pins[input_pin.getMTerm().getName()] = source_of(input_pin.getNet())
    return nets[name]


for name in args.registers.split():
    found = by_name.get(name, [])
    if len(found) != 1:
        sys.exit(f"lock_cone: {len(found)} registers named {name} in the new netlist")
    inst = found[0]
    entry = {"instance": inst.getName(), "master": inst.getMaster().getName(), "inputs": {}}
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getMTerm().getName() != "CLK":
            entry["inputs"][iterm.getMTerm().getName()] = source_of(iterm.getNet())
    clock = inst.findITerm("CLK").getNet()
    entry["clock"] = clock.getName() if clock is not None else None
    registers[name] = entry

with open(args.out, "w") as stream:
    json.dump({"registers": registers, "cells": cells}, stream, indent=1, sort_keys=True)

masters = {}
for cell in cells.values():
    masters[cell["master"]] = masters.get(cell["master"], 0) + 1
print(f"lock_cone: {len(registers)} registers, {len(cells)} cone cells")
for master, count in sorted(masters.items()):
    print(f"  {count:4d}  {master}")
