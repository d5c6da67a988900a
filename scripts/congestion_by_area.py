# ============================================================================
# congestion_by_area.py
# Global-route overflow summed by floorplan area
# ============================================================================
import collections
import re
import sys

congestion_file, floorplan_report = sys.argv[1], sys.argv[2]

# SRAM footprints from the floorplan report, turned by 90 degrees
report = open(floorplan_report).read()
width, height = 416.54, 683.1
banks = [(name, float(x), float(y)) for name, x, y in
         re.findall(r"^(\w+)\s+\S+u_macro\s+([\d.]+)\s+([\d.]+)", report, re.M)]
columns = sorted({x for _, x, _ in banks})
rows = sorted({y for _, _, y in banks})
channel_low, channel_high = rows[0] + height, rows[1]


def area(x, y):
    for name, bank_x, bank_y in banks:
        if bank_x <= x <= bank_x + width and bank_y <= y <= bank_y + height:
            return "over SRAM"
    if channel_low < y < channel_high:
        return "central channel"
    if x < columns[0]:
        return "west strip"
    if x > columns[3] + width:
        return "east strip"
    if columns[0] + width < x < columns[1]:
        return "G1"
    if columns[2] + width < x < columns[3]:
        return "G3"
    return "margin"


pattern = re.compile(r"violation type: (\w+) congestion\s+srcs: (.*?)\n\s+comment: capacity:(\d+) "
                     r"usage:(\d+) overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
overflow = collections.Counter()
gcells = collections.Counter()
units = collections.Counter()
for direction, sources, capacity, usage, amount, x1, y1, x2, y2 in pattern.findall(open(congestion_file).read()):
    where = area((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
    overflow[where] += int(amount)
    gcells[where] += 1
    for source in sources.split():
        units[source.split(":", 1)[1].split("/")[0]] += 1

print(f"{'area':<18}{'gcells':>8}{'overflow':>10}")
for where, amount in overflow.most_common():
    print(f"{where:<18}{gcells[where]:>8}{amount:>10}")
print()
print("nets by unit in overflowing gcells")
for unit, count in units.most_common(12):
    print(f"  {unit:<40}{count:>8}")
