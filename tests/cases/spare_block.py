import os
import sys

import odb

lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
db = odb.dbDatabase.create()
odb.read_lef(db, f"{lef}/asap7_tech_1x_201209.lef")
odb.read_lef(db, f"{lef}/asap7sc7p5t_28_L_1x_220121a.lef")
chip = odb.dbChip_create(db, db.getTech())
block = odb.dbBlock_create(chip, "spare_block")

# a core of 40.5 um square, 150 rows of 750 sites, with a tap cell in the middle of each row
block.setDieArea(odb.Rect(0, 0, 44820, 44820))
block.setCoreArea(odb.Rect(2160, 2160, 42660, 42660))
site = db.getLibs()[0].findSite("asap7sc7p5t")
tap = db.findMaster("TAPCELL_ASAP7_75t_L")
for index in range(150):
    orient = "MX" if index % 2 == 0 else "R0"
    y = 2160 + 270 * index
    odb.dbRow_create(block, f"ROW_{index}", site, 2160, y, orient, "HORIZONTAL", 750, 54)
    cell = odb.dbInst_create(block, tap, f"TAP_{index}")
    cell.setOrient(orient)
    cell.setLocation(2160 + 375 * 54, y)
    cell.setPlacementStatus("LOCKED")

for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    net = odb.dbNet_create(block, name)
    net.setSpecial()
    net.setSigType(kind)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            iterm.connect(block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS"))

odb.write_db(db, sys.argv[1])
