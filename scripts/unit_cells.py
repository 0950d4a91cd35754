# ===========================================================================
# unit_cells.py : cell count per unit from a hierarchical stat
# ===========================================================================

import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: unit_cells.py synth_stat.txt")

text = open(sys.argv[1]).read()
blocks = re.split(r"^=== (.*) ===$", text, flags=re.M)
if len(blocks) < 3:
    sys.exit(f"unit_cells: no module statistics in {sys.argv[1]}")

cells = collections.Counter()
flops = collections.Counter()
gates = collections.Counter()
area = collections.Counter()

# Every module of an instance below a unit counts to that unit.
for name, body in zip(blocks[1::2], blocks[2::2]):
    if name == "design hierarchy":
        continue
    found = re.search(r"\$kelowna_gmp\.(u_\w+)", name)
    unit = found.group(1) if found else "top level"
    for line in body.splitlines():
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or "_ASAP7_75t_" not in fields[-1]:
            continue
        count = int(fields[0])
        cells[unit] += count
        area[unit] += float(fields[1])
        if re.match(r"^(DFF|SDF)", fields[-1]):
            flops[unit] += count
        if fields[-1].startswith("ICG"):
            gates[unit] += count

print(f"{'unit':22s} {'cells':>7s} {'flops':>6s} {'gates':>5s} {'area um2':>9s}")
for unit, count in cells.most_common():
    print(f"{unit:22s} {count:7d} {flops[unit]:6d} {gates[unit]:5d} {area[unit]:9.1f}")
print(f"{'total':22s} {sum(cells.values()):7d} {sum(flops.values()):6d} "
      f"{sum(gates.values()):5d} {sum(area.values()):9.1f}")
