# =============================================================================
# check_current_density.py : supply current density against the DC limits
# =============================================================================

# Runs inside OpenROAD (openroad -python -exit) for its database module.

import argparse
import collections
import csv
import glob
import os
import re
import sys

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_DBU = 10000


def fail(text):
    print(f"CURRENT DENSITY CHECK FAIL: {text}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Technology limits
# -----------------------------------------------------------------------------
def read_limits(path):
    if not os.path.isfile(path):
        fail(f"no technology LEF {path}")
    layers = []
    kinds = {}
    limits = {}
    widths = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                layers.append(name)
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] == "TYPE":
                kinds[name] = words[1].rstrip(";")
            elif words[0] == "WIDTH" and len(words) > 1 and kinds.get(name) == "ROUTING":
                widths.setdefault(name, float(words[1].rstrip(";")))
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE" or not re.fullmatch(r"[0-9.eE+-]+", words[2].rstrip(";")):
                    fail(f"DCCURRENTDENSITY of {name} is not a single average value: {line.strip()}")
                limits[name] = float(words[2].rstrip(";"))
    return layers, kinds, limits, widths


# -----------------------------------------------------------------------------
# Supply geometry
# -----------------------------------------------------------------------------
def tiles(box):
    for i in range(box[0] // TILE_DBU, box[2] // TILE_DBU + 1):
        for j in range(box[1] // TILE_DBU, box[3] // TILE_DBU + 1):
            yield i, j


class Shapes:
    def __init__(self):
        self.index = collections.defaultdict(list)

    def add(self, layer, box):
        for tile in tiles(box):
            self.index[layer, tile].append(box)

    def at(self, layer, x, y):
        return [box for box in self.index.get((layer, (x // TILE_DBU, y // TILE_DBU)), ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def read_net(block, name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the database")
    wiring = Shapes()
    pins = Shapes()
    vias = []
    via_index = collections.defaultdict(list)
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wiring.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = 0
            cut_layer = None
            metals = set()
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer.getType() == "CUT":
                    cuts += 1
                    cut_layer = layer.getName()
                else:
                    metals.add(layer.getName())
                    wiring.add(layer.getName(), (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y))
            number = len(vias)
            vias.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), frozenset(metals), cuts, cut_layer))
            for tile in tiles(vias[-1]):
                via_index[tile].append(number)
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                pins.add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return wiring, pins, vias, via_index


# A segment is as wide as the widest wire at each end and in its middle,
# whichever of the three is narrowest. A wire's width is its smaller side, so
# current across a ring or strap counts against the strap's own width.
# Special wiring wins over cell and macro pins.
def segment_width(wiring, pins, layer, x0, y0, x1, y1):
    widths = []
    for x, y in ((x0, y0), ((x0 + x1) // 2, (y0 + y1) // 2), (x1, y1)):
        boxes = wiring.at(layer, x, y) or pins.at(layer, x, y)
        if not boxes:
            return None
        widths.append(max(min(box[2] - box[0], box[3] - box[1]) for box in boxes))
    return min(widths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("--db", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--share", type=float, default=0.7)
    args = parser.parse_args()

    layers, kinds, limits, min_widths = read_limits(args.lef)
    files = sorted(glob.glob(os.path.join(args.ir_dir, "*.current.csv")))
    if not files:
        fail(f"no current files in {args.ir_dir}")
    if not os.path.isfile(args.db):
        fail(f"no database {args.db}")

    try:
        import odb
    except ImportError:
        fail("the database module is missing, run under openroad -python")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # worst[layer] = (fraction of the DC limit, density, net, place)
    worst = {}
    segments = 0
    unmatched = collections.Counter()

    def judge(layer, density, net, place):
        if layer not in limits:
            fail(f"{net}: layer {layer} has no DC current limit")
        fraction = density / limits[layer]
        if layer not in worst or fraction > worst[layer][0]:
            worst[layer] = (fraction, density, net, place)

    # -------------------------------------------------------------------------
    # Segments
    # -------------------------------------------------------------------------
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        wiring, pins, vias, via_index = read_net(block, net)
        via_current = collections.defaultdict(float)
        rows = 0
        with open(path, newline="") as table:
            reader = csv.reader(table)
            header = [column.strip() for column in next(reader, [])]
            if header != COLUMNS:
                fail(f"{path}: columns {header}, expected {COLUMNS}")
            for line, row in enumerate(reader, start=2):
                try:
                    lower, upper = row[0].strip(), row[3].strip()
                    x0, y0, x1, y1 = (int(round(float(row[column]) * dbu)) for column in (1, 2, 4, 5))
                    current = abs(float(row[6]))
                except (IndexError, ValueError):
                    fail(f"{path} line {line} does not parse: {row}")
                if len(row) != len(COLUMNS) or lower not in kinds or upper not in kinds:
                    fail(f"{path} line {line} does not parse: {row}")
                rows += 1
                place = f"{net} ({x0 / dbu:.2f}, {y0 / dbu:.2f})"

                if lower == upper:
                    width = segment_width(wiring, pins, lower, x0, y0, x1, y1)
                    if width is None:
                        width = int(round(min_widths[lower] * dbu))
                        unmatched[lower] += 1
                    judge(lower, current * 1000.0 / (width / dbu), net, place)
                    continue

                # Vias: every segment through the same cuts adds up
                pair = frozenset((lower, upper))
                found = set()
                for x, y in ((x0, y0), (x1, y1)):
                    for number in via_index.get((x // TILE_DBU, y // TILE_DBU), ()):
                        via = vias[number]
                        if via[4] == pair and via[0] <= x <= via[2] and via[1] <= y <= via[3]:
                            found.add(number)
                if found:
                    via_current[tuple(sorted(found))] += current
                    continue
                between = layers[min(layers.index(lower), layers.index(upper)) + 1]
                unmatched[between] += 1
                judge(between, current * 1000.0, net, place)
        if rows == 0:
            fail(f"{path} holds no segments")
        segments += rows

        for numbers, current in via_current.items():
            cuts = sum(vias[number][5] for number in numbers)
            cut_layer = vias[numbers[0]][6]
            if cuts == 0 or cut_layer is None:
                fail(f"{net}: via at ({vias[numbers[0]][0] / dbu:.2f}, {vias[numbers[0]][1] / dbu:.2f}) has no cuts")
            judge(cut_layer, current * 1000.0 / cuts,
                  net, f"{net} ({vias[numbers[0]][0] / dbu:.2f}, {vias[numbers[0]][1] / dbu:.2f})")

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    print(f"segments {segments} in {len(files)} files, limit {args.share:.0%} of the DC limit")
    for layer, count in sorted(unmatched.items()):
        print(f"  {count} segments on {layer} outside the supply shapes, taken at the minimum width or one cut")
    print(f"{'layer':<10} {'worst':>10} {'DC limit':>10} {'unit':<6} {'of DC':>7}  place")
    over = 0
    for layer in layers:
        if layer not in worst:
            continue
        fraction, density, net, place = worst[layer]
        unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
        mark = "" if fraction <= args.share else "  over"
        over += fraction > args.share
        print(f"{layer:<10} {density:>10.4f} {limits[layer]:>10.3g} {unit:<6} {fraction:>7.1%}  {place}{mark}")
    if over:
        fail(f"{over} layers above {args.share:.0%} of the DC limit")
    print("CURRENT DENSITY CHECK PASS")


if __name__ == "__main__":
    main()
