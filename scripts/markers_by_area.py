# ============================================================================
# markers_by_area.py
# Detailed-route violation markers counted by floorplan area
# ============================================================================
# Usage: markers_by_area.py ROUTE_DRC_REPORT FLOORPLAN_REPORT
#
# The areas are those of the floorplan: the strips, G1 and G3, the central
# channel's ends, middle and crossings, the SRAMs, and two mouths, the first
# 60 um of each strip beside a channel end, within 40 um of the channel's
# height. A report that holds no marker, or a marker line that does not
# parse, stops the script with an error.
import collections
import re
import sys

drc_file, floorplan_report = sys.argv[1], sys.argv[2]

# SRAM footprints from the floorplan report, turned by 90 degrees
report = open(floorplan_report).read()
width, height = 416.54, 683.1
banks = [(name, float(x), float(y)) for name, x, y in
         re.findall(r"^(\w+)\s+\S+u_macro\s+([\d.]+)\s+([\d.]+)", report, re.M)]
if len(banks) != 8:
    sys.exit(f"expected eight SRAMs in {floorplan_report}, found {len(banks)}")
columns = sorted({x for _, x, _ in banks})
rows = sorted({y for _, _, y in banks})
channel_low, channel_high = rows[0] + height, rows[1]
mouth_depth, mouth_reach = 60.0, 40.0


def area(x, y):
    for name, bank_x, bank_y in banks:
        if bank_x <= x <= bank_x + width and bank_y <= y <= bank_y + height:
            return "over SRAM"
    in_band = channel_low < y < channel_high
    near_band = channel_low - mouth_reach < y < channel_high + mouth_reach
    if x < columns[0]:
        return "west mouth" if near_band and x > columns[0] - mouth_depth else "west strip"
    if x > columns[3] + width:
        return "east mouth" if near_band and x < columns[3] + width + mouth_depth else "east strip"
    if in_band:
        if x < columns[0] + width:
            return "channel west end"
        if x < columns[1]:
            return "G1 crossing"
        if x < columns[2] + width:
            return "channel middle"
        if x < columns[3]:
            return "G3 crossing"
        return "channel east end"
    if columns[0] + width < x < columns[1]:
        return "G1"
    if columns[2] + width < x < columns[3]:
        return "G3"
    return "margin"


text = open(drc_file).read()
entries = re.split(r"^violation type: ", text, flags=re.M)[1:]
if not entries:
    sys.exit(f"no markers in {drc_file}")
pattern = re.compile(r"(.*?)\n.*?bbox = \(([\d.-]+), ([\d.-]+)\) - \(([\d.-]+), ([\d.-]+)\) on Layer (\S+)", re.S)
by_area = collections.Counter()
by_type = collections.Counter()
for entry in entries:
    match = pattern.match(entry)
    if not match:
        sys.exit(f"unparsed marker in {drc_file}: {entry[:120]!r}")
    kind, x1, y1, x2, y2, layer = match.groups()
    by_area[area((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)] += 1
    by_type[f"{kind.strip()} on {layer}"] += 1

print(f"{'area':<20}{'markers':>9}")
for where, count in by_area.most_common():
    print(f"{where:<20}{count:>9}")
print(f"{'total':<20}{sum(by_area.values()):>9}")
print()
for kind, count in by_type.most_common(8):
    print(f"  {kind:<36}{count:>8}")
