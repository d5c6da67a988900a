#!/usr/bin/env python3
# ============================================================================
# spoil_timing_model.py
# Copies of a corner's timing models with one arc shifted
# ============================================================================

import re
import shutil
import sys

# kind: model, pin, timing type, table, shift in ns, and the arc as the
# comparison names it (port clock check edge)
SPOILS = {
    "setup_short": ("max", "msg_in_data[5]", "setup_rising", "rise_constraint", -0.050,
                    "msg_in_data[5] clk setup rise"),
    "output_early": ("min", "msg_out_data[27]", "rising_edge", "cell_rise", -0.050,
                     "msg_out_data[27] clk hold rise"),
}


def shift_table(text, pin, timing_type, table, shift):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end]
    within = r"(?:(?!timing\(\)).)*?"
    group = re.search(rf"timing\(\) \{{{within}timing_type : {timing_type};{within}{table}\(\w+\) \{{{within}values\((.*?)\);",
                      block, re.S)
    if not group:
        sys.exit(f"no {timing_type} {table} table on {pin}")
    values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + shift:.5f}", group.group(1))
    block = block[: group.start(1)] + values + block[group.end(1):]
    return text[:start] + block + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in SPOILS:
        sys.exit(f"usage: spoil_timing_model.py {{{'|'.join(SPOILS)}}} MODEL_STEM SPOILED_STEM")
    kind, model_stem, spoiled_stem = sys.argv[1:]
    side, pin, timing_type, table, shift, arc = SPOILS[kind]

    paths = {}
    for name in ("max", "min"):
        source = f"{model_stem}_{name}.lib"
        paths[name] = f"{spoiled_stem}_{name}.lib"
        if name == side:
            with open(source) as stream:
                text = shift_table(stream.read(), pin, timing_type, table, shift)
            with open(paths[name], "w") as stream:
                stream.write(text)
        else:
            shutil.copyfile(source, paths[name])

    print(paths["max"], paths["min"], arc)


if __name__ == "__main__":
    main()
