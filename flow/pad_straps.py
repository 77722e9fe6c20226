# =============================================================================
# pad_straps.py : straps from the supply pads to the core ring
# =============================================================================

# Runs inside OpenROAD (openroad -python -exit flow/pad_straps.py IN OUT).
#
# pdngen's -connect_to_pads leaves two gaps on this ring. It puts no strap on
# the core supply pads (sg13g2_IOPadVdd has a TopMetal2 obstruction over its
# TopMetal1 rail), and on the north and south sides its TopMetal2 straps stop
# 5 um short of the rings, which are TopMetal2 there. Each gap is closed here
# with plain special wires, outside the core and above Metal5, so the signal
# routing never meets them.

import collections
import sys

import odb

RING_LAYERS = ("TopMetal1", "TopMetal2")
CUT_LAYER = "TopVia2"
STRAP_UM = 20.0
MIN_STRAP_UM = 8.0
CLEARANCE_UM = 5.0
PIN_MARGIN_UM = 2.5
CORE_SIDE_UM = 45.0
CUT_UM, CUT_SPACING_UM, ENCLOSURE_UM = 0.9, 1.06, 0.5
NOTCH_UM = 1.64


def fail(text):
    print(f"PAD STRAPS FAIL: {text}")
    sys.exit(1)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def rect(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
core = rect(block.getCoreArea())
die = rect(block.getDieArea())


def dbu_of(value):
    return int(round(value * dbu))


# -----------------------------------------------------------------------------
# Supply shapes on the ring layers
# -----------------------------------------------------------------------------
# (layer, box, is ring, via index) for wires and the metal of each via
def net_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            ring = box.getWireShapeType() == "RING"
            if not box.isVia():
                if box.getTechLayer().getName() in RING_LAYERS:
                    shapes.append((box.getTechLayer().getName(), rect(box), ring, None))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            metals = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "ROUTING"]
            if not {shape.getTechLayer().getName() for shape in metals} <= set(RING_LAYERS):
                continue
            joint = len(shapes)
            for shape in metals:
                shapes.append((shape.getTechLayer().getName(),
                               (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y), ring, joint))
    return shapes


