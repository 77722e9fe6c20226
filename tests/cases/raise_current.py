#!/usr/bin/env python3
# =============================================================================
# raise_current.py : current files with one segment at 1 A
# =============================================================================

# Copies every current file of a run and sets the busiest wire segment of the
# first one to 1 A, above the DC limit of any supply wire on the chip.

import csv
import glob
import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
files = sorted(glob.glob(os.path.join(source, "*.current.csv")))
if not files:
    sys.exit(f"no current files in {source}")
os.makedirs(target, exist_ok=True)
for path in glob.glob(os.path.join(target, "*.current.csv")):
    os.remove(path)
for path in files[1:]:
    shutil.copy(path, target)

with open(files[0], newline="") as table:
    rows = list(csv.reader(table))
wires = [index for index in range(1, len(rows)) if rows[index][0] == rows[index][3]]
if not wires:
    sys.exit(f"no wire segments in {files[0]}")
busiest = max(wires, key=lambda index: abs(float(rows[index][6])))
print(f"{os.path.basename(files[0])} line {busiest + 1}: {rows[busiest][6]} A raised to 1 A on {rows[busiest][0]}")
rows[busiest][6] = "1.000e+00"
with open(os.path.join(target, os.path.basename(files[0])), "w", newline="") as table:
    csv.writer(table, lineterminator="\n").writerows(rows)
