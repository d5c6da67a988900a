# ============================================================================
# fold_gate_enables.py
# Enable flops behind RTL clock gates moved onto the free clock
# ============================================================================
import collections
import json
import sys

source, target, minimum = sys.argv[1], sys.argv[2], int(sys.argv[3])

GATE_PREFIX = "sky130_fd_sc_hd__sdlclkp_"
ENABLE_FLOP = "sky130_fd_sc_hd__edfxtp_1"
AND_CELL = "sky130_fd_sc_hd__and2_1"

with open(source) as stream:
    design = json.load(stream)

# Library cells come back from read_liberty, not from this file
design["modules"] = {
    name: module for name, module in design["modules"].items()
    if "blackbox" not in module.get("attributes", {})
}

folded_flops = 0
folded_groups = 0
for module in design["modules"].values():
    cells = module.get("cells", {})
    gates = {}
    for name, cell in cells.items():
        if cell["type"].startswith(GATE_PREFIX):
            gates[cell["connections"]["GCLK"][0]] = name

    groups = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == ENABLE_FLOP and cell["connections"]["CLK"][0] in gates:
            connections = cell["connections"]
            groups[(connections["CLK"][0], connections["DE"][0])].append(name)

    # Groups that the clock gating below will take, in a fixed order
    taken = sorted((key for key in groups if len(groups[key]) >= minimum),
                   key=lambda key: groups[key][0])
    if not taken:
        continue

    bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    for cell in cells.values():
        bits += [bit for pins in cell["connections"].values() for bit in pins if isinstance(bit, int)]
    next_bit = max(bits) + 1

    for index, (clock, enable) in enumerate(taken):
        gate = cells[gates[clock]]
        free_clock = gate["connections"]["CLK"][0]
        if free_clock in gates:
            sys.exit(f"clock gate {gates[clock]} sits behind another gate")
        prefix = gates[clock].rsplit("/", 1)[0]
        output = next_bit
        next_bit += 1
        cells[f"{prefix}/folded_enable_and_{index}"] = {
            "hide_name": 0,
            "type": AND_CELL,
            "parameters": {},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "X": "output"},
            "connections": {"A": [gate["connections"]["GATE"][0]], "B": [enable], "X": [output]},
        }
        module["netnames"][f"{prefix}/folded_enable_{index}"] = {
            "hide_name": 0, "bits": [output], "attributes": {},
        }
        for name in groups[(clock, enable)]:
            cells[name]["connections"]["CLK"] = [free_clock]
            cells[name]["connections"]["DE"] = [output]
        folded_flops += len(groups[(clock, enable)])
        folded_groups += 1

with open(target, "w") as stream:
    json.dump(design, stream)
print(f"fold: {folded_flops} enable flops in {folded_groups} groups moved from RTL gates to the free clock")
