#!/usr/bin/env python3
# =============================================================================
# record_check.py : the run record holds each recorded run's own figures
# =============================================================================
# make signoff runs its two recorded sign-off runs side by side, and each
# renews its own rows of runs/signoff.csv. This reads the file once both have
# ended and fails unless every report's configuration has rows, and every
# row of it equals that report's figure (as %g, the file's format).
#
#   record_check.py runs/signoff.csv build/signoff/aytos/report.json ...

import csv
import json
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: record_check.py CSV REPORT.json...", file=sys.stderr)
        return 2
    with open(sys.argv[1], newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ["name", "figure", "value"]:
        print(f"RECORD CHECK FAIL: {sys.argv[1]} has no name,figure,value header")
        return 1
    misses = []
    for path in sys.argv[2:]:
        with open(path) as stream:
            report = json.load(stream)
        name = report["name"]
        figures = report["figures"]
        own = [row for row in rows[1:] if row[0] == name]
        if not own:
            misses.append(f"{name}: no rows")
        for _, figure, value in own:
            if figure not in figures:
                misses.append(f"{name}: {figure} is not a figure of {path}")
            elif f"{figures[figure]:g}" != value:
                misses.append(f"{name}: {figure} is {value} in the record and {figures[figure]:g} in {path}")
        print(f"{name}: {len(own)} rows against {path}")
    for miss in misses:
        print(f"MISS {miss}")
    print("RECORD CHECK " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
