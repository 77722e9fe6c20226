# =============================================================================
# gds.py : merged chip GDS with pads, seal ring and fill
# =============================================================================

import os
import re
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill  # noqa: E402

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
ref = os.path.join(kit, "libs.ref")
def_path = os.path.abspath(def_file)  # noqa: F821
gds_path = os.path.abspath(gds_file)  # noqa: F821
start = time.time()


def step(message):
    print(f"[gds {time.time() - start:6.1f} s] {message}", flush=True)


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed first and the status given as a number.
def fail(message):
    print(f"[gds] error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Masters and vias named in the DEF
# -----------------------------------------------------------------------------
with open(def_path) as stream:
    def_text = stream.read()

components = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", def_text, re.M | re.S).group(0)
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
srams = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))

lef_files = [
    f"{ref}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{ref}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{ref}/sg13g2_io/lef/sg13g2_io.lef",
] + [f"{ref}/sg13g2_sram/lef/{name}.lef" for name in srams]

gds_files = [
    f"{ref}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{ref}/sg13g2_io/gds/sg13g2_io.gds",
] + [f"{ref}/sg13g2_sram/gds/{name}.gds" for name in srams]

via_names = set()
for lef in lef_files:
    with open(lef) as stream:
        via_names.update(re.findall(r"^\s*VIA\s+(\S+)", stream.read(), re.M | re.I))
via_section = re.search(r"^VIAS\b.*?^END VIAS", def_text, re.M | re.S)
if via_section:
    via_names.update(re.findall(r"^\s*-\s+(\S+)", via_section.group(0), re.M))

# Every via name in the wiring counts once, or columns x rows when a DO
# clause follows it.
def_vias = 0
for section in re.findall(r"^(?:SPECIAL)?NETS\b.*?^END (?:SPECIAL)?NETS", def_text, re.M | re.S):
    tokens = section.split()
    for index, token in enumerate(tokens):
        if token in via_names:
            if index + 4 < len(tokens) and tokens[index + 1] == "DO" and tokens[index + 3] == "BY":
                def_vias += int(tokens[index + 2]) * int(tokens[index + 4])
            else:
                def_vias += 1
del def_text, components

# -----------------------------------------------------------------------------
# DEF with LEF views
# -----------------------------------------------------------------------------
# The LEF files are given with absolute paths and not searched beside the
# DEF, because a LEF the reader cannot find drops its vias with a warning only.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.via_cellname_prefix = "aytos_via_"
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)
top_name = "aytos"
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_path}")
step(f"read {def_path}: {len(masters)} masters, {len(srams)} SRAM types")

layout_vias = 0
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("aytos_via_"):
        layout_vias += instance.size()
print(f"vias: {def_vias} in the DEF, {layout_vias} in the layout")
if layout_vias != def_vias:
    fail("via count differs from the DEF")

# -----------------------------------------------------------------------------
# Kit GDS in place of the LEF views
# -----------------------------------------------------------------------------
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("aytos_via_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

chip = pya.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(top_name)
chip_top.copy_tree(top)
top = chip_top
layout = chip

empty = [name for name in masters if layout.cell(name) is None or layout.cell(name).is_empty()]
if empty:
    fail(f"cells without GDS: {' '.join(sorted(empty))}")
step(f"merged {len(gds_files)} kit GDS files")

die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                open(def_path).read(), re.M)
die_box = pya.Box(*[int(value) for value in die.groups()])

# -----------------------------------------------------------------------------
# Bond pads
# -----------------------------------------------------------------------------
# The kit's pad cells end at their outer edge with a 70 x 3 um pad pin on
# Metal3 to TopMetal2, 4 um short of the cell's IOVSS bus. A pad abutting
# the pin would leave 3 um of exit metal against Pad.fR's 7 um, so the 70 um
# square bond pad sits 7 um out, centred 42 um outside the cell edge, and a
# 70 x 7 um strip on each of the pin's layers joins it to the pin. The pad
# still keeps 26.6 um from the seal ring (Pad.dR 25).
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("kit PCell library SG13_dev not loaded (run with klayout -n sg13g2)")

bond_variant = layout.add_pcell_variant(library, library.layout().pcell_declaration("bondpad").id(),
                                        {"diameter": "70u", "shape": "square"})
bond_cell = layout.cell(layout.convert_cell_to_static(bond_variant))
bond_cell.name = "aytos_bondpad_70"
layout.delete_cell(bond_variant)

