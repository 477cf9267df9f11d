import sys

import odb

source, target, fault = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
gate = block.findInst("spare_03_01")
core = block.getCoreArea()
tie_nets = [block.findNet("spare_03_low"), block.findNet("spare_03_high")]

# deliberate test faults on one spare gate
gate.setDoNotTouch(False)
for net in tie_nets:
    net.setDoNotTouch(False)
if fault == "resized":
    gate.swapMaster(db.findMaster(gate.getMaster().getName().replace("x1_", "x2_")))
elif fault == "driving":
    odb.dbNet_create(block, "spare_load")
    [iterm for iterm in gate.getITerms() if iterm.isOutputSignal()][0].connect(block.findNet("spare_load"))
elif fault == "field":
    gate.setLocation(core.xMin() + 20000, core.yMin() + 30000)
elif fault == "untied":
    [iterm for iterm in gate.getITerms() if iterm.isInputSignal()][0].disconnect()
elif fault == "removed":
    odb.dbInst_destroy(gate)
if fault not in ("untouched", "removed"):
    gate.setDoNotTouch(True)
for net in tie_nets:
    net.setDoNotTouch(True)

odb.write_db(db, target)
