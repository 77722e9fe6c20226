# =============================================================================
# top_layer_wire.py : layout copy with a TopMetal1 signal wire
# =============================================================================

# Appends one 20 um TopMetal1 segment to the routing of the first routed
# signal net by name, at the start of its wire.

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
layer = database.getTech().findLayer("TopMetal1")

nets = sorted((net for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None),
              key=lambda net: net.getName())
if not nets:
    sys.exit(f"no routed signal net in {source}")
net = nets[0]
decoder = odb.dbWireDecoder()
decoder.begin(net.getWire())
while decoder.next() not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.END_DECODE):
    pass
x, y = decoder.getPoint()[:2]

encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 20 * block.getDbUnitsPerMicron())
encoder.end()
dbu = block.getDbUnitsPerMicron()
print(f"added a TopMetal1 wire to {net.getName()} at ({x / dbu:.2f}, {y / dbu:.2f})")
odb.write_db(database, target)