EXIT_LENGTH = 7000
bond_offset = pya.Vector(40000, -35000 - EXIT_LENGTH)
exit_box = pya.Box(5000, -EXIT_LENGTH, 75000, 0)
pad_layers = [(30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
exit_layers = []
for number, datatype in pad_layers:
    index = layout.find_layer(number, datatype)
    if index is None:
        index = layout.layer(number, datatype)
    exit_layers.append(index)
    drawn = [found for found in layout.layer_indexes()
             if (layout.get_info(found).layer, layout.get_info(found).datatype) == (number, datatype)]
    if all(bond_cell.bbox_per_layer(found).empty() for found in drawn):
        fail(f"bond pad has no shape on {number}/{datatype}")

pads = 0
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name.startswith("sg13g2_IOPad"):
        centre = instance.trans * (pya.Point() + bond_offset)
        top.insert(pya.CellInstArray(bond_cell.cell_index(), pya.Trans(centre - pya.Point())))
        for index in exit_layers:
            top.shapes(index).insert(exit_box.transformed(instance.trans))
        pads += 1
step(f"{pads} bond pads, each with {EXIT_LENGTH / 1000:.0f} um of exit metal on {len(exit_layers)} layers")

# -----------------------------------------------------------------------------
# Seal ring
# -----------------------------------------------------------------------------
# The kit's seal ring PCell spans its l parameter along x and w along y,
# and the script that wraps it passes the die width as w. The parameters are
# set here directly and the result must match the die box.
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
seal_variant = layout.add_pcell_variant(library, declaration.id(), {
    "l": f"{die_box.width() / 1000.0 - 2 * edge_box}u",
    "w": f"{die_box.height() / 1000.0 - 2 * edge_box}u"})
seal_cell = layout.cell(layout.convert_cell_to_static(seal_variant))
seal_cell.name = "aytos_sealring"
layout.delete_cell(seal_variant)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans(die_box.p1 - pya.Point())))
if seal_cell.bbox().moved(die_box.p1 - pya.Point()) != die_box:
    fail(f"seal ring {seal_cell.bbox()} does not match the die {die_box}")
step("seal ring")

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
fill.fill_chip(layout, top, die_box, step)

# -----------------------------------------------------------------------------
# Added shapes into the top cell
# -----------------------------------------------------------------------------
# Bond pads, the seal ring and fill are shapes of the design's top cell, so
# that the GDS holds no cell that the database does not place.
added = ("aytos_fill_", "aytos_sealring", "aytos_bondpad_")
added_cells = set()
for instance in list(top.each_inst()):
    name = layout.cell(instance.cell_index).name
    if name.startswith(added):
        added_cells.add(instance.cell_index)
        instance.flatten()
for index in added_cells:
    if layout.is_valid_cell_index(index):
        layout.delete_cell_rec(index)
left = [cell.name for cell in layout.each_cell() if cell.name.startswith(added)]
if left:
    fail(f"added cells left after flattening: {' '.join(left)}")
step(f"flattened {len(added_cells)} added cells into {top_name}")

# -----------------------------------------------------------------------------
# Kit cells unchanged
# -----------------------------------------------------------------------------
kit_layout = pya.Layout()
for path in gds_files:
    kit_layout.read(path)


# Layers are matched by number and datatype alone: the DEF reader names its
# layers, the kit's GDS does not.
def layer_indexes(source):
    indexes = {}
    for index in source.layer_indexes():
        info = source.get_info(index)
        indexes.setdefault((info.layer, info.datatype), []).append(index)
    return indexes


def cell_region(cell, indexes):
    region = pya.Region()
    for index in indexes:
        region.insert(cell.begin_shapes_rec(index))
    return region


ours_layers = layer_indexes(layout)
kit_layers = layer_indexes(kit_layout)
changed = []
compared = 0
for cell in layout.each_cell():
    original = kit_layout.cell(cell.name)
    if original is None:
        continue
    compared += 1
    for key in set(ours_layers) | set(kit_layers):
        ours = cell_region(cell, ours_layers.get(key, []))
        theirs = cell_region(original, kit_layers.get(key, []))
        if ours.count() != theirs.count() or ours.area() != theirs.area():
            changed.append(f"{cell.name}({key[0]}/{key[1]})")
            break
print(f"kit cells compared: {compared}")
if changed:
    fail(f"cells differ from the kit: {' '.join(changed)}")
step("kit cells checked")

# -----------------------------------------------------------------------------
# Density and output
# -----------------------------------------------------------------------------
fill.report_density(layout, top, die_box)

os.makedirs(os.path.dirname(gds_path), exist_ok=True)
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(gds_path, save)
step(f"wrote {gds_path}, {os.path.getsize(gds_path) / 1e6:.1f} MB")
