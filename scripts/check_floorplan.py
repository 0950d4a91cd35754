# ===========================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ===========================================================================

import os
import re
import sys

import odb

# Utilization at floorplan is held within 1.0 point of the plan. A miss
# passes only as an open item: a row of signoff/pending under the key
# check_floorplan:utilization that gives the figure measured here, to two
# decimals. Any other problem, or a row whose figure differs, fails.
UTILIZATION_TOLERANCE = 1.0
PENDING_KEY = "check_floorplan:utilization"
ASPECT_TOLERANCE = 0.05
TOP_LAYER = "M7"

# Planned edge of each port, by name
EDGES = [
    (re.compile(r"^(cli_|clk_cli$|rst_cli_n$)"), "west"),
    (re.compile(r"^line_"), "east"),
    (re.compile(r"^(ahb_|scan_|clk_core$|rst_core_n$|hclk$|rst_ahb_n$)"), "north"),
]

failures = []
listed = []


def fail(message):
    failures.append(message)


def pending_row(path, key):
    """Text of the row of the pending list under key, or None"""
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: FAIL, no pending list {path}")
    with open(path) as rows:
        for row in rows:
            fields = row.split(None, 1)
            if fields and fields[0] == key:
                return fields[1] if len(fields) > 1 else ""
    return None


def setting(name):
    value = os.environ.get(name)
    if value is None or value == "":
        sys.exit(f"check_floorplan: FAIL, setting {name} is not given")
    return value


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: FAIL, no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, width, height):
    return microns(block, width) * microns(block, height)


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

build = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
utilization_target = float(setting("CORE_UTILIZATION"))
aspect_target = float(setting("CORE_ASPECT"))
halo = float(setting("MACRO_HALO"))
min_layer = setting("MIN_ROUTING_LAYER")
max_layer = setting("MAX_ROUTING_LAYER")

# ---------------------------------------------------------------------------
# Floorplan: utilization and aspect
# ---------------------------------------------------------------------------

db, block = load(os.path.join(build, "floorplan.odb"))
core = block.getCoreArea()
used = sum(area(block, i.getMaster().getWidth(), i.getMaster().getHeight())
           for i in block.getInsts())
core_area = area(block, core.dx(), core.dy())
utilization = 100.0 * used / core_area
aspect = core.dx() / core.dy()
print(f"floorplan: core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, "
      f"utilization {utilization:.2f}%, aspect {aspect:.3f}")
pending = os.environ.get("KGMP_PENDING", "signoff/pending")
if abs(utilization - utilization_target) > UTILIZATION_TOLERANCE:
    miss = (f"utilization {utilization:.2f}% at floorplan, planned {utilization_target}% "
            f"within {UTILIZATION_TOLERANCE}")
    row = pending_row(pending, PENDING_KEY)
    if row is None:
        fail(f"{miss}, and {pending} has no row {PENDING_KEY}")
    elif f"{utilization:.2f}%" not in row:
        fail(f"{miss}, and the row {PENDING_KEY} of {pending} does not give {utilization:.2f}%")
    else:
        listed.append(f"{miss}, open in {pending} ({PENDING_KEY})")
if abs(aspect - aspect_target) > ASPECT_TOLERANCE:
    fail(f"aspect {aspect:.3f}, planned {aspect_target} within {ASPECT_TOLERANCE}")

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------

db, block = load(os.path.join(build, "place.odb"))
tech = db.getTech()
core = block.getCoreArea()
die = block.getDieArea()
keep_out = round(halo * block.getDbUnitsPerMicron())

# Macros inside the core with their keep-out, unrotated
macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
# Four crossing-FIFO macros, one packet buffer a client, the descriptor RAM
# and the trail-trace RAM
clients = int(setting("NUM_CLIENTS"))
if len(macros) != clients + 6:
    fail(f"{len(macros)} macros, planned {clients + 6} for {clients} clients")
zones = []
for inst in macros:
    box = inst.getBBox()
    zone = (box.xMin() - keep_out, box.yMin() - keep_out,
            box.xMax() + keep_out, box.yMax() + keep_out)
    zones.append((inst.getName(), zone))
    if (zone[0] < core.xMin() or zone[1] < core.yMin()
            or zone[2] > core.xMax() or zone[3] > core.yMax()):
        fail(f"macro {inst.getName()} with its {halo} um keep-out leaves the core")
    if inst.getOrient() not in ("R0", "MY"):
        fail(f"macro {inst.getName()} is {inst.getOrient()}, only R0 or MY allowed")
    if not inst.isPlaced():
        fail(f"macro {inst.getName()} is not placed")

for inst in cells:
    box = inst.getBBox()
    for name, zone in zones:
        if (box.xMin() < zone[2] and box.xMax() > zone[0]
                and box.yMin() < zone[3] and box.yMax() > zone[1]):
            fail(f"cell {inst.getName()} lies in the keep-out of {name}")
            break

