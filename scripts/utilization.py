# ===========================================================================
# utilization.py : standard-cell density of the placed core
# ===========================================================================

import os
import sys

import odb

# Fill and decap only take what placement left free.
SPACER = "CORE_SPACER"


def stop(message):
    sys.exit(f"utilization: FAIL, {message}")


if len(sys.argv) != 2:
    stop("usage: utilization.py DATABASE")
database_path = sys.argv[1]
if not os.path.isfile(database_path):
    stop(f"no database {database_path}")
limit = os.environ.get("CORE_UTILIZATION", "")
halo = os.environ.get("MACRO_HALO", "")
try:
    limit = float(limit)
    halo = float(halo)
except ValueError:
    stop("settings CORE_UTILIZATION and MACRO_HALO must be numbers")

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
if db.getChip() is None:
    stop(f"{database_path} holds no design")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
if core_area <= 0:
    stop("the database has no core")

# ---------------------------------------------------------------------------
# Cells and macros
# ---------------------------------------------------------------------------

cell_area = 0.0
tap_area = 0.0
macro_area = 0.0
unplaced = 0
zones = []
keep_out = round(halo * dbu)
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if not inst.isPlaced():
        unplaced += 1
    if master.isBlock():
        macro_area += area
        box = inst.getBBox()
        zones.append((max(box.xMin() - keep_out, core.xMin()), max(box.yMin() - keep_out, core.yMin()),
                      min(box.xMax() + keep_out, core.xMax()), min(box.yMax() + keep_out, core.yMax())))
    elif master.getType() == "CORE_WELLTAP":
        tap_area += area
    elif master.getType() != SPACER:
        cell_area += area
if cell_area <= 0:
    stop("no standard cell in the database")
if unplaced:
    stop(f"{unplaced} instances are not placed")

# Macros with their keep-out, as the union of the boxes inside the core
xs = sorted({x for zone in zones for x in (zone[0], zone[2])})
ys = sorted({y for zone in zones for y in (zone[1], zone[3])})
blocked = 0
for left, right in zip(xs, xs[1:]):
    for bottom, top in zip(ys, ys[1:]):
        if any(z[0] <= left and right <= z[2] and z[1] <= bottom and top <= z[3] for z in zones):
            blocked += (right - left) * (top - bottom)
blocked_area = blocked / dbu / dbu
free_area = core_area - blocked_area
if free_area <= 0:
    stop("macros and their keep-out cover the core")

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

density = 100.0 * (cell_area + tap_area) / free_area
overall = 100.0 * (cell_area + macro_area) / core_area
print(f"core {core_area:.1f} um2, macros {macro_area:.1f} um2 ({len(zones)}), "
      f"with {halo} um keep-out {blocked_area:.1f} um2")
print(f"standard cells {cell_area:.1f} um2, taps {tap_area:.1f} um2")
print(f"cells and macros over the core: {overall:.2f}% (sized at {limit:.0f}% before placement)")
figure = (f"standard cells {density:.2f}% of the core outside macros and keep-out "
          f"(limit {limit:.0f}%)")
if density > limit:
    stop(figure)
print(f"utilization: PASS, {figure}")
