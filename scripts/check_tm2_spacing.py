#!/usr/bin/env python3
# =============================================================================
# check_tm2_spacing.py : TopMetal2 spacing beside wide lines
# =============================================================================

import argparse
import os
import sys

import klayout.db as kdb


def fail(text):
    print(f"TM2 SPACING CHECK FAIL: {text}")
    sys.exit(1)


def parse_layer(text):
    layer, datatype = text.split("/")
    return kdb.LayerInfo(int(layer), int(datatype))


# -----------------------------------------------------------------------------
# Test pair
# -----------------------------------------------------------------------------
def make_pair(path, spacing, width, length, layer):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_pair")
    index = layout.layer(layer)
    lower = kdb.DBox(0.0, 0.0, length, width)
    upper = kdb.DBox(0.0, width + spacing, length, 2 * width + spacing)
    top.shapes(index).insert(lower)
    top.shapes(index).insert(upper)
    layout.write(path)
    print(f"wrote {path}: two {width:g} um lines, {length:g} um long, {spacing:g} um apart")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def check(path, top_name, layer, space, width, run, window):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} holds {len(tops)} top cells, name one with --top")
        top = tops[0]

    index = layout.find_layer(layer)
    if index is None:
        fail(f"no layer {layer} in {path}")
    metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"layer {layer} of {top.name} is empty")

    # Wide parts: what survives shrinking by half the width and growing back.
    # A line exactly 5 um wide vanishes, as the rule asks for wider lines.
    dbu = layout.dbu
    half = int(round(width / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    # Parallel runs are edge projections. The search reaches past the rule so
    # that a clean layout reports its closest run too. Shielding stays off,
    # since every wide part lies on its own line and would hide it.
    pairs = metal.separation_check(
        wide, int(round(window / dbu)), min_projection=int(round(run / dbu)) + 1, shielded=False)

    # A pair of wide lines shows up once from each side
    unique = {}
    for pair in pairs.each():
        unique.setdefault(pair.bbox().to_s(), pair)
    distances = sorted(((pair.distance() * dbu, pair) for pair in unique.values()), key=lambda item: item[0])
    violations = [(distance, pair) for distance, pair in distances if distance < space - dbu / 2]

    print(f"layout {path}, cell {top.name}, layer {layer}")
    print(f"shapes {metal.count()}, wide parts {wide.count()}")
    if distances:
        distance, pair = distances[0]
        centre = pair.bbox().center()
        print(f"closest run over {run:g} um beside a wide line: {distance:.3f} um "
              f"at ({centre.x * dbu:.1f}, {centre.y * dbu:.1f}), limit {space:g} um")
    else:
        print(f"no run over {run:g} um within {window:g} um of a wide line, limit {space:g} um")

    for distance, pair in violations[:10]:
        box = pair.bbox()
        print(f"  {distance:.3f} um between ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) "
              f"and ({box.right * dbu:.1f}, {box.top * dbu:.1f})")
    if violations:
        fail(f"{len(violations)} runs closer than {space:g} um")
    print("TM2 SPACING CHECK PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--layer", default="134/0")
    parser.add_argument("--space", type=float, default=5.0)
    parser.add_argument("--width", type=float, default=5.0)
    parser.add_argument("--run", type=float, default=50.0)
    parser.add_argument("--window", type=float, default=20.0)
    parser.add_argument("--make-pair", type=float, metavar="SPACING",
                        help="write two 10 um lines, 60 um long, this far apart, and check nothing")
    args = parser.parse_args()

    if args.make_pair is not None:
        make_pair(args.gds, args.make_pair, 10.0, 60.0, parse_layer(args.layer))
        return
    check(args.gds, args.top, parse_layer(args.layer), args.space, args.width, args.run, args.window)


if __name__ == "__main__":
    main()
