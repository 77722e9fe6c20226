# =============================================================================
# fill.py : Activ, GatPoly and metal fill to the kit's density rules
# =============================================================================

import pya

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
LAYERS = {
    "Activ":       (1, 0),    "Activ_filler":   (1, 22),  "Activ_nofill":   (1, 23),
    "GatPoly":     (5, 0),    "GatPoly_filler": (5, 22),  "GatPoly_nofill": (5, 23),
    "Cont":        (6, 0),    "nSD_block":      (7, 21),  "pSD":            (14, 0),
    "TRANS":       (26, 0),   "SalBlock":       (28, 0),  "NWell":          (31, 0),
    "nBuLay":      (32, 0),   "EdgeSeal":       (39, 0),  "dfpad":          (41, 0),
    "PWell_block": (46, 21),  "NoMetFiller":    (160, 0), "prBoundary":     (189, 4),
}
METALS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}

# -----------------------------------------------------------------------------
# Fill shapes and spacings (um)
# -----------------------------------------------------------------------------
# Every spacing is the kit's rule value plus 0.05 um. Shapes placed at the
# exact value draw stray corner markers from the deck.
GUARD       = 0.05
SEAL_MARGIN = 5.0      # Seal.b 4.9
PAD_MARGIN  = 11.2     # Pad.d1R, for Activ and GatPoly

# Activ square with two GatPoly strips across it, 5 um pitch both ways. The
# strips overhang the square by 0.35 um (GFil.j 0.18) and keep 0.2 um off
# its top and bottom edges.
FEOL_ACTIV   = (0.0, 0.0, 3.4, 3.4)
FEOL_GATPOLY = [(-0.35, 0.2, 3.75, 1.25), (-0.35, 2.1, 3.75, 3.15)]
FEOL_PITCH   = 5.0
FEOL_SPACE   = 1.1     # AFil.c, GFil.d, GFil.e, GFil.f
PWELL_SPACE  = 1.5     # AFil.i

# Metal shapes (width, height) on a vertical layer, largest first; the
# horizontal layers take them turned. Each pass fills what the passes before
# it left, at an origin chosen for each free polygon. The first shape keeps
# 1.5 um apart, which holds open areas near 50% against MFil.k and Mn.k.
METAL_SHAPES     = [(3.5, 3.5), (2.0, 4.4), (1.0, 4.4), (1.0, 2.0), (1.0, 1.0)]
METAL_OPEN_SPACE = 1.5
METAL_FILL_SPACE = 0.6     # MFil.b in the kit's rule table
METAL_SPACE      = 0.47    # MFil.c 0.42
METAL_TRANS      = 1.0     # MFil.d
METAL_VERTICAL   = ("Metal2", "Metal4")
FILLED_METALS    = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
METAL_TILE       = 200.0
GRID             = 0.005

# TopMetal rectangles (width, height, pitch x, pitch y), largest first
TOP_RECTANGLES = [(5.0, 10.0, 8.05, 13.05), (5.0, 5.0, 8.05, 8.05)]
TOP_SPACE      = 3.0   # TM1Fil.c, TM2Fil.c
TOP_TRANS      = 4.9   # TM1Fil.d, TM2Fil.d


