# =============================================================================
# drop_pad_straps.py : layout copy without the pad straps
# =============================================================================

# Removes the special wiring of VDD that holds no ring shape, which is where
# flow/pad_straps.py draws the straps of the five VDD pads.

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
net = database.getChip().getBlock().findNet("VDD")
dropped = 0
for swire in list(net.getSWires()):
    if not any(box.getWireShapeType() == "RING" for box in swire.getWires()):
        odb.dbSWire_destroy(swire)
        dropped += 1
if dropped == 0:
    sys.exit(f"no pad straps on VDD in {source}")
print(f"dropped {dropped} special wires of VDD")
odb.write_db(database, target)
