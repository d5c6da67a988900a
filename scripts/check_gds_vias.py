# ============================================================================
# check_gds_vias.py
# Signal vias of the DEF present in the GDS
# ============================================================================

# Run as: klayout -zz -r scripts/check_gds_vias.py -rd def_file=X.def -rd gds_file=X.gds
# KLayout drops a LEF via whose LEF it cannot find with a warning only, so
# every via that the routed nets use must come out as a cell with cut shapes.

import re
import sys

import pya

CUT_LAYERS = {(67, 44), (68, 44), (69, 44), (70, 44), (71, 44)}

# ----------------------------------------------------------------------------
# Vias used by the routed nets
# ----------------------------------------------------------------------------

with open(def_file) as stream:  # noqa: F821 - set by klayout -rd
    text = stream.read()

nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if nets is None:
    print("FAIL no NETS section in " + def_file)  # noqa: F821
    sys.exit(1)

# A via in a route is the single name between a point and the next keyword
used = {}
for name in re.findall(r"\)\s+(\w+)(?=\s*(?:\n|\+|;|NEW|\())", nets.group(1)):
    if name not in ("NEW", "RECT", "VIRTUAL", "MASK"):
        used[name] = used.get(name, 0) + 1

if not used:
    print("FAIL the routed nets use no vias, so there is nothing to check")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Via cells in the stream
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds_file)  # noqa: F821 - set by klayout -rd
cut_indices = [
    index for index in layout.layer_indexes()
    if (layout.get_info(index).layer, layout.get_info(index).datatype) in CUT_LAYERS
]

failures = 0
for name, count in sorted(used.items()):
    cell = layout.cell("VIA_" + name)
    cuts = 0
    if cell is not None:
        cuts = sum(cell.shapes(index).size() for index in cut_indices)
    status = "PASS" if cuts > 0 else "FAIL"
    if cuts == 0:
        failures += 1
    print(f"{status} {name:24s} {count:10d} uses {cuts:4d} cut shapes")

if failures:
    print(f"FAIL {failures} of {len(used)} signal vias missing from {gds_file}")  # noqa: F821
    sys.exit(1)
print(f"PASS {len(used)} signal vias present in {gds_file}")  # noqa: F821
