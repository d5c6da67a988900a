#!/usr/bin/env python3
# ============================================================================
# check_tie_cones.py
# Fails when a tie holds the output of a combinational cell constant
# ============================================================================
#
# A constant that reaches a gate from a tie cell (or a constant bit of the
# netlist) and fixes the gate's output makes the gate dead logic: it is
# placed and routed, and since no timing path runs through it, no repair
# sizes its drivers. The check flattens the netlist with Yosys, reads the
# function of every output pin from the Liberty files, and propagates the
# constants through every combinational cell, exactly: the cell's unknown
# inputs are enumerated. A cell whose output comes out constant is a miss.
# Registers, latches, clock gates and macros (cells with a sequential group
# or an output without a function) stop the propagation, so a register that
# samples a tied input, as a reset synchroniser does, is not a miss.
# A tie output that nothing reads in the flat netlist (a unit's output that
# its parent leaves unread) is listed as a note: the scan stage of global
# placement (flow/scan.tcl) removes every tie cell that drives nothing.
#
# Usage: check_tie_cones.py --top NAME --netlist FILE --report FILE LIB...
# Exit status 0 when no cell is held constant, 1 when one is, 2 when the
# check could not run.

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
SEQ_RE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(')
ATTR_RE = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    """Adds {cell: {"seq": bool, "pins": {pin: (direction, function)}}}."""
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with open(path) as handle:
        for line in handle:
            match = CELL_RE.match(line)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                cells[cell] = {"seq": False, "pins": {}}
            elif cell is not None:
                match = PIN_RE.match(line)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                    cells[cell]["pins"][pin] = [None, None]
                elif SEQ_RE.match(line):
                    cells[cell]["seq"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = ATTR_RE.match(line)
                    if match:
                        index = 0 if match.group(1) == "direction" else 1
                        cells[cell]["pins"][pin][index] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if depth != 0:
        raise CheckError(f"{path}: unbalanced braces")


TOKEN_RE = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """Parses a Liberty function into a nested tuple expression."""
    tokens = []
    for match in TOKEN_RE.finditer(text):
        name, const, op = match.groups()
        if name:
            tokens.append(("var", name))
        elif const:
            tokens.append(("const", int(const)))
        elif op and not op.isspace():
            if op not in "!'&*|+^()":
                raise CheckError(f"unknown operator {op!r} in function {text!r}")
            tokens.append(("op", op))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def starts_operand(token):
        return token is not None and (token[0] in ("var", "const")
                                      or token in (("op", "!"), ("op", "(")))

    def parse_and():
        node = parse_unary()
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
                node = ("and", node, parse_unary())
            elif starts_operand(token):
                node = ("and", node, parse_unary())
            else:
                return node

    def parse_unary():
        token = take()
        if token is None:
            raise CheckError(f"function {text!r} ends early")
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in function {text!r}")
        elif token[0] == "var":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise CheckError(f"unexpected {token[1]!r} in function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if peek() is not None:
        raise CheckError(f"unparsed rest of function {text!r}")
    return node


def variables(node, found):
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def flat_netlist(netlist, libs, top, workdir):
    """Returns the flattened top module of the netlist as Yosys JSON."""
    out = os.path.join(workdir, "flat.json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += (f"read_verilog -noautowire {netlist}; hierarchy -check -top {top}; "
               f"setattr -mod -unset keep_hierarchy *; flatten -noscopeinfo; write_json {out}")
    result = subprocess.run(["yosys", "-q", "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("yosys could not flatten the netlist:\n"
                         + (result.stderr or result.stdout)[-2000:])
    with open(out) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise CheckError(f"top module {top} not in the flattened netlist")
    return design["modules"][top]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    lines = []
    try:
        library = {}
        for lib in args.libs:
            if not os.path.isfile(lib):
                raise CheckError(f"Liberty file {lib} not found")
            read_liberty(lib, library)
        if not os.path.isfile(args.netlist):
            raise CheckError(f"netlist {args.netlist} not found")
        with tempfile.TemporaryDirectory() as workdir:
            module = flat_netlist(args.netlist, args.libs, args.top, workdir)

        # Per cell type: inputs, and per output its parsed function, or None
        # where the output is not a function of the inputs alone
        models = {}
        cells = module["cells"]
        for name, cell in cells.items():
            kind = cell["type"]
            if kind in models:
                continue
            if kind not in library:
                raise CheckError(f"cell {name} is of type {kind}, which no Liberty file defines")
            entry = library[kind]
            inputs = [p for p, (d, _) in entry["pins"].items() if d == "input"]
            outputs = {}
            for pin, (direction, function) in entry["pins"].items():
                if direction not in ("output", "inout"):
                    continue
                if entry["seq"] or not function:
                    outputs[pin] = None
                else:
                    tree = parse_function(function)
                    unknown = variables(tree, set()) - set(inputs)
                    if unknown:
                        raise CheckError(f"{kind}.{pin}: function names {sorted(unknown)}, not inputs")
                    outputs[pin] = tree
            models[kind] = (inputs, outputs)

        # Net values: constant bits of the netlist, then the tie cells
        constant = {}
        origin = {}
        readers = {}
        ties = []
        for name, cell in cells.items():
            inputs, outputs = models[cell["type"]]
            for pin in inputs:
                for bit in cell["connections"].get(pin, []):
                    readers.setdefault(bit, []).append(name)
        for port, info in module["ports"].items():
            if info["direction"] in ("output", "inout"):
                for bit in info["bits"]:
                    readers.setdefault(bit, []).append(f"port {port}")
        work = []
        for name, cell in cells.items():
            inputs, outputs = models[cell["type"]]
            if inputs:
                for pin in inputs:
                    bits = cell["connections"].get(pin, [])
                    if len(bits) > 1:
                        raise CheckError(f"cell {name} pin {pin} has {len(bits)} bits")
                    if bits and bits[0] in ("0", "1"):
                        work.append(name)
                continue
            for pin, tree in outputs.items():
                if tree is None or not variables(tree, set()) == set():
                    continue
                bit = (cell["connections"].get(pin) or [None])[0]
                if isinstance(bit, int):
                    constant[bit] = evaluate(tree, {})
                    origin[bit] = {name}
                    ties.append((name, cell["type"], pin, len(readers.get(bit, []))))
                    work.extend(r for r in readers.get(bit, []) if r in cells)

        def value(bit):
            if bit in ("0", "1"):
                return int(bit)
            return constant.get(bit)

        held = {}
        while work:
            name = work.pop()
            cell = cells[name]
            inputs, outputs = models[cell["type"]]
            for pin, tree in outputs.items():
                if tree is None:
                    continue
                bit = (cell["connections"].get(pin) or [None])[0]
                if not isinstance(bit, int) or bit in constant:
                    continue
                fixed = {}
                free = []
                for var in sorted(variables(tree, set())):
                    known = value((cell["connections"].get(var) or [None])[0])
                    if known is None:
                        free.append(var)
                    else:
                        fixed[var] = known
                if not fixed:
                    continue
                results = set()
                for combo in itertools.product((0, 1), repeat=len(free)):
                    results.add(evaluate(tree, {**fixed, **dict(zip(free, combo))}))
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    out = results.pop()
                    constant[bit] = out
                    sources = set()
                    for var in fixed:
                        sources |= origin.get(cell["connections"][var][0], {"a constant bit"})
                    origin[bit] = sources
                    held[name] = (cell["type"], pin, out, sorted(sources))
                    work.extend(r for r in readers.get(bit, []) if r in cells)

        lines.append(f"netlist {args.netlist}, top {args.top}: {len(cells)} cells, "
                     f"{len(ties)} tie outputs driving {sum(t[3] for t in ties)} cell inputs and output ports")
        unused = [t for t in sorted(ties) if t[3] == 0]
        for name, kind, pin, loads in unused:
            lines.append(f"note: {name} ({kind}) {pin} drives no cell input and no output port")
        if unused:
            lines.append(f"note: {len(unused)} tie outputs drive nothing in the flat netlist; "
                         "the scan stage of global placement removes such tie cells")
        for name in sorted(held):
            kind, pin, out, sources = held[name]
            lines.append(f"HELD {name} ({kind}) {pin} = {out}, from {', '.join(sources)}")
        if held:
            lines.append(f"FAIL: {len(held)} cells have an output that a tie holds constant")
            status = 1
        else:
            lines.append("PASS: no cell has an output that a tie holds constant")
            status = 0
    except Exception as error:  # any failure to run is a failure of the check
        lines.append(f"FAIL: the check could not run: {type(error).__name__}: {error}")
        status = 2

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines if len(lines) <= 40 else lines[:20] + ["..."] + lines[-20:]))
    return status


if __name__ == "__main__":
    sys.exit(main())
