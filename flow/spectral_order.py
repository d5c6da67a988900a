# ============================================================================
# spectral_order.py
# Linear order of a unit's cells by the Fiedler vector
# ============================================================================
import sys

import numpy

source, target = sys.argv[1], sys.argv[2]

# Cell count and coordinates, then one net a line as cell indices
with open(source) as lines:
    count = int(next(lines))
    coordinate = numpy.array([float(next(lines)) for _ in range(count)])
    nets = [[int(field) for field in line.split()] for line in lines]

# Clique model, each net weighted 1 / (pins - 1)
laplacian = numpy.zeros((count, count))
for members in nets:
    members = sorted(set(members))
    if len(members) < 2:
        continue
    weight = 1.0 / (len(members) - 1)
    for first in members:
        for second in members:
            if first != second:
                laplacian[first, second] -= weight
                laplacian[first, first] += weight

# Largest connected component
component = numpy.full(count, -1)
adjacency = [[] for _ in range(count)]
for members in nets:
    for cell in members:
        adjacency[cell].extend(members)
label = 0
for start in range(count):
    if component[start] >= 0:
        continue
    stack = [start]
    component[start] = label
    while stack:
        cell = stack.pop()
        for other in adjacency[cell]:
            if component[other] < 0:
                component[other] = label
                stack.append(other)
    label += 1
largest = numpy.bincount(component).argmax()
main = numpy.flatnonzero(component == largest)

# Fiedler vector of the main component, turned to follow the coordinates
values = numpy.linalg.eigh(laplacian[numpy.ix_(main, main)])[1][:, 1]
if numpy.corrcoef(values, coordinate[main])[0, 1] < 0:
    values = -values

# Every cell gets a rank fraction. Cells outside the main component take the
# fraction that their coordinate has among the main component's coordinates.
fraction = numpy.empty(count)
fraction[main[numpy.argsort(values)]] = (numpy.arange(len(main)) + 0.5) / len(main)
ordered = numpy.sort(coordinate[main])
for cell in numpy.flatnonzero(component != largest):
    fraction[cell] = numpy.searchsorted(ordered, coordinate[cell]) / len(main)

with open(target, "w") as output:
    output.write("\n".join(f"{value:.6f}" for value in fraction) + "\n")