# Island number of every shape, and the islands that hold a ring shape
def islands(shapes):
    parent = list(range(len(shapes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    tile = 20000
    index = collections.defaultdict(list)
    for number, (layer, box, _, joint) in enumerate(shapes):
        if joint is not None:
            parent[find(number)] = find(joint)
        for i in range(box[0] // tile, box[2] // tile + 1):
            for j in range(box[1] // tile, box[3] // tile + 1):
                for other in index[layer, i, j]:
                    if touches(box, shapes[other][1]):
                        parent[find(number)] = find(other)
                index[layer, i, j].append(number)
    roots = [find(number) for number in range(len(shapes))]
    ringed = {roots[number] for number, shape in enumerate(shapes) if shape[2]}
    return roots, ringed


# -----------------------------------------------------------------------------
# Sides
# -----------------------------------------------------------------------------
# Along a side, "across" runs parallel to the pad edge and "depth" from the
# core towards the pads.
def side_of(box):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if centre_y > core[3]:
        return "north"
    if centre_y < core[1]:
        return "south"
    return "west" if centre_x < core[0] else "east"


def pad_side(box):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def across(box, side):
    return (box[0], box[2]) if side in ("north", "south") else (box[1], box[3])


def depth(box, side):
    return {"north": (box[1], box[3]), "south": (-box[3], -box[1]),
            "east": (box[0], box[2]), "west": (-box[2], -box[0])}[side]


def make_box(across_range, depth_range, side):
    low, high = depth_range
    if side == "north":
        return (across_range[0], low, across_range[1], high)
    if side == "south":
        return (across_range[0], -high, across_range[1], -low)
    if side == "east":
        return (low, across_range[0], high, across_range[1])
    return (-high, across_range[0], -low, across_range[1])


def ring_on(shapes, side):
    found = [(layer, box) for layer, box, ring, joint in shapes if ring and joint is None and side_of(box) == side
             and (box[2] - box[0] > box[3] - box[1]) == (side in ("north", "south"))]
    if len(found) != 1:
        fail(f"{len(found)} ring segments on the {side} side, expected 1")
    return found[0]


# -----------------------------------------------------------------------------
# Vias between TopMetal1 and TopMetal2
# -----------------------------------------------------------------------------
def cut_count(length):
    return int((length / dbu - 2 * ENCLOSURE_UM + CUT_SPACING_UM) // (CUT_UM + CUT_SPACING_UM))


def via_for(width, height):
    name = f"pad_strap_via_{width}_{height}"
    via = block.findVia(name)
    if via is not None:
        return via
    columns, rows = cut_count(width), cut_count(height)
    if columns < 1 or rows < 1:
        fail(f"no room for a cut in {width / dbu} x {height / dbu} um")
    params = odb.dbViaParams()
    params.setBottomLayer(tech.findLayer("TopMetal1"))
    params.setCutLayer(tech.findLayer(CUT_LAYER))
    params.setTopLayer(tech.findLayer("TopMetal2"))
    params.setXCutSize(dbu_of(CUT_UM))
    params.setYCutSize(dbu_of(CUT_UM))
    params.setXCutSpacing(dbu_of(CUT_SPACING_UM))
    params.setYCutSpacing(dbu_of(CUT_SPACING_UM))
    params.setNumCutCols(columns)
    params.setNumCutRows(rows)
    span_x = columns * dbu_of(CUT_UM) + (columns - 1) * dbu_of(CUT_SPACING_UM)
    span_y = rows * dbu_of(CUT_UM) + (rows - 1) * dbu_of(CUT_SPACING_UM)
    params.setXBottomEnclosure((width - span_x) // 2)
    params.setYBottomEnclosure((height - span_y) // 2)
    params.setXTopEnclosure((width - span_x) // 2)
    params.setYTopEnclosure((height - span_y) // 2)
    via = odb.dbVia_create(block, name)
    via.setViaParams(params)
    return via


# The ring already carries pdngen's vias where a core stripe lands on it. A
# strap that lands on the same spot gets vias only beside them, since two cut
# arrays on one spot merge into cuts wider than the single allowed width
# (TV2.a) and leave cuts closer than their spacing (TV2.b).
def net_vias(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            if any(shape.getTechLayer().getName() == CUT_LAYER for shape in via.getBoxes()):
                boxes.append(rect(box))
    return boxes


def place_vias(swire, box, side, vias):
    low, high = across(box, side)
    box_depth = depth(box, side)
    taken = []
    for other in vias:
        other_depth = depth(other, side)
        if other_depth[1] <= box_depth[0] or other_depth[0] >= box_depth[1]:
            continue
        other_across = across(other, side)
        taken.append((other_across[0] - dbu_of(CUT_SPACING_UM), other_across[1] + dbu_of(CUT_SPACING_UM)))
    spans = []
    start = low
    for taken_low, taken_high in sorted(taken):
        if taken_low > start:
            spans.append((start, min(taken_low, high)))
        start = max(start, taken_high)
    if start < high:
        spans.append((start, high))
    placed = 0
    for span in spans:
        if cut_count(span[1] - span[0]) < 1:
            continue
        part = make_box(span, box_depth, side)
        via = via_for(part[2] - part[0], part[3] - part[1])
        odb.dbSBox_create(swire, via, (part[0] + part[2]) // 2, (part[1] + part[3]) // 2, "STRIPE")
        vias.append(part)
        placed += 1
    return placed


# A strap that ends just short of its own net's metal on the same layer
# would leave a notch narrower than TM1.b allows, so it is carried over to
# that metal.
def close_notches(span, depth_range, layer, side, own):
    low, high = span
    for other_layer, box in own:
        if other_layer != layer:
            continue
        box_depth = depth(box, side)
        if box_depth[1] < depth_range[0] or box_depth[0] > depth_range[1]:
            continue
        box_across = across(box, side)
        if 0 < low - box_across[1] < dbu_of(NOTCH_UM):
            low = box_across[1]
        if 0 < box_across[0] - high < dbu_of(NOTCH_UM):
            high = box_across[0]
    return (low, high)


# -----------------------------------------------------------------------------
# Strap placement
# -----------------------------------------------------------------------------
# The widest free span of the pin, away from other nets' metal between the pin
# and the ring. Inside the pin the strap only covers the pad's own metal.
def free_span(pin, reach, layer, side, blockers):
    low, high = across(pin, side)
    low += dbu_of(PIN_MARGIN_UM)
    high -= dbu_of(PIN_MARGIN_UM)
    gap = (reach[0] - dbu_of(CLEARANCE_UM), reach[1] + dbu_of(CLEARANCE_UM))
    cuts = []
    for other_layer, box in blockers:
        if other_layer != layer:
            continue
        box_depth = depth(box, side)
        if box_depth[1] < gap[0] or box_depth[0] > gap[1]:
            continue
        box_across = across(box, side)
        cuts.append((box_across[0] - dbu_of(CLEARANCE_UM), box_across[1] + dbu_of(CLEARANCE_UM)))
    spans = []
    start = low
    for cut_low, cut_high in sorted(cuts):
        if cut_low > start:
            spans.append((start, min(cut_low, high)))
        start = max(start, cut_high)
    if start < high:
        spans.append((start, high))
    spans = [span for span in spans if span[1] > span[0]]
    if not spans:
        return None
    best = max(spans, key=lambda span: span[1] - span[0])
    width = min(best[1] - best[0], dbu_of(STRAP_UM))
    if width < dbu_of(MIN_STRAP_UM):
        return None
    middle = (best[0] + best[1]) // 2
    return (middle - width // 2, middle - width // 2 + width)


def strap(swire, name, pin_layer, pin, side, ring, blockers, own, vias, join=None):
    ring_layer, ring_box = ring
    ring_depth = depth(ring_box, side)
    pin_depth = depth(pin, side)
    reach = (ring_depth[0], pin_depth[0])
    span = free_span(pin, reach, pin_layer, side, blockers)
    if span is None:
        return f"{name}: no free span of {MIN_STRAP_UM} um on {pin_layer}"
    span = close_notches(span, (ring_depth[0], pin_depth[1]), pin_layer, side, own)
    shapes = [(pin_layer, make_box(span, (ring_depth[0], pin_depth[1]), side))]
    if join is not None:
        shapes.append((pin_layer, make_box((min(span[0], join[0]), max(span[1], join[1])), pin_depth, side)))
    for layer, box in shapes:
        odb.dbSBox_create(swire, tech.findLayer(layer), *box, "STRIPE")
    if ring_layer != pin_layer and not place_vias(swire, make_box(span, ring_depth, side), side, vias):
        return f"{name}: no room for a via beside the ring's own"
    return None


# A loose strap from a pad whose supply pin is on the ring's layer alone
# (an IOVDD pad's VSS rail on TopMetal1 beside a TopMetal1 ring) has no rail
# pin on the other layer to join. At a corner the strap points along the
# adjacent side's ring segment, which is on the strap's own layer: it is
# carried over to that segment, overlapping it by the strap's own width,
# where no other net's metal on the layer comes within the clearance.
def in_line(box, layer, side, shapes, blockers):
    low, high = across(box, side)
    end = depth(box, side)[0]
    targets = [other for other_layer, other, _, joint in shapes
               if other_layer == layer and joint is None and depth(other, side)[1] <= end
               and across(other, side)[0] <= low and high <= across(other, side)[1] + dbu_of(NOTCH_UM)]
    if not targets:
        return None
    target = max(targets, key=lambda other: depth(other, side)[1])
    target_depth = depth(target, side)
    reach = (max(target_depth[0], target_depth[1] - (high - low)), end)
    for other_layer, other in blockers:
        if other_layer != layer:
            continue
        other_depth, other_across = depth(other, side), across(other, side)
        if other_depth[1] < reach[0] or other_depth[0] > reach[1]:
            continue
        if other_across[1] + dbu_of(CLEARANCE_UM) > low and other_across[0] - dbu_of(CLEARANCE_UM) < high:
            return None
    return make_box((low, high), reach, side)


# -----------------------------------------------------------------------------
# Core supply pads and loose pad straps
# -----------------------------------------------------------------------------
pads = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("PAD")]
found = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    found[name] = net


def core_side_pins(inst, net, layer):
    box = rect(inst.getBBox())
    side = pad_side(box)
    pins = []
    for iterm in inst.getITerms():
        if iterm.getNet() != net:
            continue
        for pin_layer, shape in iterm.getGeometries():
            shape = rect(shape)
            if pin_layer.getName() == layer and depth(box, side)[0] <= depth(shape, side)[0] \
                    <= depth(box, side)[0] + dbu_of(CORE_SIDE_UM):
                pins.append(shape)
    return pins


problems = []
added = collections.Counter()
for name, net in found.items():
    other = found["VSS" if name == "VDD" else "VDD"]
    shapes = net_shapes(net)
    blockers = [(layer, box) for layer, box, _, _ in net_shapes(other)]
    vias = net_vias(net)
    swire = odb.dbSWire_create(net, "ROUTED")
    sides = ("north", "south", "east", "west")
    rings = {side: ring_on(shapes, side) for side in sides}
    other_rings = {side: ring_on(net_shapes(other), side) for side in sides}

    def outer(side):
        return depth(rings[side][1], side)[0] > depth(other_rings[side][1], side)[0]

    # Loose straps: bridged on their own layer to an outer ring, or joined
    # on the pad rail to a new strap on the other layer
    roots, ringed = islands(shapes)
    loose = collections.defaultdict(list)
    for number, root in enumerate(roots):
        if root not in ringed:
            loose[root].append(shapes[number])
    for members in loose.values():
        wires = [(layer, box) for layer, box, _, joint in members if joint is None]
        if not wires:
            continue
        layer, box = max(wires, key=lambda wire: (wire[1][2] - wire[1][0]) * (wire[1][3] - wire[1][1]))
        hosts = [inst for inst in pads if touches(rect(inst.getBBox()), box)]
        if not hosts:
            problems.append(f"{name} strap at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) reaches no pad")
            continue
        side = pad_side(rect(hosts[0].getBBox()))
        ring_layer, ring_box = rings[side]
        if outer(side):
            reach = (depth(ring_box, side)[0], depth(box, side)[0])
            if reach[1] > reach[0]:
                odb.dbSBox_create(swire, tech.findLayer(layer), *make_box(across(box, side), reach, side), "STRIPE")
                if ring_layer != layer:
                    place_vias(swire, make_box(across(box, side), depth(ring_box, side), side), side, vias)
                added[name, "bridged"] += 1
                continue
        rail_layer = RING_LAYERS[0] if ring_layer == RING_LAYERS[1] else RING_LAYERS[1]
        rails = [(inst, pin) for inst in hosts for pin in core_side_pins(inst, net, rail_layer)
                 if any(touches(pin, member[1]) for member in members if member[0] == rail_layer)]
        if not rails:
            bridge = in_line(box, layer, side, shapes, blockers)
            if bridge is None:
                problems.append(f"{name} strap at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) has no rail pin to join")
                continue
            odb.dbSBox_create(swire, tech.findLayer(layer), *bridge, "STRIPE")
            added[name, "bridged in line"] += 1
            continue
        inst, pin = rails[0]
        own = [(layer, box) for layer, box, _, _ in shapes]
        problem = strap(swire, f"{name} on {inst.getName()}", rail_layer, pin, side, rings[side], blockers, own,
                        vias, join=across(box, side))
        if problem:
            problems.append(problem)
        else:
            added[name, "joined on the rail"] += 1

    # Core supply pads with no strap of their own: their supply pin reaches
    # the bond edge on TopMetal2
    shapes = net_shapes(net)
    for inst in pads:
        box = rect(inst.getBBox())
        side = pad_side(box)
        bond = depth(box, side)[1]
        if not any(iterm.getNet() == net and layer.getName() == "TopMetal2" and depth(rect(shape), side)[1] == bond
                   for iterm in inst.getITerms() for layer, shape in iterm.getGeometries()):
            continue
        pins = [(layer, pin) for layer in RING_LAYERS for pin in core_side_pins(inst, net, layer)]
        if any(shape[0] == layer and touches(shape[1], pin) for shape in shapes for layer, pin in pins):
            continue
        choices = [(layer, pin) for layer, pin in pins if layer != rings[side][0] or outer(side)]
        if not choices:
            problems.append(f"{inst.getName()}: no core-side pin can reach the {name} ring")
            continue
        layer, pin = max(choices, key=lambda choice: RING_LAYERS.index(choice[0]))
        own = [(layer, box) for layer, box, _, _ in shapes]
        problem = strap(swire, inst.getName(), layer, pin, side, rings[side], blockers, own, vias)
        if problem:
            problems.append(problem)
        else:
            added[name, "pad straps"] += 1

for (name, kind), number in sorted(added.items()):
    print(f"{name}: {number} {kind}")
if problems:
    for problem in problems:
        print(f"  {problem}")
    fail(f"{len(problems)} straps not made")
odb.write_db(database, target)
print(f"wrote {target}")