def fill_chip(layout, top, die_box, step):
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    def box(coordinates):
        return pya.Box(*[units(value) for value in coordinates])

    # Regions on layout shapes are copied, because the layout changes below
    # them as the fill goes in.
    def copied(iterator):
        region = pya.Region()
        region.insert(iterator)
        region.merged_semantics = False
        return region

    # The DEF reader names its layers and the kit's GDS does not, so one
    # layer number and datatype can have two indexes: both are read.
    def shapes(name, near=None, depth=0):
        info = name if isinstance(name, tuple) else LAYERS.get(name, (METALS.get(name), 0))
        region = pya.Region()
        region.merged_semantics = False
        for index in layout.layer_indexes():
            found = layout.get_info(index)
            if (found.layer, found.datatype) != info:
                continue
            if near is None:
                iterator = top.begin_shapes_rec(index)
            else:
                iterator = pya.RecursiveShapeIterator(layout, top, index, near, False)
            iterator.min_depth = depth
            region.insert(iterator)
        return region

    # Every grid position whose probe box (the fill shape grown by its
    # spacing) lies inside the allowed area and touches no blocking shape.
    probe_layer = layout.layer(250, 0)

    def positions(allowed, probe, pitch_x, pitch_y, blocked):
        probe_cell = layout.create_cell("aytos_fill_probe")
        probe_cell.shapes(probe_layer).insert(probe)
        grid_cell = layout.create_cell("aytos_fill_grid")
        grid_cell.fill_region(allowed, probe_cell.cell_index(), probe,
                              pya.Vector(units(pitch_x), 0), pya.Vector(0, units(pitch_y)),
                              die_box.p1 + (probe.p1 - pya.Point()), None, pya.Vector(), None)
        candidates = copied(grid_cell.begin_shapes_rec(probe_layer))
        layout.delete_cell(grid_cell.cell_index())
        layout.delete_cell(probe_cell.cell_index())
        for region in blocked:
            candidates = candidates.not_interacting(region)
            candidates.merged_semantics = False
        return candidates

    # Area inside the seal ring
    seal = shapes("EdgeSeal")
    seal.merged_semantics = True
    inside = seal.holes().sized(-units(SEAL_MARGIN))
    if inside.is_empty():
        raise RuntimeError("no seal ring found")
    pads = shapes("dfpad")
    pads.merged_semantics = True
    srams = pya.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_"):
            srams.insert(instance.bbox())
    step(f"fill inside the seal ring, {inside.area() * dbu * dbu / 1e6:.2f} mm2")

    # -------------------------------------------------------------------------
    # Activ and GatPoly
    # -------------------------------------------------------------------------
    # Only the space between kit cell outlines is filled. The outlines are the
    # placed cells' boxes: the seal ring's own boundary layer spans the die.
    outlines = pya.Region()
    for instance in top.each_inst():
        if not layout.cell(instance.cell_index).name.startswith("aytos_"):
            outlines.insert(instance.bbox())
    allowed = inside - pads.sized(units(PAD_MARGIN + GUARD))
    near = allowed.sized(units(3.0))
    feol_layers = ["Activ", "GatPoly", "Cont", "pSD", "nSD_block", "SalBlock", "NWell", "nBuLay",
                   "TRANS", "Activ_nofill", "GatPoly_nofill"]
    blocked = [outlines] + [shapes(name, near) for name in feol_layers]
    blocked.append(shapes("PWell_block", near).sized(units(PWELL_SPACE - FEOL_SPACE)))

    feol = layout.create_cell("aytos_fill_feol")
    feol.shapes(layout.layer(*LAYERS["Activ_filler"])).insert(box(FEOL_ACTIV))
    for strip in FEOL_GATPOLY:
        feol.shapes(layout.layer(*LAYERS["GatPoly_filler"])).insert(box(strip))
    probe = feol.bbox().enlarged(units(FEOL_SPACE + GUARD), units(FEOL_SPACE + GUARD))
    found = positions(allowed, probe, FEOL_PITCH, FEOL_PITCH, blocked)
    # The shapes go straight into the top cell: tens of thousands of
    # instances would take minutes to flatten.
    activ_shapes = top.shapes(layout.layer(*LAYERS["Activ_filler"]))
    gatpoly_shapes = top.shapes(layout.layer(*LAYERS["GatPoly_filler"]))
    for candidate in found.each():
        shift = pya.Trans(candidate.bbox().p1 - probe.p1)
        activ_shapes.insert(box(FEOL_ACTIV).transformed(shift))
        for strip in FEOL_GATPOLY:
            gatpoly_shapes.insert(box(strip).transformed(shift))
    layout.delete_cell(feol.cell_index())
    step(f"Activ and GatPoly fill, {found.count()} squares")
    del blocked, outlines, near, found

    # -------------------------------------------------------------------------
    # Metal1 to Metal5
    # -------------------------------------------------------------------------
    # The SRAM macros own their Metal1 to Metal4 at 36 to 47% density, which
    # are left unfilled. The die is filled in tiles, each shrunk by half the
    # fill spacing so that fill of neighbouring tiles keeps it too.
    fill_layer = layout.layer(251, 0)
    grid = units(GRID)
    tile = units(METAL_TILE)
    for name in FILLED_METALS:
        layer = METALS[name]
        allowed = inside - pads.sized(units(3.0))
        if name != "Metal5":
            allowed -= srams.sized(units(METAL_SPACE))

        shape_cells = []
        for width, height in METAL_SHAPES:
            if name not in METAL_VERTICAL:
                width, height = height, width
            space = METAL_OPEN_SPACE if not shape_cells else METAL_FILL_SPACE
            cell = layout.create_cell(f"aytos_fill_shape{len(shape_cells)}")
            shape = box((0, 0, width, height))
            cell.shapes(fill_layer).insert(shape)
            shape_cells.append((cell, shape, pya.Vector(units(width + space), 0),
                                pya.Vector(0, units(height + space))))
        fill_space = units(METAL_FILL_SPACE)

        placed = pya.Region()
        placed.merged_semantics = False
        snapped = dropped = 0
        for left in range(die_box.left, die_box.right, tile):
            for bottom in range(die_box.bottom, die_box.top, tile):
                tile_box = pya.Box(left, bottom, min(left + tile, die_box.right), min(bottom + tile, die_box.top))
                free = allowed & pya.Region(tile_box.enlarged(-fill_space // 2, -fill_space // 2))
                if free.is_empty():
                    continue
                near = tile_box.enlarged(units(2.0), units(2.0))
                blocked = shapes(name, near) + shapes("NoMetFiller", near)
                for datatype in (23, 24):
                    blocked += shapes((layer, datatype), near)
                free -= blocked.sized(units(METAL_SPACE))
                free -= shapes("TRANS", near).sized(units(METAL_TRANS + GUARD))
                for cell, shape, row_step, column_step in shape_cells:
                    if free.is_empty():
                        break
                    grid_cell = layout.create_cell("aytos_fill_grid")
                    grid_cell.fill_region(free, cell.cell_index(), shape, row_step, column_step, None,
                                          None, pya.Vector(), None)
                    found = pya.Region()
                    for polygon in copied(grid_cell.begin_shapes_rec(fill_layer)).each():
                        found_box = polygon.bbox()
                        # Origins are chosen per polygon; a fill off the kit's
                        # 5 nm grid moves down onto it, within the guard.
                        shift = pya.Vector(found_box.left % grid, found_box.bottom % grid)
                        if shift != pya.Vector():
                            found_box = found_box.moved(-shift)
                            snapped += 1
                        found.insert(found_box)
                    layout.delete_cell(grid_cell.cell_index())
                    # Polygons filled on their own origins can leave two
                    # shapes of one pass closer than the fill spacing: both go.
                    close = found.space_check(fill_space).polygons(1)
                    if not close.is_empty():
                        kept = found.not_interacting(close)
                        dropped += found.count() - kept.count()
                        found = kept
                    placed += found
                    free -= found.sized(fill_space)

        for cell, _, _, _ in shape_cells:
            layout.delete_cell(cell.cell_index())
        container = layout.create_cell(f"aytos_fill_{name.lower()}")
        top.insert(pya.CellInstArray(container.cell_index(), pya.Trans()))
        container.shapes(layout.layer(layer, 22)).insert(placed)
        step(f"{name} fill, {placed.count()} shapes ({snapped} moved onto the grid, {dropped} too close dropped)")
    layout.delete_layer(fill_layer)

    # -------------------------------------------------------------------------
    # TopMetal1 and TopMetal2
    # -------------------------------------------------------------------------
    for name in ("TopMetal1", "TopMetal2"):
        layer = METALS[name]
        allowed = inside - pads.sized(units(TOP_SPACE))
        near = allowed.sized(units(6.0))
        blocked = [shapes(name, near), shapes("NoMetFiller", near),
                   shapes("TRANS", near).sized(units(TOP_TRANS - TOP_SPACE))]
        for datatype in (23, 24):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                blocked.append(copied(top.begin_shapes_rec(index)))

        container = layout.create_cell(f"aytos_fill_{name.lower()}")
        top.insert(pya.CellInstArray(container.cell_index(), pya.Trans()))
        placed = pya.Region()
        placed.merged_semantics = False
        for width, height, pitch_x, pitch_y in TOP_RECTANGLES:
            probe = box((0, 0, width, height)).enlarged(units(TOP_SPACE + GUARD), units(TOP_SPACE + GUARD))
            earlier = placed.sized(units(GUARD))
            earlier.merged_semantics = False
            found = positions(allowed, probe, pitch_x, pitch_y, blocked + [earlier])
            found.merged_semantics = False
            placed += found.sized(-units(TOP_SPACE + GUARD))
        container.shapes(layout.layer(layer, 22)).insert(placed)
        step(f"{name} fill, {placed.count()} rectangles")

    layout.delete_layer(probe_layer)


# -----------------------------------------------------------------------------
# Density
# -----------------------------------------------------------------------------
# The kit's density deck measures drawn plus filler, less slits, over the
# die, and on Metal1 to Metal5 also in 800 um windows on a 400 um step. Where
# the steps stop short of the die's right or top edge, one more column or row
# of windows ends on that edge.
DENSITY_LIMITS = {
    "Activ":     (1,   0.35, 0.55),
    "GatPoly":   (5,   0.15, 1.00),
    "Metal1":    (8,   0.35, 0.60),
    "Metal2":    (10,  0.35, 0.60),
    "Metal3":    (30,  0.35, 0.60),
    "Metal4":    (50,  0.35, 0.60),
    "Metal5":    (67,  0.35, 0.60),
    "TopMetal1": (126, 0.25, 0.70),
    "TopMetal2": (134, 0.25, 0.70),
}
WINDOW        = 800.0
WINDOW_STEP   = 400.0
WINDOW_LIMITS = (0.25, 0.75)    # MFil.h, MFil.k
WINDOW_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def window_starts(low, high, size, step):
    starts = list(range(low, high - size + 1, step)) or [low]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def report_density(layout, top, die_box):
    dbu = layout.dbu
    size = int(round(WINDOW / dbu))
    step = int(round(WINDOW_STEP / dbu))
    starts_x = window_starts(die_box.left, die_box.right, size, step)
    starts_y = window_starts(die_box.bottom, die_box.top, size, step)

    # Tiles cut at every window edge, so that a window is a sum of tiles
    cuts_x = sorted({die_box.left, die_box.right} | set(starts_x) | {x + size for x in starts_x})
    cuts_y = sorted({die_box.bottom, die_box.top} | set(starts_y) | {y + size for y in starts_y})

    def indexes(layer, datatype):
        return [index for index in layout.layer_indexes()
                if (layout.get_info(index).layer, layout.get_info(index).datatype) == (layer, datatype)]

    def area(index_list, clip, minus=()):
        region = pya.Region()
        for index in index_list:
            region.insert(pya.RecursiveShapeIterator(layout, top, index, clip, False))
        if minus:
            cut = pya.Region()
            for index in minus:
                cut.insert(pya.RecursiveShapeIterator(layout, top, index, clip, False))
            region -= cut
        return (region & pya.Region(clip)).area()

    failures = []
    rows = []
    for name, (layer, low, high) in DENSITY_LIMITS.items():
        drawn = indexes(layer, 0) + (indexes(layer, 20) if layer == 1 else [])
        filler = indexes(layer, 22)
        slit = indexes(layer, 24)
        tiles = {}
        drawn_area = 0
        for left, right in zip(cuts_x, cuts_x[1:]):
            for bottom, top_edge in zip(cuts_y, cuts_y[1:]):
                clip = pya.Box(left, bottom, right, top_edge)
                tiles[(left, bottom)] = area(drawn + filler, clip, slit)
                drawn_area += area(drawn, clip, slit)
        total = sum(tiles.values()) / die_box.area()
        drawn_part = drawn_area / die_box.area()
        verdict = "ok" if low <= total <= high else "FAIL"
        if verdict != "ok":
            failures.append(name)

        worst = ""
        if name in WINDOW_LAYERS:
            windows = []
            for x in starts_x:
                for y in starts_y:
                    covered = sum(value for (left, bottom), value in tiles.items()
                                  if x <= left < x + size and y <= bottom < y + size)
                    windows.append((covered / (size * size), x * dbu, y * dbu))
            lowest, highest = min(windows), max(windows)
            below = sum(1 for ratio, _, _ in windows if ratio < WINDOW_LIMITS[0])
            above = sum(1 for ratio, _, _ in windows if ratio > WINDOW_LIMITS[1])
            if below or above:
                failures.append(f"{name} windows")
            worst = (f"{lowest[0]:6.1%} at ({lowest[1]:.0f}, {lowest[2]:.0f}), "
                     f"{highest[0]:6.1%} at ({highest[1]:.0f}, {highest[2]:.0f}); "
                     f"{below} below {WINDOW_LIMITS[0]:.0%}, {above} above {WINDOW_LIMITS[1]:.0%} "
                     f"of {len(windows)}")
        rows.append((name, drawn_part, total - drawn_part, total, f"{low:.0%}..{high:.0%} {verdict}", worst))

    print(f"{'layer':<10} {'drawn':>7} {'fill':>7} {'total':>7}  {'global limits':<15} 800 um windows: lowest, highest")
    for name, drawn_part, fill_part, total, limits, worst in rows:
        print(f"{name:<10} {drawn_part:7.1%} {fill_part:7.1%} {total:7.1%}  {limits:<15} {worst}")
    return failures


# Density of a finished GDS on its own:
# klayout -zz -r flow/fill.py -rd gds_file=GDS
if __name__ == "__main__" and "gds_file" in globals():
    import sys

    chip = pya.Layout()
    chip.read(gds_file)  # noqa: F821
    chip_top = chip.top_cell()
    print(f"density of {gds_file}, top cell {chip_top.name}")  # noqa: F821
    failed = report_density(chip, chip_top, chip_top.bbox())
    print(f"density: {'FAIL ' + ', '.join(failed) if failed else 'pass'}")
    sys.exit(1 if failed else 0)
