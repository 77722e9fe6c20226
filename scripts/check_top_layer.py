# =============================================================================
# check_top_layer.py : signal and clock routing up to the top layer
# =============================================================================

# Runs inside OpenROAD (openroad -python -exit) for its database module.

import argparse
import collections
import os
import sys

import odb

KINDS = ("wires", "vias", "pins")


def fail(text):
    print(f"TOP LAYER CHECK FAIL: {text}")
    sys.exit(1)


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--top", default="Metal5")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        fail(f"no database {args.db}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"no block in {args.db}")
    dbu = block.getDbUnitsPerMicron()

    # -------------------------------------------------------------------------
    # Layers above the top routing layer
    # -------------------------------------------------------------------------
    stack = [layer for layer in database.getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    names = [layer.getName() for layer in stack]
    if args.top not in names:
        fail(f"no layer {args.top} in the technology")
    above = names[names.index(args.top) + 1:]
    if not above:
        fail(f"no layer above {args.top}")

    counts = {layer: collections.Counter() for layer in above}
    places = []

    decoded = collections.Counter()

    def count(layer, kind, net, x, y):
        decoded[kind] += 1
        if layer in counts:
            counts[layer][kind] += 1
            places.append(f"{net.getName()} {kind[:-1]} on {layer} at ({x / dbu:.2f}, {y / dbu:.2f})")

    def count_via(via, kind, net, x, y):
        decoded[kind] += 1
        for shape in via.getBoxes():
            layer = shape.getTechLayer().getName()
            if layer in counts:
                count(layer, kind, net, x, y)

    # -------------------------------------------------------------------------
    # Wires and vias of every signal and clock net
    # -------------------------------------------------------------------------
    # Pin shapes of cells belong to the cell, so only the block's own port pins
    # are counted. A port pin that place_io_terminals copied from a pad cell's
    # bond pin is the pad's: it is excepted when it lies inside a pin shape of a
    # pad cell's terminal on the same net and layer.
    signal_nets = 0
    excepted = collections.Counter()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        signal_nets += 1
        wire = net.getWire()
        if wire is not None:
            decoder.begin(wire)
            layer = None
            point = None
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                              odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                    layer = decoder.getLayer().getName()
                    point = None
                elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    x, y = decoder.getPoint()[:2]
                    if point is not None and (x, y) != point:
                        count(layer, "wires", net, x, y)
                    point = (x, y)
                elif opcode == odb.dbWireDecoder.TECH_VIA:
                    count_via(decoder.getTechVia(), "vias", net, *(point or (0, 0)))
                    layer = decoder.getLayer().getName()
                elif opcode == odb.dbWireDecoder.VIA:
                    count_via(decoder.getVia(), "vias", net, *(point or (0, 0)))
                    layer = decoder.getLayer().getName()
                elif opcode == odb.dbWireDecoder.RECT:
                    count(layer, "wires", net, *(point or (0, 0)))

        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    count_via(box.getTechVia() or box.getBlockVia(), "vias", net, *box.getViaXY())
                else:
                    count(box.getTechLayer().getName(), "wires", net, box.xMin(), box.yMin())

        pad_pins = []
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getType().startswith("PAD"):
                pad_pins += [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                             for layer, rect in iterm.getGeometries()]
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    if layer not in counts:
                        continue
                    shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if any(pad_layer == layer and inside(shape, pad_shape) for pad_layer, pad_shape in pad_pins):
                        excepted[layer] += 1
                    else:
                        count(layer, "pins", net, box.xMin(), box.yMin())

    if signal_nets == 0:
        fail("no signal nets in the database")
    if decoded["wires"] == 0 or decoded["vias"] == 0:
        fail(f"no signal wires or vias decoded from {signal_nets} nets")

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    print(f"{signal_nets} signal and clock nets, {decoded['wires']} wire segments and {decoded['vias']} vias, "
          f"top layer {args.top}")
    print(f"{'layer':<10} {'wires':>7} {'vias':>7} {'pins':>7} {'pad pins':>9}")
    for layer in above:
        print(f"{layer:<10} " + " ".join(f"{counts[layer][kind]:>7}" for kind in KINDS) + f" {excepted[layer]:>9}")
    for place in places[:args.show]:
        print(f"  {place}")
    if len(places) > args.show:
        print(f"  and {len(places) - args.show} more")
    if places:
        fail(f"{len(places)} shapes above {args.top}")
    print(f"{sum(excepted.values())} pad bond pins excepted")
    print("TOP LAYER CHECK PASS")


if __name__ == "__main__":
    main()
