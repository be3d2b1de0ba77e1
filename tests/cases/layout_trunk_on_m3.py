"""Clock trunk rerouted on M3"""

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.environ.get("PROJECT_ROOT", os.getcwd()), "scripts", "layout"))
from clock_layers import segments, trace_clocks, wire_by_layer  # noqa: E402

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SOURCE_DB"])
block = db.getChip().getBlock()
layer = db.getTech().findLayer("M3")

# Pick the longest routed trunk
ports = [name for name in ("core_clk", "apb_clk") if block.findBTerm(name)]
trunks = [net for net, _, kind in trace_clocks(block, ports).values() if kind == "trunk" and net.getWire()]
if not trunks:
    sys.exit(f"error: no routed trunk net in {os.environ['SOURCE_DB']}")
net = max(trunks, key=lambda candidate: sum(wire_by_layer(candidate).values()))

# Collect its segments, then draw them on M3
pieces = [(start, end) for _, start, end in segments(net)]
odb.dbWire_destroy(net.getWire())
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
for start, end in pieces:
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(*start)
    encoder.addPoint(*end)
encoder.end()

odb.write_db(db, os.environ["CASE_DB"])
with open(os.environ["CASE_DB"] + ".net", "w") as handle:
    handle.write(net.getName() + "\n")
print(f"case: {net.getName()} redrawn as {len(pieces)} segments on M3 in {os.environ['CASE_DB']}")
