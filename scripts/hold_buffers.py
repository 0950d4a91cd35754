# ===========================================================================
# hold_buffers.py : hold-buffer area by repair stage
# ===========================================================================

import collections
import os
import sys

import odb

LIMIT_PCT = 10.0

# Kinds that are not standard cells of the logic
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def stop(message):
    sys.exit(f"hold_buffers: FAIL, {message}")


if len(sys.argv) != 3:
    stop("usage: hold_buffers.py DATABASE RECORD")
database_path, record_path = sys.argv[1:]
for path in (database_path, record_path):
    if not os.path.isfile(path):
        stop(f"no file {path}")

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
if db.getChip() is None:
    stop(f"{database_path} holds no design")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ---------------------------------------------------------------------------
# Standard-cell area
# ---------------------------------------------------------------------------

cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(NOT_LOGIC):
        continue
    cell_area += area(master)
if cell_area <= 0:
    stop("no standard cell in the database")

# ---------------------------------------------------------------------------
# Buffers by stage
# ---------------------------------------------------------------------------

# Each line of the record is "stage instance master". An instance that a
# later step removed is counted as gone; one whose master changed since is
# counted at its present size.
stage_order = []
counts = collections.Counter()
areas = collections.Counter()
gone = 0
lines = 0
with open(record_path) as record:
    for number, line in enumerate(record, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            stop(f"{record_path}:{number}: expected stage, instance and master")
        stage, name, _ = fields
        lines += 1
        if stage not in stage_order:
            stage_order.append(stage)
        inst = block.findInst(name)
        if inst is None:
            gone += 1
            continue
        counts[stage] += 1
        areas[stage] += area(inst.getMaster())
if lines == 0:
    stop(f"{record_path} records no stage")

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

total = sum(areas.values())
print(f"standard-cell area {cell_area:.1f} um2, limit {LIMIT_PCT:.0f}% = {cell_area * LIMIT_PCT / 100:.1f} um2")
print(f"{'stage':<20} {'buffers':>8} {'area um2':>10} {'share':>7}")
for stage in stage_order:
    print(f"{stage:<20} {counts[stage]:>8} {areas[stage]:>10.1f} {100 * areas[stage] / cell_area:>6.2f}%")
print(f"{'total':<20} {sum(counts.values()):>8} {total:>10.1f} {100 * total / cell_area:>6.2f}%")
if gone:
    print(f"{gone} recorded instances are no longer in the database")

share = 100 * total / cell_area
if share >= LIMIT_PCT:
    stop(f"hold buffers take {share:.2f}% of the standard-cell area, limit {LIMIT_PCT:.0f}%")
print("hold_buffers: PASS")
