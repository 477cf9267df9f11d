import json
import sys

import odb

source, target, record_path, mode = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
gate = block.findInst("spare_05_01")
tie_net = block.findNet("spare_05_high")


def new_cell(name, master, x, y):
    inst = odb.dbInst_create(block, db.findMaster(master), name)
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            iterm.connect(block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS"))
    return inst


# the NAND2 becomes an inverter of eco_a, between two new cells
gate.setDoNotTouch(False)
tie_net.setDoNotTouch(False)
driver = new_cell("eco_driver", "BUFx2_ASAP7_75t_L", 20000, 30000)
load = new_cell("eco_load", "INVx1_ASAP7_75t_L", 20000, 30270)
signal, result = odb.dbNet_create(block, "eco_a"), odb.dbNet_create(block, "eco_y")
driver.findITerm("Y").connect(signal)
gate.findITerm("A").disconnect()
gate.findITerm("A").connect(signal)
gate.findITerm("Y").connect(result)
load.findITerm("A").connect(result)
tie_net.setDoNotTouch(True)

# two sites along the row
if mode == "moved":
    x, y = gate.getLocation()
    gate.setLocation(x + 108, y)
elif mode != "used":
    raise SystemExit(f"no mode {mode}")


def place(inst):
    x, y = inst.getLocation()
    return {"name": inst.getName(), "master": inst.getMaster().getName(), "origin": [x / dbu, y / dbu],
            "orient": inst.getOrient()}


entry = place(gate)
entry.update({"cluster": 5, "function": "inverter of eco_a",
              "pins": {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in gate.getITerms()
                       if iterm.getSigType() == "SIGNAL"}})
record = {"spares": [entry], "new_cells": [place(driver), place(load)]}
with open(record_path, "w") as handle:
    json.dump(record, handle, indent=1)

odb.write_db(db, target)
