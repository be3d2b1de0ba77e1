"""Placed slice with bank 0's low macro turned back to R0, its pins away from the channel.

Run under OpenROAD's Python: CHECK_SOURCE_DB=... CHECK_DB=... openroad -python -exit -no_init
"""

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_SOURCE_DB"])
block = db.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeregfile_128x64" and "g_bank\\[0\\].u_lo" in inst.getName():
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        print(f"turned {inst.getName()} to R0")
odb.write_db(db, os.environ["CHECK_DB"])
