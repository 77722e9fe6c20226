# =============================================================================
# gds_shapes_compare.py : two GDS files compared shape by shape
# =============================================================================
# Usage: python3 scripts/gds_shapes_compare.py A.gds B.gds [--allow L/D ...]
#
# Where a change moves shapes from one layer to another, the writer's order of
# records changes and scripts/gds_compare.py can no longer pair them. This
# compares the two layouts with KLayout's LayoutDiff: cells, instances, and
# the boxes, polygons, paths and texts of each cell and layer, with text
# strings and places. It prints every differing shape (up to a limit a layer)
# and a count for each cell and layer. Differences on a layer given with
# --allow are listed and allowed; any other difference, or none at all on
# the allowed layers when --allow is given, fails. --moved A:B (layers L/D)
# also asks that the shapes only in the first file on A be exactly the shapes
# only in the second on B, with the same text strings and places, and that
# nothing on A is only in the second or on B only in the first.
# --same-merged L/D allows differences on a drawn layer where the layer's
# merged drawing, with every cell's shapes flattened into the top, is the
# same in both files round each differing shape (1 um beyond its box): a
# shape that a placed cell already draws may move into or out of the top
# cell without changing the mask.

import argparse
import collections
import sys

import klayout.db as db

SHOWN = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--allow", nargs="*", default=[], help="layers L/D whose differences are expected")
    parser.add_argument("--moved", nargs="*", default=[], help="pairs A:B of layers whose shapes moved from A to B")
    parser.add_argument("--same-merged", nargs="*", default=[], help="drawn layers L/D whose merged drawing must not change")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    state = {"cell": "", "layer": ""}
    counts = collections.Counter()
    differing = collections.defaultdict(list)
    shown = collections.Counter()
    structure = []

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(layer, index_a, index_b):
        state["layer"] = f"{layer.layer}/{layer.datatype}"

    def shape_only(side, kind):
        def record(shape, property_id):
            key = (state["cell"], state["layer"], side)
            counts[key] += 1
            differing[key].append(str(shape))
            if shown[key] < SHOWN:
                shown[key] += 1
                print(f"  {state['cell']} {state['layer']} {kind} only in {side}: {shape}")
        return record

    def structural(what):
        def record(*arguments):
            structure.append(f"{what}: {' '.join(str(argument) for argument in arguments)}")
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("box", "polygon", "path", "text", "edge"):
        for side in ("a", "b"):
            setattr(diff, f"on_{kind}_in_{side}_only", shape_only("first" if side == "a" else "second", kind))
    diff.on_cell_in_a_only = structural("cell only in the first")
    diff.on_cell_in_b_only = structural("cell only in the second")
    diff.on_instance_in_a_only = structural("instance only in the first")
    diff.on_instance_in_b_only = structural("instance only in the second")
    diff.on_layer_in_a_only = structural("layer only in the first")
    diff.on_layer_in_b_only = structural("layer only in the second")
    diff.on_dbu_differs = structural("database unit differs")

    same = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)

    print(f"{args.first}: {layouts[0].cells()} cells; {args.second}: {layouts[1].cells()} cells")
    for (cell, layer, side), count in sorted(counts.items()):
        allowed = "allowed" if layer in args.allow else "merged drawing judged below" if layer in args.same_merged \
            else "NOT ALLOWED"
        print(f"{cell} {layer}: {count} shapes only in the {side} ({allowed})")
    for line in structure:
        print(f"DIFFERS {line}")

    # Merged drawing round the differing shapes of each --same-merged layer
    merged_same = set()
    for name in args.same_merged:
        number, datatype = (int(part) for part in name.split("/"))
        clip = db.Region()
        for key, shapes in differing.items():
            if key[1] == name:
                layout = layouts[0] if key[2] == "first" else layouts[1]
                for text in shapes:
                    clip.insert(db.Box.from_s(text).enlarged(int(round(1.0 / layout.dbu))))
        clip.merge()
        drawn = []
        for layout in layouts:
            region = db.Region()
            index = layout.find_layer(number, datatype)
            if index is not None:
                for box in clip.each():
                    region.insert(layout.top_cell().begin_shapes_rec_overlapping(index, box.bbox()))
            drawn.append((region & clip).merged())
        changed = drawn[0] ^ drawn[1]
        print(f"MERGED {name}: {clip.count()} areas round the differing shapes, drawn area "
              f"{drawn[0].area() * layouts[0].dbu ** 2:.1f} um2 in the first and "
              f"{drawn[1].area() * layouts[1].dbu ** 2:.1f} um2 in the second, "
              f"{changed.area() * layouts[0].dbu ** 2:.3f} um2 differs")
        if clip.is_empty() or not changed.is_empty():
            print(f"MERGED {name}: the drawing changed" if not changed.is_empty() else
                  f"MERGED {name}: no shape differs on it")
        else:
            merged_same.add(name)

    unexpected = [key for key in counts if key[1] not in args.allow and key[1] not in merged_same]
    failed = bool(unexpected or structure) or len(merged_same) != len(args.same_merged)
    for pair in args.moved:
        source, target = pair.split(":")
        cells = {key[0] for key in counts}
        for cell in sorted(cells):
            gone = sorted(differing[(cell, source, "first")])
            came = sorted(differing[(cell, target, "second")])
            stray = differing[(cell, source, "second")] + differing[(cell, target, "first")]
            if gone != came or stray:
                print(f"MOVED {source} to {target} in {cell}: {len(gone)} shapes left {source}, {len(came)} came "
                      f"onto {target}, {len(stray)} the other way; not the same shapes")
                failed = True
            else:
                print(f"MOVED {source} to {target} in {cell}: {len(gone)} shapes, each the same on both layers")
    if args.allow and not counts:
        print("no shape differs on the allowed layers, where the change was expected")
        failed = True
    if same and not args.allow:
        failed = False
    total = sum(counts.values())
    print(f"{total} shapes differ, {sum(counts[key] for key in unexpected)} of them on layers not allowed; "
          f"{len(structure)} cell, instance or layer differences")
    print("GDS SHAPES COMPARE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
