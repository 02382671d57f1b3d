# Density table from the kit's density deck, failing on any marker
#
# python3 flow/gds_density.py LOG LYRDB
import re
import sys
import xml.etree.ElementTree as tree

log_path, report_path = sys.argv[1:3]
log = open(log_path, encoding="utf-8", errors="replace").read()
if "completed in" not in log:
    sys.exit(f"ERROR the density deck did not finish ({log_path})")

# per layer
rows = re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[([^\]]*)\]", log)
if len(rows) < 9:
    sys.exit(f"ERROR {len(rows)} layers in the density table, 9 or more expected")
print(f"{'layer':<10} {'density':>8}  limits")
for layer, density, limits in rows:
    print(f"{layer:<10} {density:>7}%  {limits.strip()}")

# markers
root = tree.parse(report_path).getroot()
categories = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    categories[category] = categories.get(category, 0) + 1
for category, count in sorted(categories.items()):
    print(f"FAIL {category}: {count} markers")
if categories:
    sys.exit(1)
print("density: no markers")
