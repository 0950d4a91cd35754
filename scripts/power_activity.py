# ===========================================================================
# power_activity.py : RTL activity mapped onto a database
# ===========================================================================

import os
import re
import sys

import odb

SCOPE = ("kgmp_power_window", "bench", "dut")
MINIMUM_FLOP_PCT = 95.0
GATE_MASTER = re.compile(r"^ICG")
PASS_MASTER = re.compile(r"^(BUF|INV|HB)")
BANK = re.compile(r"kgmp_gated_bank_\d+\.")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def stop(message):
    sys.exit(f"power_activity: FAIL, {message}")


if len(sys.argv) != 4:
    stop("usage: power_activity.py DATABASE SIMULATION_DIR OUTPUT_DIR")
database_path, simulation_dir, output_dir = sys.argv[1:]
if not os.path.isfile(database_path):
    stop(f"no database {database_path}")
os.makedirs(output_dir, exist_ok=True)


# ---------------------------------------------------------------------------
# Simulated activity
# ---------------------------------------------------------------------------

# The window line of the run gives the span over which T1 and TC were
# counted; the writer counts T0 from time zero, so T0 is not used.
def read_window(run):
    path = os.path.join(simulation_dir, f"{run}.log")
    if not os.path.isfile(path):
        stop(f"no simulation log {path}")
    with open(path) as log:
        for line in log:
            found = re.match(r"^POWER WINDOW (\d+\.\d+) (\d+\.\d+) ns$", line.strip())
            if found:
                start, end = (float(value) * 1000.0 for value in found.groups())
                if end <= start:
                    stop(f"{path}: empty window")
                return start, end
    stop(f"{path} has no POWER WINDOW line")


TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def read_saif(run, start, end):
    path = os.path.join(simulation_dir, f"{run}.saif")
    if not os.path.isfile(path):
        stop(f"no activity file {path}")
    with open(path) as saif:
        tokens = TOKEN.findall(saif.read())
    signals = {}
    scope = []
    depth_kinds = []
    duration = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                scope.append(tokens[index + 2].replace("\\", ""))
                depth_kinds.append("INSTANCE")
                index += 3
                continue
            if keyword == "DURATION":
                duration = float(tokens[index + 2])
            if keyword == "NET" or depth_kinds[-1:] != ["NET"]:
                depth_kinds.append(keyword)
                index += 2
                continue
            # One signal: (name (T0 n) (T1 n) ... (TC n))
            name = keyword.replace("\\", "")
            counts = {}
            index += 2
            while tokens[index] == "(":
                counts[tokens[index + 1]] = float(tokens[index + 2])
                if tokens[index + 3] != ")":
                    stop(f"{path}: unreadable entry of {name}")
                index += 4
            if tokens[index] != ")" or "T1" not in counts or "TC" not in counts:
                stop(f"{path}: unreadable entry of {name}")
            index += 1
            if tuple(scope[:len(SCOPE)]) == SCOPE:
                path_name = ".".join(scope[len(SCOPE):] + [name])
                signals[path_name] = (counts["T1"], counts["TC"])
            continue
        if token == ")":
            if depth_kinds and depth_kinds.pop() == "INSTANCE":
                scope.pop()
            index += 1
            continue
        index += 1
    if duration is None or abs(duration - end) > 1.0:
        stop(f"{path}: duration {duration} ps does not end the window at {end:.0f} ps")
    if not signals:
        stop(f"{path} holds no signal below {'.'.join(SCOPE)}")
    span = end - start
    return {name: (toggles / span, high / span) for name, (high, toggles) in signals.items()}


runs = {}
for run in ("workload", "idle"):
    start, end = read_window(run)
    runs[run] = read_saif(run, start, end)
    print(f"{run}: window {start / 1000:.1f} to {end / 1000:.1f} ns, {len(runs[run])} signals")

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
if db.getChip() is None:
    stop(f"{database_path} holds no design")
block = db.getChip().getBlock()


def rtl_name(name):
    return BANK.sub("", name.replace("\\", ""))


def is_flop(master):
    return (master.isSequential() and not master.isBlock()
            and not GATE_MASTER.match(master.getName()))


def output_terms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None
            and iterm.getSigType() not in ("POWER", "GROUND")]


