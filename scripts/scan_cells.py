#!/usr/bin/env python3
# ===========================================================================
# scan_cells.py : simulation models of the netlist's Liberty cells
# ===========================================================================
"""Usage: scan_cells.py NETLIST MODELS.v CELLS.json --libs LIB... [--provided NAME...]

Cells named after --provided have models of their own (the macros).
"""

import argparse
import gzip
import itertools
import json
import re
import sys

# ---------------------------------------------------------------------------
# Liberty reading
# ---------------------------------------------------------------------------

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def cell_blocks(text, wanted):
    """Yield (name, body) for each wanted cell group of one library."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        for brace in re.finditer(r"[{}]", text[position:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                yield name, text[position:position + brace.start()]
                break


def parse_group(tokens, index):
    """Parse a group body up to its closing brace; return (group, index)."""
    group = {"attributes": {}, "groups": []}
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            group["attributes"][name] = tokens[index + 1].strip('"')
            index += 2
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif tokens[index] == "(":
            arguments = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = parse_group(tokens, index + 1)
                child["name"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            index += 1
    return group, index


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty function string to a tuple tree."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tree, index = parse_or(tokens, 0)
    if index != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


def parse_or(tokens, index):
    left, index = parse_and(tokens, index)
    while index < len(tokens) and tokens[index] in "+|":
        right, index = parse_and(tokens, index + 1)
        left = ("or", left, right)
    return left, index


def parse_and(tokens, index):
    left, index = parse_xor(tokens, index)
    while index < len(tokens) and tokens[index] not in ("+", "|", ")"):
        if tokens[index] in "*&":
            index += 1
        right, index = parse_xor(tokens, index)
        left = ("and", left, right)
    return left, index


def parse_xor(tokens, index):
    left, index = parse_unary(tokens, index)
    while index < len(tokens) and tokens[index] == "^":
        right, index = parse_unary(tokens, index + 1)
        left = ("xor", left, right)
    return left, index


def parse_unary(tokens, index):
    if tokens[index] == "!":
        operand, index = parse_unary(tokens, index + 1)
        return ("not", operand), index
    if tokens[index] == "(":
        tree, index = parse_or(tokens, index + 1)
        if tokens[index] != ")":
            raise ValueError("unbalanced parenthesis")
        index += 1
    elif tokens[index] in ("0", "1"):
        tree = ("const", int(tokens[index]))
        index += 1
    else:
        tree = ("var", tokens[index])
        index += 1
    while index < len(tokens) and tokens[index] == "'":
        tree = ("not", tree)
        index += 1
    return tree, index


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def single_literal(text):
    """'X' or '!X' of a clock, clear or enable; return (pin, active_high)."""
    tree = parse_function(text)
    if tree[0] == "var":
        return tree[1], True
    if tree[0] == "not" and tree[1][0] == "var":
        return tree[1][1], False
    raise ValueError(f"'{text}' is not a single pin")


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

def model_cell(name, group):
    """Return (verilog text, table entry) of one cell."""
    inputs = []
    outputs = {}
    for pin in group["groups"]:
        if pin["name"] != "pin":
            continue
        direction = pin["attributes"].get("direction")
        function = pin["attributes"].get("function") or pin["attributes"].get("state_function")
        for pin_name in pin["arguments"]:
            if direction == "input":
                inputs.append(pin_name)
            elif direction == "output":
                outputs[pin_name] = function

    body = []
    state = {}
    for child in group["groups"]:
        kind = child["name"]
        attributes = child["attributes"]
        if kind in ("ff", "latch"):
            variable, inverse = child["arguments"]
            body.append(f"  reg {variable};")
            body.append(f"  wire {inverse} = ~{variable};")
            asynchronous = []
            for key, value in (("clear", 0), ("preset", 1)):
                if key in attributes:
                    pin_name, active_high = single_literal(attributes[key])
                    asynchronous.append((pin_name, active_high, value))
            if kind == "ff":
                clock, rising = single_literal(attributes["clocked_on"])
                next_state = parse_function(attributes["next_state"])
                events = [f"{'posedge' if rising else 'negedge'} {clock}"]
                events += [f"{'posedge' if high else 'negedge'} {pin_name}" for pin_name, high, _ in asynchronous]
                body.append(f"  always @({' or '.join(events)})")
                chain = [f"{'' if high else '!'}{pin_name}" for pin_name, high, _ in asynchronous]
                for condition, (_, _, value) in zip(chain, asynchronous):
                    body.append(f"    if ({condition}) {variable} <= 1'b{value}; else")
                body.append(f"    {variable} <= {verilog(next_state)};")
                state[variable] = ("ff", next_state, False)
                state[inverse] = ("ff", next_state, True)
            else:
                enable, enable_high = single_literal(attributes["enable"])
                data = parse_function(attributes["data_in"])
                body.append("  always @*")
                for pin_name, active_high, value in asynchronous:
                    body.append(f"    if ({'' if active_high else '!'}{pin_name}) {variable} = 1'b{value}; else")
                body.append(f"    if ({'' if enable_high else '!'}{enable}) {variable} = {verilog(data)};")
        elif kind == "statetable":
            columns = child["arguments"][0].split()
            node = child["arguments"][1].strip()
            body.append(f"  reg {node};")
            body.append("  always @*")
            first = True
            for row in attributes["table"].split(","):
                fields = row.split(":")
                if len(fields) != 3:
                    continue
                levels = fields[0].split()
                result = fields[2].strip()
                if result not in ("L", "H"):
                    continue
                terms = [f"{'' if level == 'H' else '!'}{column}"
                         for column, level in zip(columns, levels) if level in ("L", "H")]
                condition = " && ".join(terms) or "1'b1"
                body.append(f"    {'if' if first else 'else if'} ({condition}) {node} = 1'b{int(result == 'H')};")
                first = False

    ports = inputs + list(outputs)
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin_name};" for pin_name in inputs]
    lines += [f"  output {pin_name};" for pin_name in outputs]
    lines += body
    entry = {"inputs": inputs, "outputs": list(outputs)}
    for pin_name, function in outputs.items():
        if function is None:
            raise ValueError(f"{name}: output {pin_name} has no function")
        tree = parse_function(function)
        lines.append(f"  assign {pin_name} = {verilog(tree)};")

        # Buffer or inverter of its one input
        used = variables(tree)
        if len(inputs) == 1 and used == set(inputs):
            values = [evaluate(tree, {inputs[0]: level}) for level in (0, 1)]
            entry["follows"] = {"input": inputs[0], "output": pin_name, "inverts": values == [1, 0]}

        # Scan flop output against SI with SE at 1
        if "SI" in inputs and "SE" in inputs and used <= set(state):
            variable = next(iter(used))
            _, next_state, inverse = state[variable]
            others = sorted(variables(next_state) - {"SI", "SE"})
            results = set()
            for scan_in in (0, 1):
                for levels in itertools.product((0, 1), repeat=len(others)):
                    values = dict(zip(others, levels), SI=scan_in, SE=1)
                    stored = evaluate(next_state, values)
                    stored = 1 - stored if inverse else stored
                    shown = evaluate(tree, {variable: stored, **{v: 1 - stored for v in used if v != variable}})
                    results.add((scan_in, shown))
            if results == {(0, 0), (1, 1)} or results == {(0, 1), (1, 0)}:
                entry["shift"] = {"input": "SI", "output": pin_name, "inverts": (0, 1) in results}
    lines.append("endmodule")
    return "\n".join(lines), entry


# ---------------------------------------------------------------------------
# Netlist cell list
# ---------------------------------------------------------------------------

def used_cells(netlist):
    """Cells with connections, and physical cells that have none."""
    with open(netlist) as handle:
        text = handle.read()
    instance = r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\("
    connected = set(re.findall(instance + r"\s*\.", text, re.M))
    physical = set(re.findall(instance + r"\s*\)", text, re.M)) - connected
    return connected - {"module"}, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models")
    parser.add_argument("table")
    parser.add_argument("--provided", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True)
    arguments = parser.parse_args()

    connected, physical = used_cells(arguments.netlist)
    wanted = connected - set(arguments.provided)
    found = {}
    for lib in arguments.libs:
        for name, body in cell_blocks(read_text(lib), wanted - set(found)):
            group, _ = parse_group(LIB_TOKEN.findall(body), 0)
            found[name] = model_cell(name, group)
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit(f"scan_cells: no Liberty function for {', '.join(missing)}")

    with open(arguments.models, "w") as handle:
        handle.write("// Generated by scripts/scan_cells.py from the kit's Liberty files.\n\n")
        for name in sorted(found):
            handle.write(found[name][0] + "\n\n")

        # Physical cells without pins (taps, fillers)
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n\n")
    with open(arguments.table, "w") as handle:
        json.dump({name: found[name][1] for name in sorted(found)}, handle, indent=1)
    print(f"scan_cells: {len(found)} cell models")


if __name__ == "__main__":
    main()
