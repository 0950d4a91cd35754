# ===========================================================================
# slvt_share.py : share of SLVT standard cells by count
# ===========================================================================

import collections
import os
import re
import sys

import odb

LIMIT_PCT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NOT_LOGIC = ("CORE_WELLTAP", "CORE_SPACER")


def stop(message):
    sys.exit(f"slvt_share: FAIL, {message}")


if len(sys.argv) != 2:
    stop("usage: slvt_share.py DATABASE")
database_path = sys.argv[1]
if not os.path.isfile(database_path):
    stop(f"no database {database_path}")

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
if db.getChip() is None:
    stop(f"{database_path} holds no design")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ---------------------------------------------------------------------------
# Cells by flavour
# ---------------------------------------------------------------------------

counts = collections.Counter()
areas = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in NOT_LOGIC:
        continue
    found = FLAVOUR.search(master.getName())
    if not found:
        stop(f"no threshold voltage in the name of {master.getName()} ({inst.getName()})")
    counts[found.group(1)] += 1
    areas[found.group(1)] += master.getWidth() * master.getHeight() / dbu / dbu
total = sum(counts.values())
if total == 0:
    stop("no standard cell in the database")

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

print(f"{'flavour':<8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"{name:<8} {counts[flavour]:>8} {100 * counts[flavour] / total:>6.2f}% "
          f"{areas[flavour]:>10.1f} {100 * areas[flavour] / sum(areas.values()):>6.2f}%")
share = 100.0 * counts["SL"] / total
figure = (f"{counts['SL']} of {total} standard cells are SLVT, {share:.2f}% by count "
          f"(limit {LIMIT_PCT:.0f}%)")
if share > LIMIT_PCT:
    stop(figure)
print(f"slvt_share: PASS, {figure}")