def pin_name(inst, iterm):
    return f"{inst.getName().replace('/', chr(92) + '/')}/{iterm.getMTerm().getName()}"


# Each entry: (kind, Tcl object name, RTL signal, inverted)
targets = {}
flops = []
flops_mapped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not is_flop(master):
        continue
    flops.append(inst)
    signal = CELL_SUFFIX.sub("", rtl_name(inst.getName()))
    if signal not in runs["workload"]:
        continue
    outputs = output_terms(inst)
    if not outputs:
        continue
    flops_mapped += 1
    for iterm in outputs:
        inverted = iterm.getMTerm().getName() == "QN"
        targets[pin_name(inst, iterm)] = ("pins", signal, inverted)

# The timer keeps no activity on a macro output (the views have no output
# function), so those nets are left to it; their loads are mostly flops
# whose outputs are annotated.
nets_mapped = 0
macro_outputs = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    signal = rtl_name(net.getName())
    if signal not in runs["workload"]:
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(ports) != 1:
        continue
    if drivers and drivers[0].getInst().getMaster().isBlock():
        macro_outputs += 1
        continue
    nets_mapped += 1
    if ports:
        targets.setdefault(ports[0].getName(), ("input_ports", signal, False))
    else:
        iterm = drivers[0]
        targets.setdefault(pin_name(iterm.getInst(), iterm), ("pins", signal, False))

if not flops:
    stop("no flop in the database")
flop_pct = 100.0 * flops_mapped / len(flops)
print(f"flops with simulated activity: {flops_mapped} of {len(flops)} ({flop_pct:.1f}%)")
print(f"named nets with simulated activity: {nets_mapped}, macro outputs left to the timer: {macro_outputs}")
if flop_pct < MINIMUM_FLOP_PCT:
    unmapped = [i.getName() for i in flops
                if CELL_SUFFIX.sub("", rtl_name(i.getName())) not in runs["workload"]][:5]
    stop(f"only {flop_pct:.1f}% of the flops found in the simulation, at least "
         f"{MINIMUM_FLOP_PCT:.0f}% needed, e.g. {unmapped}")

# ---------------------------------------------------------------------------
# Activity files
# ---------------------------------------------------------------------------

# Density is in transitions per picosecond, the library time unit.
for run, signals in runs.items():
    path = os.path.join(output_dir, f"{run}_activity.tcl")
    with open(path, "w") as out:
        for target, (kind, signal, inverted) in sorted(targets.items()):
            if signal not in signals:
                stop(f"{signal} is in the workload run but not in the {run} run")
            density, duty = signals[signal]
            if inverted:
                duty = 1.0 - duty
            getter = "get_pins" if kind == "pins" else "get_ports"
            option = "-pins" if kind == "pins" else "-input_ports"
            out.write(f"set_power_activity {option} [{getter} {{{target}}}] "
                      f"-density {density:.6e} -duty {duty:.6f}\n")
    print(f"{run}: {len(targets)} pins annotated in {path}")

# ---------------------------------------------------------------------------
# Flops behind clock gates
# ---------------------------------------------------------------------------

# Walk back from each clock pin through buffers and inverters; the first
# other driver decides.
def clock_source(iterm):
    seen = set()
    net = iterm.getNet()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        drivers = [term for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        if GATE_MASTER.match(name):
            return driver
        if not PASS_MASTER.match(name):
            return None
        inputs = [term for term in driver.getITerms()
                  if term.getIoType() == "INPUT" and term.getSigType() not in ("POWER", "GROUND")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


gated = 0
gates = set()
for inst in flops:
    clocks = [iterm for iterm in inst.getITerms()
              if iterm.getIoType() == "INPUT" and iterm.getMTerm().getName() == "CLK"]
    if len(clocks) != 1:
        stop(f"flop {inst.getName()} ({inst.getMaster().getName()}) has no single CLK pin")
    gate = clock_source(clocks[0])
    if gate is not None:
        gated += 1
        gates.add(gate.getName())
gated_pct = 100.0 * gated / len(flops)
with open(os.path.join(output_dir, "gated_flops.txt"), "w") as out:
    out.write(f"{gated} {len(flops)} {gated_pct:.2f} {len(gates)}\n")
print(f"flops behind clock gates: {gated} of {len(flops)} ({gated_pct:.1f}%), {len(gates)} gates")
