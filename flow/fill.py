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

# Metal squares (side, pitch), largest first. Metal1 keeps the rule spacing
# to reach its density between the cell rails, the routing layers keep 1 um.
METAL_SQUARES = [(3.5, 5.0), (1.5, 2.2), (1.0, 1.6)]
METAL_SPACE   = {"Metal1": 0.42, "Metal2": 1.0, "Metal3": 1.0, "Metal4": 1.0, "Metal5": 1.0}
METAL_TRANS   = 1.0    # MFil.d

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

    def shapes(name, near=None, depth=0):
        info = LAYERS.get(name, (METALS.get(name), 0))
        index = layout.find_layer(*info)
        if index is None:
            return pya.Region()
        if near is None:
            iterator = top.begin_shapes_rec(index)
        else:
            iterator = pya.RecursiveShapeIterator(layout, top, index, near, False)
        iterator.min_depth = depth
        return copied(iterator)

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
    # The SRAM macros own their Metal1 to Metal4, which are left unfilled.
    for name, space in METAL_SPACE.items():
        layer = METALS[name]
        allowed = inside - pads.sized(units(3.0))
        if name != "Metal5":
            allowed -= srams.sized(units(space + GUARD))
        near = allowed.sized(units(2.0))
        blocked = [shapes(name, near), shapes("NoMetFiller", near),
                   shapes("TRANS", near).sized(units(METAL_TRANS - space))]
        for datatype in (23, 24):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                blocked.append(copied(top.begin_shapes_rec(index)))

        container = layout.create_cell(f"aytos_fill_{name.lower()}")
        top.insert(pya.CellInstArray(container.cell_index(), pya.Trans()))
        placed = pya.Region()
        placed.merged_semantics = False
        for side, pitch in METAL_SQUARES:
            fill_box = box((0, 0, side, side))
            probe = fill_box.enlarged(units(space + GUARD), units(space + GUARD))
            # Squares of the earlier passes are kept at the fill spacing.
            earlier = placed.sized(units(pitch - side - space - GUARD))
            earlier.merged_semantics = False
            found = positions(allowed, probe, pitch, pitch, blocked + [earlier])
            # Probes overlap at this pitch: sized one by one, never merged
            found.merged_semantics = False
            placed += found.sized(-units(space + GUARD))
        container.shapes(layout.layer(layer, 22)).insert(placed)
        step(f"{name} fill, {placed.count()} squares")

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
# Global density
# -----------------------------------------------------------------------------
# The kit's density deck measures drawn plus filler, less slits, over the
# die. Its 800 um window rules are left to the deck.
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


def report_density(layout, top, die_box):
    store = pya.DeepShapeStore()
    failures = []
    print(f"{'layer':<10} {'drawn':>7} {'fill':>7} {'total':>7}  limits")
    for name, (layer, low, high) in DENSITY_LIMITS.items():
        drawn = pya.Region()
        for datatype in ((0, 20) if layer == 1 else (0,)):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                drawn += pya.Region(top.begin_shapes_rec(index), store)
        slit = layout.find_layer(layer, 24)
        if slit is not None:
            drawn -= pya.Region(top.begin_shapes_rec(slit), store)
        filler = pya.Region()
        index = layout.find_layer(layer, 22)
        if index is not None:
            filler = pya.Region(top.begin_shapes_rec(index))
            filler.merged_semantics = False
        drawn_part = drawn.area() / die_box.area()
        fill_part = filler.area() / die_box.area()
        total = drawn_part + fill_part
        verdict = "ok" if low <= total <= high else "FAIL"
        if verdict != "ok":
            failures.append(name)
        print(f"{name:<10} {drawn_part:7.1%} {fill_part:7.1%} {total:7.1%}  {low:.0%}..{high:.0%} {verdict}")
    return failures
