"""Top with a widened slice channel"""

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SOURCE_DB"])
block = db.getChip().getBlock()
shift = 5 * block.getDbUnitsPerMicron()

moved = None
for inst in block.getInsts():
    if re.search(r"g_rail\\?\[7\\?\]\.u_slice$", inst.getName()):
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + shift, y)
        inst.setPlacementStatus(status)
        moved = inst.getName()

if moved is None:
    sys.exit("error: no slice of rail 7 in the top")
odb.write_db(db, os.environ["CASE_DB"])
print(f"case: {moved} moved 5 um east in {os.environ['CASE_DB']}")
