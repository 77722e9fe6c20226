# =============================================================================
# check_antenna_strict.py : antenna markers of the strict deck, by ratio
# =============================================================================
# Run with python3 scripts/check_antenna_strict.py REPORT.lyrdb LIMIT

import re
import sys
import xml.etree.ElementTree as tree

report_path, limit = sys.argv[1], float(sys.argv[2])

try:
    root = tree.parse(report_path).getroot()
except (OSError, tree.ParseError) as error:
    print(f"ANTENNA CHECK FAIL: cannot read {report_path}: {error}")
    sys.exit(1)

categories = {(category.findtext("name") or "").strip("'") for category in root.iter("category")}
if not any(name.startswith("Ant.b_") for name in categories):
    print(f"ANTENNA CHECK FAIL: no Ant.b categories in {report_path}, the deck did not finish")
    sys.exit(1)

# Each marker carries the net's cumulative ratios as properties; the one
# judged is the ratio that its category names (sum_m1_m3 for Metal3).
STEP_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}

# Markers by rule, and those over the limit
counts = {}
over = []
unread = 0
items = root.find("items")
for item in items.iter("item") if items is not None else []:
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    if not category.startswith("Ant.b_"):
        over.append((category, None, item))
        continue
    key = STEP_RATIO.get(category[len("Ant.b_"):])
    text = " ".join(value.text or "" for value in item.iter("value"))
    found = re.search(rf"\[#{key}\]\s*\w*:\s*(-?[0-9.eE+]+)", text) if key else None
    if found is None:
        unread += 1
        over.append((category, None, item))
        continue
    ratio = float(found.group(1))
    if ratio > limit:
        over.append((category, ratio, item))

# Report
print(f"{'rule':<20} {'markers':>8}")
for category in sorted(counts):
    print(f"{category:<20} {counts[category]:>8}")
print(f"markers: {sum(counts.values())}, over {limit:g}: {len(over)}, ratio unread: {unread}")

for category, ratio, item in over[:20]:
    place = next((value.text for value in item.iter("value") if (value.text or "").startswith("polygon")), "")
    shown = "unread" if ratio is None else f"{ratio:.1f}"
    print(f"  {category} ratio {shown}: {place}")

if over:
    print(f"ANTENNA CHECK FAIL: {len(over)} markers over {limit:g} or not judged")
    sys.exit(1)
print("ANTENNA CHECK PASS")
