# ===========================================================================
# hold_buffers.py : hold-buffer area by mode and corner
# ===========================================================================

import collections
import os
import sys

import odb

LIMIT_PCT = 10.0
MODES = ("func", "scan_shift", "scan_capture")

# Repair steps of the record: flow stage and the corners it times. Hold at
# TT is checked in sign-off only, so no buffer is ever put down to TT.
STEPS = {
    "slow": ("tree", "SS"),
    "fast": ("hold", "FF"),
    "global_route": ("global route", "SS+FF"),
    "global_route_2": ("global route, round 2", "SS+FF"),
    "eco1": ("ECO, first pass", "SS+FF"),
    "eco": ("ECO, second pass", "SS+FF"),
    "eco1_ports": ("ECO, first pass, input ports", "SS+FF"),
    "eco_ports": ("ECO, second pass, input ports", "SS+FF"),
}
CORNERS = ("SS", "TT", "FF", "SS+FF")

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


def share(value):
    return 100 * value / cell_area


# ---------------------------------------------------------------------------
# Buffers by stage
# ---------------------------------------------------------------------------

# Each line of the record is "stage instance master", the stage being the
# mode and then the repair step (func_slow, scan_capture_global_route). A
# buffer is written once, by the step that put it down, so one that a
# later mode or step also relies on is counted under the first. An
# instance that a later step removed is counted as gone, and one whose
# master changed since is counted at its present size. A line that does
# not parse is skipped, and fails the check after the table is printed.
counts = collections.Counter()
areas = collections.Counter()
seen = set()
gone = []
resized = []
faults = []
with open(record_path) as record:
    for number, line in enumerate(record, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        where = f"{record_path}:{number}"
        if len(fields) != 3:
            faults.append(f"{where}: expected stage, instance and master")
            continue
        stage, name, recorded_master = fields
        mode = next((m for m in MODES if stage.startswith(m + "_")), None)
        step = stage[len(mode) + 1:] if mode else None
        if mode is None:
            faults.append(f"{where}: stage {stage} names no mode")
        elif step not in STEPS:
            faults.append(f"{where}: stage {stage} names no known step ({', '.join(STEPS)})")
        elif db.findMaster(recorded_master) is None:
            faults.append(f"{where}: master {recorded_master} is in no library of the database")
        elif name in seen:
            faults.append(f"{where}: {name} is recorded twice")
        else:
            seen.add(name)
            inst = block.findInst(name)
            if inst is None:
                gone.append(f"{name} ({stage})")
                continue
            if inst.getMaster().getName() != recorded_master:
                resized.append(f"{name} ({stage}) {recorded_master} to {inst.getMaster().getName()}")
            counts[(mode, step)] += 1
            areas[(mode, step)] += area(inst.getMaster())
if not seen and not faults:
    stop(f"{record_path} records no buffer")
if not counts and not faults:
    stop(f"none of the {len(seen)} recorded buffers is in {database_path}")

# Delay cells that no stage recorded point to a record older than the
# database, or to a step that rewrote the record without them.
unrecorded = [inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("HB") and inst.getName() not in seen]
unrecorded_area = sum(area(inst.getMaster()) for inst in unrecorded)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

total = sum(areas.values())
limit_area = cell_area * LIMIT_PCT / 100
print(f"standard-cell area {cell_area:.1f} um2, limit under {LIMIT_PCT:.0f}% = {limit_area:.1f} um2")
print()
print("Hold buffers by the stage that put them down")
print(f"{'mode':<14} {'corner':<7} {'stage':<22} {'record stage':<28} {'buffers':>8} {'area um2':>9} {'share':>7}")
for mode in MODES:
    for step, (flow_stage, corner) in STEPS.items():
        if (mode, step) in counts:
            print(f"{mode:<14} {corner:<7} {flow_stage:<22} {mode + '_' + step:<28} "
                  f"{counts[(mode, step)]:>8} {areas[(mode, step)]:>9.1f} {share(areas[(mode, step)]):>6.2f}%")
print(f"{'total':<73} {sum(counts.values()):>8} {total:>9.1f} {share(total):>6.2f}%")

print()
print("Share of standard-cell area by mode and corner (SS+FF: both corners timed together)")
print(f"{'mode':<14}" + "".join(f"{corner:>9}" for corner in CORNERS) + f"{'total':>9}")
by_corner = collections.Counter()
for mode in MODES:
    row = collections.Counter()
    for (counted_mode, step), value in areas.items():
        if counted_mode == mode:
            row[STEPS[step][1]] += value
    by_corner.update(row)
    print(f"{mode:<14}" + "".join(f"{share(row[corner]):>8.2f}%" for corner in CORNERS)
          + f"{share(sum(row.values())):>8.2f}%")
print(f"{'total':<14}" + "".join(f"{share(by_corner[corner]):>8.2f}%" for corner in CORNERS)
      + f"{share(total):>8.2f}%")

print()
print("A buffer counts once, under the mode and corner of the stage that put it down. The stages")
print("run SS, FF, then both corners, and each repairs func, scan_shift and scan_capture in turn,")
print("so a buffer that several modes or corners need is counted under the first that missed.")
if gone:
    print(f"{len(gone)} recorded instances are no longer in the database: {', '.join(gone[:5])}")
if resized:
    print(f"{len(resized)} recorded instances have another master now: {'; '.join(resized[:5])}")
print(f"{len(unrecorded)} delay cells (HB) in the database are not in the record, "
      f"{unrecorded_area:.1f} um2 ({share(unrecorded_area):.2f}%)"
      + (f", e.g. {', '.join(inst.getName() for inst in unrecorded[:3])}" if unrecorded else ""))

modes = ", ".join(f"{mode} {share(sum(v for (m, _), v in areas.items() if m == mode)):.2f}%" for mode in MODES)
corners = ", ".join(f"{corner} {share(by_corner[corner]):.2f}%" for corner in CORNERS)
figure = (f"hold buffers {total:.1f} um2, {share(total):.2f}% of {cell_area:.1f} um2 standard cells "
          f"(limit under {LIMIT_PCT:.0f}%); by mode {modes}; by corner {corners}")
if unrecorded:
    figure += (f"; {len(unrecorded)} delay cells not in the record add {unrecorded_area:.1f} um2, "
               f"{share(total + unrecorded_area):.2f}% with them")
for fault in faults:
    print(f"unparsed: {fault}")
if faults:
    stop(f"{len(faults)} record lines not parsed, first {faults[0]}; {figure}")
if share(total) >= LIMIT_PCT:
    stop(figure)
print(f"hold_buffers: PASS, {figure}")
