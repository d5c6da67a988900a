#!/usr/bin/env python3
# ============================================================================
# sram_abstract.py
# Rebuilds the SRAM abstract's met3 and met4 obstructions along its edges
# from the macro's own layout
# ============================================================================
#
# The kit's LEF obstructs met3 and met4 from 0.62 um inside every edge, with
# notches of 0.6 um on each side of the met4 pins. The layout holds no met3
# within 1.36 um of the pin edge and no met4 there but the pins' own lines.
# With the macro turned by 90 degrees the strip outside the obstruction runs
# in met4's preferred direction, and the router lays met4 in it 0.17 um from
# an obstruction that stands for no metal (runs/routing_margin.rst, section
# "Markers at the SRAMs' pin edges").
#
# Within BAND um of each edge, met3 and met4 are obstructed exactly where
# the layout has metal that is not a pin shape of the LEF; further in, the
# kit's obstructions stand as they are. met1, met2 and the cut layers are
# left as the kit draws them.
#
#   sram_abstract.py build LEF_IN GDS LEF_OUT [BAND]
#       writes LEF_OUT, then checks it as below
#   sram_abstract.py check LEF GDS
#       fails unless every shape of the layout on met1 to met4 lies inside
#       the LEF's obstructions or pins of that layer, i.e. the abstract still
#       covers all of the macro's metal
#   sram_abstract.py spoil LEF_IN LEF_OUT
#       drops the first rebuilt obstruction at an edge, for the check's
#       failing case
# ============================================================================

import re
import sys

import klayout.db as db

# Drawing and pin purposes of the kit's GDS layers
GDS_LAYERS = {
    "met1": [(68, 20), (68, 16)],
    "met2": [(69, 20), (69, 16)],
    "met3": [(70, 20), (70, 16)],
    "met4": [(71, 20), (71, 16)],
}
REBUILT = ("met3", "met4")
DBU = 0.001
MARK = "# edge band rebuilt from the layout"


def fail(message):
    print(f"sram_abstract: FAIL: {message}")
    sys.exit(1)


def parse_lef(text):
    """Returns the macro's name, size, pin shapes and obstruction shapes by
    layer, with the line range of the OBS section."""
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        fail("no MACRO or SIZE line in the LEF")
    lines = text.split("\n")
    pins = {}
    obs = {}
    obs_range = None
    section = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
            obs_start = number
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            obs_range = (obs_start, number)
            section = None
        elif words[0] == "END" and section == "pin" and len(words) == 2 \
                and not words[1].startswith("PORT"):
            section = None
        elif words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif words[0] == "RECT" and section in ("pin", "obs"):
            if len(words) < 5:
                fail(f"unparsed RECT line {number + 1}: {line.strip()}")
            box = db.DBox(*[float(w) for w in words[1:5]])
            target = pins if section == "pin" else obs
            target.setdefault(layer, []).append(box)
        elif section in ("pin", "obs") and words[0] in ("POLYGON", "PATH"):
            fail(f"unhandled {words[0]} on line {number + 1}")
    if obs_range is None:
        fail("no OBS section in the LEF")
    width, height = float(size.group(1)), float(size.group(2))
    return macro.group(1), width, height, pins, obs, lines, obs_range


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(DBU))
    return region.merged()


def layout_metal(gds, cell_name):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"no cell {cell_name} in {gds}")
    if abs(layout.dbu - DBU) > 1e-9:
        fail(f"unexpected database unit {layout.dbu}")
    metal = {}
    for name, pairs in GDS_LAYERS.items():
        region = db.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(cell.begin_shapes_rec(index))
        metal[name] = region.merged()
        if metal[name].is_empty():
            fail(f"no {name} shapes read from {gds}")
    return metal


def rectangles(region):
    """Manhattan region as rectangles, in um."""
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if db.Polygon(box) != piece:
                fail(f"non-rectangular piece {piece}")
            boxes.append(box.to_dtype(DBU))
    return boxes


def check(lef_path, gds):
    name, width, height, pins, obs, _, _ = parse_lef(open(lef_path).read())
    metal = layout_metal(gds, name)
    worst = 0
    for layer, real in metal.items():
        covered = region_of(obs.get(layer, []) + pins.get(layer, []))
        outside = real - covered
        area = outside.area() * DBU * DBU
        print(f"sram_abstract: {layer}: {outside.count()} layout shapes outside "
              f"the obstructions and pins ({area:.4f} um2)")
        if not outside.is_empty():
            first = outside.bbox().to_dtype(DBU)
            print(f"sram_abstract:   e.g. within {first}")
            worst += 1
    if worst:
        fail(f"{worst} layers have layout metal that the abstract leaves open")
    print(f"sram_abstract: PASS: {lef_path} covers every met1 to met4 shape of {name}")


def build(lef_in, gds, lef_out, band):
    text = open(lef_in).read()
    name, width, height, pins, obs, lines, (start, end) = parse_lef(text)
    metal = layout_metal(gds, name)
    inner = db.DBox(band, band, width - band, height - band).to_itype(DBU)
    outline = db.DBox(0, 0, width, height).to_itype(DBU)
    edge = db.Region(outline) - db.Region(inner)
    new_obs = {}
    for layer, boxes in obs.items():
        if layer not in REBUILT:
            new_obs[layer] = list(boxes)
            continue
        kept = region_of(boxes) - edge
        own = (metal[layer] & edge) - region_of(pins.get(layer, []))
        before = (region_of(boxes) & edge).area() * DBU * DBU
        after = own.area() * DBU * DBU
        print(f"sram_abstract: {layer}: edge band obstructed {before:.1f} um2 "
              f"in the kit's LEF, {after:.1f} um2 of layout metal")
        new_obs[layer] = rectangles(kept) + [MARK] + rectangles(own)
    out = ["   OBS"]
    for layer, boxes in new_obs.items():
        out.append(f"      LAYER {layer} ;")
        for box in boxes:
            if isinstance(box, str):
                out.append(f"      {MARK}")
                continue
            out.append(f"         RECT  {box.left:.3f} {box.bottom:.3f} "
                       f"{box.right:.3f} {box.top:.3f} ;")
    out.append("   END")
    header = [f"# Generated by scripts/sram_abstract.py from the kit's LEF and GDS; "
              f"met3 and met4 obstructions within {band} um of the edges follow the layout"]
    result = header + lines[:start] + out + lines[end + 1:]
    open(lef_out, "w").write("\n".join(result))
    check(lef_out, gds)


def spoil(lef_in, lef_out):
    lines = open(lef_in).read().split("\n")
    for number, line in enumerate(lines):
        if line.strip() == MARK:
            for following in range(number + 1, len(lines)):
                if lines[following].strip().startswith("RECT"):
                    print(f"sram_abstract: spoiled: dropped {lines[following].strip()}")
                    del lines[following]
                    open(lef_out, "w").write("\n".join(lines))
                    return
    fail("no rebuilt obstruction to drop")


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "build":
        build(sys.argv[2], sys.argv[3], sys.argv[4],
              float(sys.argv[5]) if len(sys.argv) > 5 else 2.0)
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "spoil":
        spoil(sys.argv[2], sys.argv[3])
    else:
        print(__doc__ if __doc__ else "usage: see the header")
        sys.exit(2)
