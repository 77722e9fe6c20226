# =============================================================================
# antenna_fault.py : one SRAM, bare or with a long input wire
# =============================================================================
# Run with python3 scripts/antenna_fault.py OUT.gds [wire]

import os
import sys

import pya

SRAM   = "RM_IHPSG13_1P_256x16_c2_bm_bist"
PIN    = (114.6, 0.0, 114.86, 0.26)   # A_ADDR[0] on Metal2, from the LEF
METAL2 = (10, 0)
LENGTH = 600.0

out_path = sys.argv[1]
with_wire = len(sys.argv) > 2 and sys.argv[2] == "wire"

layout = pya.Layout()
layout.dbu = 0.001
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds", f"{SRAM}.gds"))
sram = layout.cell(SRAM)
if sram is None:
    sys.exit(f"no cell {SRAM}")

top = layout.create_cell("antenna_fault")
top.insert(pya.CellInstArray(sram.cell_index(), pya.Trans()))

# Wire run straight down from the pin, with no diode on the net
if with_wire:
    left, bottom, right, top_edge = PIN
    wire = pya.DBox(left, bottom - LENGTH, right, top_edge)
    top.shapes(layout.layer(*METAL2)).insert(wire)
    print(f"wire on A_ADDR[0]: {wire.width() * wire.height():.1f} um2 of Metal2")

layout.write(out_path)
print(f"wrote {out_path}")
