#!/usr/bin/env python3
# ============================================================================
# tie_buffers.py
# Buffers of constants become tie cells
# ============================================================================
#
# Synthesis keeps each unit as a module of its own and moves the constants
# and unread signals between them into the units (opt_hier), but it then
# drives every output port that a tie drives through a buffer of its own
# (one net may not drive several ports). Such a buffer is held constant by
# its tie; where nothing reads the port, it drives nothing in the flat
# layout. The top's scan_out bits, which the RTL ties low until the scan
# stage connects them, are such ports too.
#
# On the netlist in Yosys's JSON form, with each unit instantiated once by
# the top, a buffer whose input a tie cell drives (across a unit's boundary
# too) becomes a tie cell of its own on the buffer's output, named after the
# buffer with "_tie" added. A tie whose output nothing reads in the flat
# layout, as on a unit's unread output, is removed by the scan stage of
# global placement (flow/scan.tcl), which removes every tie cell that
# drives nothing. A gate other than a buffer that a tie holds constant is
# left in place, for scripts/check_tie_cones.py to report.
#
# Usage: tie_buffers.py TOP IN.json OUT.json LIB...

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_tie_cones import read_liberty  # noqa: E402

TIE_CELL = "sky130_fd_sc_hd__conb_1"
BUFFER_RE = re.compile(r"^sky130_fd_sc_hd__buf_\d+$")


def main():
    top, path_in, path_out = sys.argv[1:4]
    library = {}
    for lib in sys.argv[4:]:
        read_liberty(lib, library)
    design = json.load(open(path_in))
    modules = design["modules"]
    if top not in modules:
        sys.exit(f"tie_buffers: no module {top}")

    def directions(kind):
        pins = library[kind]["pins"]
        return {pin: d for pin, (d, _) in pins.items()}

    # Units: modules below the top, each instantiated once by the top
    units = {}
    for name, cell in modules[top]["cells"].items():
        if cell["type"] in modules and "blackbox" not in modules[cell["type"]].get("attributes", {}):
            if cell["type"] in units:
                sys.exit(f"tie_buffers: module {cell['type']} is instantiated twice")
            units[cell["type"]] = name
    for unit in units:
        for cell in modules[unit]["cells"].values():
            if cell["type"] not in library:
                sys.exit(f"tie_buffers: unit {unit} holds {cell['type']}, which is not a library cell")

    # Flat nets: (module, bit), joined across each unit's ports
    parent = {}

    def find(key):
        while parent.get(key, key) != key:
            parent[key] = parent.get(parent[key], parent[key])
            key = parent[key]
        return key

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[a] = b

    for unit, inst in units.items():
        connections = modules[top]["cells"][inst]["connections"]
        for port, info in modules[unit]["ports"].items():
            outer = connections.get(port, [])
            for inner_bit, outer_bit in zip(info["bits"], outer):
                if isinstance(inner_bit, int) and isinstance(outer_bit, int):
                    union((unit, inner_bit), (top, outer_bit))

    # Leaf cells with their flat input and output nets
    leaves = {}
    for module in [top] + list(units):
        for name, cell in modules[module]["cells"].items():
            if cell["type"] in units:
                continue
            if cell["type"] not in library:
                sys.exit(f"tie_buffers: {module}/{name} is a {cell['type']}, which no Liberty file defines")
            pins = cell.get("port_directions") or directions(cell["type"])
            ins, outs = [], []
            for pin, bits in cell["connections"].items():
                nets = [find((module, b)) for b in bits if isinstance(b, int)]
                if pins.get(pin) == "input":
                    ins.extend(nets)
                elif pins.get(pin) in ("output", "inout"):
                    outs.extend(nets)
                else:
                    sys.exit(f"tie_buffers: {cell['type']} has no pin {pin}")
            leaves[(module, name)] = (ins, outs, cell)

    driver = {}
    for key, (ins, outs, cell) in leaves.items():
        for net in outs:
            driver[net] = key

    # Buffers of a tie become ties
    replaced = 0
    for key, (ins, outs, cell) in list(leaves.items()):
        if not BUFFER_RE.match(cell["type"]) or len(ins) != 1 or len(outs) != 1:
            continue
        source = driver.get(ins[0])
        if source is None or leaves[source][2]["type"] != TIE_CELL:
            continue
        tie_pin = next(pin for pin, bits in leaves[source][2]["connections"].items()
                       if bits and isinstance(bits[0], int) and find((source[0], bits[0])) == ins[0])
        module, name = key
        new = {"hide_name": 0, "type": TIE_CELL, "parameters": {}, "attributes": {},
               "port_directions": {tie_pin: "output"},
               "connections": {tie_pin: cell["connections"]["X"]}}
        del modules[module]["cells"][name]
        modules[module]["cells"][name + "_tie"] = new
        del leaves[key]
        leaves[(module, name + "_tie")] = ([], outs, new)
        driver[outs[0]] = (module, name + "_tie")
        replaced += 1

    # Library cells come back from read_liberty, not from this file
    design["modules"] = {name: module for name, module in modules.items()
                         if "blackbox" not in module.get("attributes", {})}
    json.dump(design, open(path_out, "w"))
    print(f"tie_buffers: {replaced} buffers of a tie made tie cells")


if __name__ == "__main__":
    main()
