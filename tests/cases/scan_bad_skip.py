"""Stitched slice with one scan flop's SI moved past its predecessor.

The chain loses one stage, so it shifts one cycle early and with the
opposite inversion parity. Run under OpenROAD's Python:
SCAN_SOURCE_DB=... SCAN_ORDER=... SCAN_BAD_DB=... openroad -python -exit -no_init
"""

import os
import re

import odb

CHAIN = 1

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SCAN_SOURCE_DB"])
block = db.getChip().getBlock()

# Take the middle flop of the chain and its predecessor
flops = []
with open(os.environ["SCAN_ORDER"]) as stream:
    for line in stream:
        match = re.match(r"(\d+) (\d+) flop (\S+)", line)
        if match and int(match.group(1)) == CHAIN:
            flops.append(match.group(3))
skipped = block.findInst(flops[len(flops) // 2 - 1])
moved = block.findInst(flops[len(flops) // 2])

# Feed the flop from what fed its predecessor
net = skipped.findITerm("SI").getNet()
moved.findITerm("SI").disconnect()
moved.findITerm("SI").connect(net)
print(f"chain {CHAIN}: SI of {moved.getName()} moved to net {net.getName()}, skipping {skipped.getName()}")
odb.write_db(db, os.environ["SCAN_BAD_DB"])
