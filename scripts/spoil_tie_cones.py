#!/usr/bin/env python3
# ============================================================================
# spoil_tie_cones.py
# Writes a copy of a synthesized netlist with one gate held by a tie
# ============================================================================
#
# In the first module of the netlist that holds a nand2, a new conb_1 tie
# cell's LO output replaces the A input of the first nand2, so that gate's
# output is held at 1 and check_tie_cones.py must fail on the copy.
#
# Usage: spoil_tie_cones.py NETLIST_IN NETLIST_OUT

import re
import sys


def main():
    netlist_in, netlist_out = sys.argv[1:3]
    text = open(netlist_in).read()
    gate = re.search(r"^\s*sky130_fd_sc_hd__nand2_\d+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not gate:
        sys.exit(f"spoil_tie_cones: no nand2 in {netlist_in}")
    start = text.rfind("\nmodule ", 0, gate.start())
    end = text.index("\nendmodule", gate.end())
    module = text[start:].split()[1]
    pins, count = re.subn(r"\.A\([^()]*\)", ".A(spoil_tie_lo)", gate.group(2), count=1)
    if count != 1:
        sys.exit(f"spoil_tie_cones: nand2 {gate.group(1)} has no A connection")
    spoiled = (text[:gate.start(2)] + pins + text[gate.end(2):end]
               + "\n  wire spoil_tie_lo;\n"
               + "  sky130_fd_sc_hd__conb_1 spoil_tie (.HI(), .LO(spoil_tie_lo));"
               + text[end:])
    open(netlist_out, "w").write(spoiled)
    print(f"spoil_tie_cones: {module} {gate.group(1)}.A tied low in {netlist_out}")


if __name__ == "__main__":
    main()