# Pins on their planned edges, none south
row_top = max((i.getBBox().yMax() for i in macros
               if i.getMaster().getName() == "fakeram_256x128"), default=0)
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    planned = next((edge for pattern, edge in EDGES if pattern.match(name)), None)
    if planned is None:
        fail(f"port {name} has no planned edge")
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            distances = {
                "west": box.xMin() - die.xMin(),
                "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(),
                "north": die.yMax() - box.yMax(),
            }
            edge = min(distances, key=distances.get)
            if edge != planned:
                fail(f"port {name} is on the {edge} edge, planned {planned}")
            elif edge in ("west", "east") and box.yMin() < row_top:
                fail(f"port {name} lies beside the packet-buffer row")
            level = box.getTechLayer().getRoutingLevel()
            if level > tech.findLayer(TOP_LAYER).getRoutingLevel():
                fail(f"port {name} on {box.getTechLayer().getName()}, above {TOP_LAYER}")
    if not bterm.getBPins():
        fail(f"port {name} has no pin")

# Routing layers of the flow and of the supply grid
top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
for name in (min_layer, max_layer):
    layer = tech.findLayer(name)
    if layer is None or layer.getRoutingLevel() < 1 or layer.getRoutingLevel() > top_level:
        fail(f"routing layer setting {name} is outside M1 to {TOP_LAYER}")
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            layer = wire.getTechLayer()
            if layer.getRoutingLevel() > top_level:
                fail(f"supply net {net.getName()} has a wire on {layer.getName()}")
                break

# Scan: no plain flop but the reset synchronizers, which reset asynchronously
plain = [i.getName() for i in cells
         if re.match(r"^DFF", i.getMaster().getName())
         and not re.match(r"^DFFASR", i.getMaster().getName())]
scan = [i for i in cells if i.getMaster().getName().startswith("SDF")]
print(f"scan: {len(scan)} scan flops, {len(plain)} plain flops outside the reset synchronizers")
if plain:
    fail(f"{len(plain)} flops not swapped for scan flops, e.g. {plain[0]}")
if not scan:
    fail("no scan flop")

# Chains: sixteen from scan_in to scan_out, one clock domain each, and
# within a domain lengths within 5% of the domain's mean
CHAINS = 16
BALANCE = 0.05


def clock_root(net):
    while net is not None:
        driver = next((i.getInst() for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None or not driver.getMaster().getName().startswith("ICG"):
            return net.getName()
        net = driver.findITerm("CLK").getNet()
    return ""


on_chain = {}
lengths = {}
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    end = block.findBTerm(f"scan_out[{chain}]")
    if port is None or end is None or port.getNet() is None or end.getNet() is None:
        fail(f"chain {chain} has no connected scan_in or scan_out port")
        continue
    net, roots, count = port.getNet(), set(), 0
    while True:
        # Port and repair buffers stand between the flops, and a flop's
        # output also feeds its functional loads.
        nets, loads, ends = [net], [], False
        for reached in nets:
            ends = ends or any(t.getName() == end.getName() for t in reached.getBTerms())
            for iterm in reached.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
                    loads.append(inst)
                elif iterm.isInputSignal() and master.startswith("BUF"):
                    nets.extend(i.getNet() for i in inst.getITerms()
                                if i.isOutputSignal() and i.getNet() is not None)
        if ends and not loads:
            break
        if len(loads) != 1 or loads[0].getName() in on_chain:
            fail(f"chain {chain} breaks after {count} flops at net {net.getName()}")
            break
        flop = loads[0]
        on_chain[flop.getName()] = chain
        roots.add(clock_root(flop.findITerm("CLK").getNet()))
        count += 1
        net = flop.findITerm("QN").getNet()
        if net is None:
            fail(f"chain {chain} ends at {flop.getName()} with its output open")
            break
    if len(roots) > 1:
        fail(f"chain {chain} spans the clock domains {sorted(roots)}")
    lengths.setdefault(min(roots) if roots else "", []).append((chain, count))
if scan and len(on_chain) != len(scan):
    fail(f"{len(scan) - len(on_chain)} scan flops are on no chain")
for root, chains in sorted(lengths.items()):
    counts = [count for _, count in chains]
    mean = sum(counts) / len(counts)
    print(f"chains: {root} {len(chains)} of {min(counts)} to {max(counts)} flops")
    if max(counts) > (1 + BALANCE) * mean or min(counts) < (1 - BALANCE) * mean:
        fail(f"chains of {root} range from {min(counts)} to {max(counts)} flops, "
             f"more than {100 * BALANCE:.0f}% from their mean {mean:.0f}")
all_counts = [count for chains in lengths.values() for _, count in chains]
if all_counts and min(all_counts) > 0:
    print(f"chains: longest {max(all_counts)} flops, {100.0 * max(all_counts) / (sum(all_counts) / len(all_counts)) - 100:.1f}% "
          f"over the mean of all {len(all_counts)} chains")

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

for message in listed:
    print(f"check_floorplan: listed miss: {message}")
for message in failures[:50]:
    print(f"check_floorplan: {message}")
if failures:
    sys.exit(f"check_floorplan: FAIL, {len(failures)} problems")
if listed:
    print(f"check_floorplan: OPEN, {len(listed)} listed miss, no other problem")
else:
    print("check_floorplan: PASS")
