"""Slice with extra SLVT cells"""

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SOURCE_DB"])
block = db.getChip().getBlock()
libraries = db.getLibs()

swapped = 0
candidates = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.getType() != "CORE" or not name.endswith("_ASAP7_75t_L"):
        continue
    candidates += 1
    if candidates % 5 not in (0, 2):
        continue
    twin_name = name[:-len("_L")] + "_SL"
    twin = next((library.findMaster(twin_name) for library in libraries if library.findMaster(twin_name)), None)
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

if swapped == 0:
    sys.exit("error: no cell could be swapped to SLVT")
odb.write_db(db, os.environ["CASE_DB"])
print(f"case: {swapped} of {candidates} LVT logic cells swapped to SLVT in {os.environ['CASE_DB']}")
