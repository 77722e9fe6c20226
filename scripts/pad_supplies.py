# =============================================================================
# pad_supplies.py : supply pads, their ring contact and IR sources
# =============================================================================

# Runs inside OpenROAD (openroad -python -exit) for its database module.

import argparse
import collections
import sys

import odb

RING_LAYERS = ("TopMetal1", "TopMetal2")
SOURCE_LAYER = "TopMetal2"
# A pad's own supply pin reaches its outer edge (the bond pad); its core-side
# pins lie within this distance of the edge that faces the core.
CORE_SIDE_UM = 45.0


def fail(text):
    print(f"PAD SUPPLIES FAIL: {text}")
    sys.exit(1)


def um(value, dbu):
    return value / dbu


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# -----------------------------------------------------------------------------
# Supply wiring on the ring layers
# -----------------------------------------------------------------------------
# Wires and the metal of vias on TopMetal1 and TopMetal2, each with the ring
# flag, and the via shapes that join the two layers.
def ring_layer_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            ring = box.getWireShapeType() == "RING"
            if not box.isVia():
                layer = box.getTechLayer().getName()
                if layer in RING_LAYERS:
                    shapes.append((layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), ring, None))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            metals = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "ROUTING"]
            names = {shape.getTechLayer().getName() for shape in metals}
            if not names <= set(RING_LAYERS):
                continue
            joint = len(shapes)
            for shape in metals:
                shapes.append((shape.getTechLayer().getName(),
                               (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y), ring, joint))
    return shapes


