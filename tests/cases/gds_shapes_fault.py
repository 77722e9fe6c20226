# =============================================================================
# gds_shapes_fault.py : scripts/gds_shapes_compare.py on small planted layouts
# =============================================================================
# Usage: python3 tests/cases/gds_shapes_fault.py WORK_DIR
#
# Layouts of a top cell with a Metal1 box and a placed pad cell that draws
# its pin rectangle on Metal5 and TopMetal2 (67/0, 134/0), and a port pin
# over it in the top cell, drawn, as pin and with its label: the base with
# the port pin on TopMetal2 (134/0, 134/2, 134/25), the change with all three
# moved unchanged to Metal5 (67/0, 67/2, 67/25). Three faulty changes: the
# label on Metal5 names another port; the Metal1 box moved by 1 nm; the
# port's drawn Metal5 box lies 1 um off the pad's, which changes the mask.
# The comparison must pass the change and fail each faulty one.

import os
import subprocess
import sys

import klayout.db as db

work = sys.argv[1]
os.makedirs(work, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "gds_shapes_compare.py")


PIN = db.Box(1186000, 2463000, 1256000, 2466000)


def layout(path, pin_layer, label, metal1_x, drawn_shift=0):
    chip = db.Layout()
    top = chip.create_cell("aytos")
    pad = chip.create_cell("pad")
    for number in (67, 134):
        pad.shapes(chip.layer(number, 0)).insert(PIN)
    top.insert(db.CellInstArray(pad.cell_index(), db.Trans()))
    top.shapes(chip.layer(8, 0)).insert(db.Box(metal1_x, 0, metal1_x + 100, 100))
    top.shapes(chip.layer(pin_layer, 0)).insert(PIN.moved(drawn_shift, 0))
    top.shapes(chip.layer(pin_layer, 2)).insert(PIN)
    top.shapes(chip.layer(pin_layer, 25)).insert(db.Text(label, db.Trans(db.Vector(1221000, 2464500))))
    chip.write(path)


base, change, wrong_label, moved_metal1, off_pad = (
    os.path.join(work, name) for name in ("base.gds", "change.gds", "wrong_label.gds", "moved_metal1.gds",
                                          "off_pad.gds"))
layout(base, 134, "core_clk", 0)
layout(change, 67, "core_clk", 0)
layout(wrong_label, 67, "core_rst_n", 0)
layout(moved_metal1, 67, "core_clk", 1)
layout(off_pad, 67, "core_clk", 0, drawn_shift=1000)

arguments = ["--allow", "134/2", "134/25", "67/2", "67/25", "--moved", "134/2:67/2", "134/25:67/25",
             "--same-merged", "134/0", "67/0"]


def compare(second):
    result = subprocess.run([sys.executable, script, base, second] + arguments, capture_output=True, text=True)
    print(f"--- {os.path.basename(second)}: exit {result.returncode}\n{result.stdout}")
    return result


passed = compare(change).returncode == 0
faults = {wrong_label: "not the same shapes", moved_metal1: "8/0: 1 shapes only in the second (NOT ALLOWED)",
          off_pad: "MERGED 67/0: the drawing changed"}
caught = 0
for path, expected in faults.items():
    result = compare(path)
    good = result.returncode != 0 and expected in result.stdout
    caught += good
    print(f"{os.path.basename(path)}: {'caught' if good else 'NOT CAUGHT'}")
print(f"moved pin passed: {passed}; faulty changes caught: {caught} of {len(faults)}")
sys.exit(0 if passed and caught == len(faults) else 1)
