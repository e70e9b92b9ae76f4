import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.source)
block = db.getChip().getBlock()

# One buffer under a name that no flow step gives, placed at the core's corner
master = db.findMaster("BUFx2_ASAP7_75t_R")
inst = odb.dbInst_create(block, master, "stray_cell")
core = block.getCoreArea()
inst.setLocation(core.xMin(), core.yMin())
inst.setPlacementStatus("PLACED")
odb.write_db(db, arguments.out)
print(f"stray_cell added to {arguments.out}")