# Shapes that reach a ring shape over wires and vias on the two layers
def reaching_ring(shapes):
    parent = list(range(len(shapes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(a, b):
        parent[find(a)] = find(b)

    tile = 20000
    index = collections.defaultdict(list)
    for number, (layer, box, _, joint) in enumerate(shapes):
        if joint is not None:
            join(number, joint)
        for i in range(box[0] // tile, box[2] // tile + 1):
            for j in range(box[1] // tile, box[3] // tile + 1):
                for other in index[layer, i, j]:
                    if touches(box, shapes[other][1]):
                        join(number, other)
                index[layer, i, j].append(number)
    rings = {find(number) for number, shape in enumerate(shapes) if shape[2]}
    return [find(number) in rings for number in range(len(shapes))]


# -----------------------------------------------------------------------------
# Supply pads
# -----------------------------------------------------------------------------
def outer_side(inst, die):
    box = inst.getBBox()
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(gaps, key=gaps.get)


def on_edge(rect, box, side):
    return {"west": rect.xMin() == box.xMin(), "east": rect.xMax() == box.xMax(),
            "south": rect.yMin() == box.yMin(), "north": rect.yMax() == box.yMax()}[side]


def core_distance(rect, box, side):
    return {"west": box.xMax() - rect.xMax(), "east": rect.xMin() - box.xMin(),
            "south": box.yMax() - rect.yMax(), "north": rect.yMin() - box.yMin()}[side]


def supply_pads(block):
    die = block.getDieArea()
    pads = []
    for inst in block.getInsts():
        if inst.getMaster().getType() != "PAD_POWER":
            continue
        side = outer_side(inst, die)
        box = inst.getBBox()
        own = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("POWER", "GROUND"):
                continue
            shapes = [(layer.getName(), rect) for layer, rect in iterm.getGeometries()]
            if any(layer == SOURCE_LAYER and on_edge(rect, box, side) for layer, rect in shapes):
                own.append((iterm, net, shapes))
        if len(own) != 1:
            fail(f"{inst.getName()}: {len(own)} supply pins reach the bond edge, expected 1")
        pads.append((inst, side) + own[0])
    return sorted(pads, key=lambda pad: (pad[2].getName(), pad[0].getName()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--sources", help="TOML file for the IR check's feed points")
    parser.add_argument("--at", choices=("bond", "core"), default="core")
    parser.add_argument("--nets", default="VDD,VSS,IOVDD,IOVSS")
    parser.add_argument("--check", action="store_true", help="fail unless every core supply pad is joined")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    if block is None:
        fail(f"no block in {args.db}")
    dbu = block.getDbUnitsPerMicron()
    nets = args.nets.split(",")

    wiring = {}
    for name in nets:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        shapes = ring_layer_shapes(net)
        wiring[name] = (shapes, reaching_ring(shapes))

    # -------------------------------------------------------------------------
    # Report per pad
    # -------------------------------------------------------------------------
    sources = collections.defaultdict(list)
    loose = []
    missing = []
    count = collections.Counter()
    print(f"{'pad':<16} {'net':<6} {'side':<6} {'layer':<10} {'pin box (um)':<34} {'wires':>5} {'joined':>7}")
    for inst, side, iterm, net, pin_shapes in supply_pads(block):
        name = net.getName()
        if name not in wiring:
            continue
        count[name] += 1
        box = inst.getBBox()
        shapes, joined = wiring[name]
        vias = collections.defaultdict(list)
        for number, shape in enumerate(shapes):
            if shape[3] is not None:
                vias[shape[3]].append(number)
        pad_joined = False
        feeds = []
        for layer, rect in pin_shapes:
            if layer not in RING_LAYERS or on_edge(rect, box, side) or core_distance(rect, box, side) > CORE_SIDE_UM * dbu:
                continue
            pin = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            hits = [number for number, shape in enumerate(shapes) if shape[0] == layer and touches(pin, shape[1])]
            reach = [number for number in hits if joined[number]]
            pad_joined |= bool(reach)
            text = "(" + ", ".join(f"{um(value, dbu):.2f}" for value in pin) + ")"
            print(f"{inst.getName():<16} {name:<6} {side:<6} {layer:<10} {text:<34} {len(hits):>5} "
                  f"{'yes' if reach else 'no':>7}")
            # Feed points lie on wires: a via on the pin passes to the wire
            # that it joins on the other layer
            for number in reach:
                wire_layer, wire, _, joint = shapes[number]
                region = pin
                if joint is not None:
                    metal = [shapes[other] for other in vias[joint] if shapes[other][0] != wire_layer]
                    wires = [shape for shape in shapes if shape[3] is None and metal
                             and shape[0] == metal[0][0] and touches(shape[1], metal[0][1])]
                    if not wires:
                        continue
                    region = overlap(pin, metal[0][1])
                    wire_layer, wire = wires[0][0], wires[0][1]
                area_box = overlap(region, wire)
                area = (area_box[2] - area_box[0]) * (area_box[3] - area_box[1])
                feeds.append((wire_layer == layer, area, wire_layer,
                              (area_box[0] + area_box[2]) / 2, (area_box[1] + area_box[3]) / 2))
        ringed = any(shape[2] for shape in shapes)
        if not pad_joined and ringed:
            loose.append(inst.getName())

        # Supplies with no core ring keep the bond-edge pin
        if args.at == "core" and ringed:
            if feeds:
                sources[name].append((inst.getName(),) + max(feeds)[2:])
            else:
                missing.append(inst.getName())
            continue
        edge = [rect for layer, rect in pin_shapes if layer == SOURCE_LAYER and on_edge(rect, box, side)]
        if not edge:
            missing.append(inst.getName())
        for rect in edge:
            sources[name].append((inst.getName(), SOURCE_LAYER, (rect.xMin() + rect.xMax()) / 2,
                                  (rect.yMin() + rect.yMax()) / 2))

    print()
    for name in nets:
        print(f"{name}: {count[name]} pads")
        if count[name] == 0:
            fail(f"no supply pad on {name}")
    if loose:
        print(f"not joined to the ring: {', '.join(loose)}")
    else:
        print("every supply pad is joined to the ring")

    # -------------------------------------------------------------------------
    # Feed points
    # -------------------------------------------------------------------------
    if args.check and loose:
        fail(f"{len(loose)} supply pads not joined to the ring")
    if args.check:
        print("PAD SUPPLIES PASS")
    if args.sources and missing:
        fail(f"no feed point at the {args.at} side of {', '.join(missing)}")
    if args.sources:
        rule = {"bond": "at the middle of its bond-edge pin on TopMetal2",
                "core": "where its core-side pin and the strap to the ring overlap most (supplies\n"
                        "# without a core ring at the middle of the bond-edge pin on TopMetal2)"}[args.at]
        with open(args.sources, "w") as out:
            out.write("# " + "=" * 78 + "\n")
            out.write(f"# {args.sources.split('/')[-1]} : supply pad feed points for the IR check\n")
            out.write("# " + "=" * 78 + "\n\n")
            out.write(f"# Generated by scripts/pad_supplies.py --at {args.at} from {args.db}; do not edit.\n")
            out.write(f"# Each supply pad feeds its net {rule}.\n\n")
            out.write("[power]\n")
            for name in nets:
                out.write(f"sources.{name} = [\n")
                for pad, layer, x, y in sources[name]:
                    out.write(f"    [\"{layer}\", {um(x, dbu):.3f}, {um(y, dbu):.3f}],   # {pad}\n")
                out.write("]\n")
        print(f"wrote {sum(len(points) for points in sources.values())} feed points to {args.sources}")


if __name__ == "__main__":
    main()
