#!/usr/bin/env python3
# ===========================================================================
# views_sdc.py : mode constraints with the port references as numbers
# ===========================================================================

import os
import re
import sys
import textwrap

BANNER = re.compile(r"^# (\S+\.sdc) : ([^,]+)(,.*)?$")
REFERENCE = re.compile(r"^clock (\S+) reference (\S+) early (-?\d+(?:\.\d+)?) "
                       r"late (-?\d+(?:\.\d+)?) mean (-?\d+(?:\.\d+)?)$")
SIGNOFF_SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
OUTSIDE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(set_(input|output)_delay\s+)\{\*\}\$(\w+) -(max|min) +(-?\d+(?:\.\d+)?) +(\S.*)$")
LEFTOVER = ("at_mean_arrival", "mean_clock_arrival", "-reference_pin", "/opt/signoff")


class Unresolved(Exception):
    pass


def read_references(path):
    references = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = REFERENCE.match(line.strip())
            if match is None:
                raise Unresolved(f"{path}:{number}: unparsed line '{line.strip()}'")
            clock, pin, early, late, mean = match.groups()
            references[clock] = {"pin": pin, "early": float(early), "late": float(late), "mean": float(mean)}
    if not references:
        raise Unresolved(f"{path}: no clock")
    return references


# One port delay with its reference folded in. The delay counts from the
# reference's late arrival on -max and its early arrival on -min, so an
# input's delay grows by that arrival and an output's shrinks by it.
def resolve_delay(line, outside, references):
    if "{*}$" not in line:
        return None
    match = DELAY.match(line)
    if match is None or match.group(3) not in outside:
        raise Unresolved(f"unresolved port delay '{line}'")
    command, direction, variable, side, value, rest = match.groups()
    clock = outside[variable]
    reference = references.get(clock)
    if reference is None:
        raise Unresolved(f"no reference recorded for {clock}")
    if reference["pin"] != "none":
        arrival = reference["late"] if side == "max" else reference["early"]
        sign = 1 if direction == "input" else -1
        value = f"{float(value) + sign * arrival:.3f}"
    return f"{command}-clock {clock} -{side} ", value, rest


# Consecutive port delays keep their numbers in one column.
def align(group):
    if not group:
        return []
    width = max(len(value) for _, value, _ in group)
    return [start + value.ljust(width) + " " + rest for start, value, rest in group]


def header(name, description, source, corner, references):
    rows = [("Clock", "Reference register", "Early (ps)", "Late (ps)", "Mean (ps)")]
    for clock, reference in references.items():
        pin = reference["pin"] if reference["pin"] != "none" else "none, no register in this mode"
        rows.append((clock, pin, f"{reference['early']:.3f}", f"{reference['late']:.3f}",
                     f"{reference['mean']:.3f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    table = []
    for row in rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [row[column].rjust(widths[column]) for column in range(2, 5)]
        table.append("#   " + "  ".join(cells).rstrip())
    rule = "# " + "=" * 75
    return [
        rule,
        f"# {name} : {description}",
        rule,
        "",
    ] + textwrap.wrap(
        f"Written by make views from {source} for the {corner} corner of the final "
        "database, and not to be edited. Each port budget counts from the arrival of "
        "its clock at the reference register that sign-off picks in that file, and "
        "the arrival is folded into the delay: the late one into -max, the early one "
        "into -min, added for inputs and subtracted for outputs. The figures assume "
        "propagated clocks, as sign-off times them. The mean over the clock's "
        "registers, which the integration notes give in section 4.2, is listed "
        "beside them.",
        width=77, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False) + [
        "#",
    ] + table


def standalone(text, source, corner, references, name):
    lines = text.splitlines()
    if len(lines) < 3 or not BANNER.match(lines[1]):
        raise Unresolved(f"{source}: no banner")
    banner = BANNER.match(lines[1])
    description = f"{banner.group(2)} at {corner}{banner.group(3) or ''}"
    body = []
    outside = {}
    group = []

    def flush():
        body.extend(align(group))
        group.clear()

    for line in lines[3:]:
        if SIGNOFF_SOURCE.match(line):
            continue
        match = OUTSIDE.match(line)
        if match:
            outside[match.group(1)] = match.group(2)
            continue
        resolved = resolve_delay(line, outside, references)
        if resolved is not None:
            group.append(resolved)
            continue
        flush()
        if not line.strip() and body and not body[-1].strip():
            continue
        body.append(line)
    flush()

    result = header(name, description, source, corner, references) + body
    for number, line in enumerate(result, 1):
        for word in LEFTOVER:
            if word in line:
                raise Unresolved(f"line {number} still has {word}: '{line}'")
        for variable in outside:
            if re.search(rf"\${variable}\b|\$\{{{variable}\}}", line):
                raise Unresolved(f"line {number} still uses ${variable}: '{line}'")
    return "\n".join(result) + "\n"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: views_sdc.py MODE_SDC REFERENCES CORNER OUTPUT")
    source, references_path, corner, output = sys.argv[1:]
    try:
        with open(source) as stream:
            text = stream.read()
        result = standalone(text, source, corner, read_references(references_path),
                            os.path.basename(output))
    except (OSError, Unresolved) as error:
        sys.exit(f"views: {error}")
    with open(output, "w") as stream:
        stream.write(result)


if __name__ == "__main__":
    main()
