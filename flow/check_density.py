import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

log_path, report_path = sys.argv[1:3]
failures = []

# DENSITY TABLE
# The deck prints the table only when it has run to its end, so a missing table or end line fails the check.
try:
    with open(log_path, encoding="utf-8") as stream:
        log_text = stream.read()
except OSError as error:
    log_text = ""
    failures.append(f"log {error}")
densities = {}
pattern = r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[(?:Min = ([\d.]+)%)?,?\s*(?:Max = ([\d.]+)%)?\]"
for match in re.finditer(pattern, log_text):
    densities[match.group(1)] = match.groups()[1:]
if "density table completed" not in log_text:
    failures.append("deck did not finish")
print(f"{'layer':10s} {'density %':>9s} {'min %':>6s} {'max %':>6s}")
for layer in LAYERS:
    if layer not in densities:
        failures.append(f"no density for {layer}")
        continue
    value, low, high = densities[layer]
    print(f"{layer:10s} {value:>9s} {low or '-':>6s} {high or '-':>6s}")

# MARKERS
# Every category in the report with an item is a broken rule, the windowed rules and the slit rule included.
markers = Counter()
try:
    root = ElementTree.parse(report_path).getroot()
    for item in root.iter("item"):
        markers[item.findtext("category", "").strip("'")] += 1
except (OSError, ElementTree.ParseError) as error:
    failures.append(f"report {error}")
for rule, count in sorted(markers.items()):
    print(f"FAIL {rule} {count} markers")

broken = len(markers) + len(failures)
for failure in failures:
    print(f"FAIL {failure}")
if broken:
    print(f"density check: {broken} failures")
    sys.exit(1)
print("density check: all passed")
