# ===========================================================================
# hold_buffers.py : hold-buffer area by mode and corner
# ===========================================================================

import collections
import os
import sys

import odb

LIMIT_PCT = 10.0
MODES = ("func", "scan_shift", "scan_capture")

# Kinds that are not standard cells of the logic
NOT_LOGIC = ("CORE_WELLTAP", "CORE_SPACER")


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
    if master.isBlock() or master.getType() in NOT_LOGIC:
        continue
    cell_area += area(master)
if cell_area <= 0:
    stop("no standard cell in the database")

# ---------------------------------------------------------------------------
# Buffers by stage
# ---------------------------------------------------------------------------

# Each line of the record is "stage instance master", the stage being the
# mode and then the corner or step of the repair (func_slow,
# scan_capture_global_route). An instance that a later step removed is
# counted as gone; one whose master changed since is counted at its
# present size.
stage_order = []
counts = collections.Counter()
areas = collections.Counter()
seen = set()
gone = 0
resized = 0
with open(record_path) as record:
    for number, line in enumerate(record, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            stop(f"{record_path}:{number}: expected stage, instance and master")
        stage, name, recorded_master = fields
        mode = next((m for m in MODES if stage.startswith(m + "_")), None)
        if mode is None or stage == mode + "_":
            stop(f"{record_path}:{number}: stage {stage} names no mode and corner")
        if name in seen:
            stop(f"{record_path}:{number}: {name} is recorded twice")
        seen.add(name)
        if stage not in stage_order:
            stage_order.append(stage)
        inst = block.findInst(name)
        if inst is None:
            gone += 1
            continue
        if inst.getMaster().getName() != recorded_master:
            resized += 1
        counts[stage] += 1
        areas[stage] += area(inst.getMaster())
if not seen:
    stop(f"{record_path} records no buffer")
if not counts:
    stop(f"none of the {len(seen)} recorded buffers is in {database_path}")

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

total = sum(areas.values())
share = 100 * total / cell_area
print(f"standard-cell area {cell_area:.1f} um2, limit {LIMIT_PCT:.0f}% = {cell_area * LIMIT_PCT / 100:.1f} um2")
print(f"{'mode':<14} {'corner':<14} {'buffers':>8} {'area um2':>10} {'share':>7}")
for stage in stage_order:
    mode = next(m for m in MODES if stage.startswith(m + "_"))
    corner = stage[len(mode) + 1:]
    print(f"{mode:<14} {corner:<14} {counts[stage]:>8} {areas[stage]:>10.1f} "
          f"{100 * areas[stage] / cell_area:>6.2f}%")
print(f"{'total':<29} {sum(counts.values()):>8} {total:>10.1f} {share:>6.2f}%")
if gone:
    print(f"{gone} recorded instances are no longer in the database")
if resized:
    print(f"{resized} recorded instances have another master now")

# Delay cells that no stage recorded point to a record older than the
# database.
unrecorded = sum(1 for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("HB") and inst.getName() not in seen)
print(f"{unrecorded} delay cells (HB) in the database are not in the record")

split = ", ".join(f"{stage} {100 * areas[stage] / cell_area:.2f}%" for stage in stage_order)
figure = (f"hold buffers {total:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 standard cells "
          f"(limit under {LIMIT_PCT:.0f}%); {split}")
if share >= LIMIT_PCT:
    stop(figure)
print(f"hold_buffers: PASS, {figure}")
