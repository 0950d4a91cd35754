# ===========================================================================
# power_activity.py : RTL activity mapped onto a database
# ===========================================================================

import collections
import json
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

# The gates of the clock wrapper are told apart by instance name, and any
# other gate is one that synthesis put on an enabled register bank. The
# tree builder's copies of a gate count as that gate.
CLI_ROOT_GATE = re.compile(r"^u_clock_reset\.u_cli_gate\.")
CLIENT_GATE = re.compile(r"^u_clock_reset\.g_client_gate\\?\[(\d+)\\?\]\.")
GATE_COPY = re.compile(r"_clone_\d+$")
TEST_PORTS = ("scan_clk", "scan_mode", "scan_en")

# Reasons for the flops left on an ungated root, by root and unit
UNGATED_REASONS = {
    ("clk_cli", "u_clock_reset"): "reset synchronizers (asynchronous reset, not scanned)",
    ("clk_core", "u_clock_reset"): "reset synchronizers (asynchronous reset, not scanned)",
    ("hclk", "u_clock_reset"): "reset synchronizers (asynchronous reset, not scanned)",
    ("clk_cli", "u_ingress"): "always-on part before the root gate: input valid and channel, "
                              "service and space synchronizers, held credit counts, "
                              "credit outputs, drop counters",
    ("clk_cli", "u_ahb_regs"): "client end of the register crossing, which reads the "
                               "always-on drop counters",
    ("clk_core", "u_gmp_engine"): "OPU4 position, overhead, lane plan and client service "
                                  "states, which build overhead and fill in idle",
    ("clk_core", "u_crossbar"): "lane pipeline and line output, loaded every cycle "
                                "(idle carries fill)",
    ("clk_core", "u_scheduler"): "pick and per-client hold counts, loaded every cycle",
    ("clk_core", "u_buffer_manager"): "entry and frame flags without an enable",
    ("clk_core", "u_descriptor_queue"): "per-client 3-bit counts and heads, below the "
                                        "4-flop bank of synthesis, and macro strobes",
    ("clk_core", "u_packet_buffers"): "macro strobes and read-return select, loaded every cycle",
    ("clk_core", "u_cdc_fifo"): "read end of the crossing: Gray pointer synchronizers, "
                                "read address, flush flag",
    ("clk_core", "u_ingress"): "space flags that the client side synchronizes",
    ("clk_core", "u_ahb_regs"): "core end of the register crossing: handshake and step flags",
    ("clk_core", "u_encapsulator"): "stage valid bits without an enable",
    ("clk_core", "u_frame_builder"): "stage valid bits and trail-trace handshake without an enable",
    ("hclk", "u_ahb_regs"): "AHB side: bus state, read data and response outputs, "
                            "crossing synchronizers",
    ("hclk", "u_gmp_engine"): "SERVICE register bits, named after the synchronizer "
                              "that they feed",
}
UNNAMED = "unnamed"
UNNAMED_REASON = "registers that synthesis left without a name, unit not read"


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getNet() is not None
            and iterm.getSigType() not in ("POWER", "GROUND")]


# Functional clock ports in the fan-in of a net, up to depth cells deep
def clock_ports(net, depth):
    ports = {bterm.getName() for bterm in net.getBTerms()} - set(TEST_PORTS)
    if ports or depth == 0:
        return ports
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            for source in input_nets(iterm.getInst()):
                ports |= clock_ports(source, depth - 1)
    return ports


# Walk back from a clock pin through buffers, inverters and gates to the
# clock port; the test mux is the first other cell, and the port behind it
# is the root. Returns the gates passed, nearest first, and the root.
def clock_path(iterm):
    gates = []
    seen = set()
    net = iterm.getNet()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = {bterm.getName() for bterm in net.getBTerms()}
        if ports:
            return gates, ports.pop() if len(ports) == 1 else None
        drivers = [term for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return gates, None
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        if GATE_MASTER.match(name):
            gates.append(driver)
            net = driver.findITerm("CLK").getNet()
            continue
        if PASS_MASTER.match(name):
            inputs = input_nets(driver)
            net = inputs[0] if len(inputs) == 1 else None
            continue
        ports = set()
        for source in input_nets(driver):
            ports |= clock_ports(source, 2)
        return gates, ports.pop() if len(ports) == 1 else None
    return gates, None


# A flop named after a net of the top level belongs to the unit whose
# output drives that net, as the top-level RTL connects it.
def top_net_units():
    try:
        with open("design.json") as file:
            design = json.load(file)
        sources = {}
        for path in design["files"]:
            with open(path) as file:
                sources[path] = file.read()
        top_module = design["top"]
    except (OSError, KeyError, ValueError) as error:
        stop(f"RTL not read from design.json: {error}")
    outputs = {}
    top = None
    for path, source in sources.items():
        module = re.search(r"^\s*module\s+(\w+)", source, re.M)
        if module is None:
            continue
        outputs[module.group(1)] = set(re.findall(
            r"^\s*output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", source, re.M))
        if module.group(1) == top_module:
            top = path
    if top is None:
        stop(f"no module {top_module} in the files of design.json")
    units = {}
    instances = re.findall(r"\b(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\((.*?)\);", sources[top], re.S)
    for module, instance, body in instances:
        for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", body):
            if port in outputs.get(module, ()):
                units[net] = instance
    if not units:
        stop(f"no unit output found in {top}")
    return units


units_of_nets = top_net_units()


def unit_of(inst):
    name = inst.getName().replace("\\", "")
    if re.match(r"^_\d+_$", name):
        return UNNAMED
    if name.startswith("u_"):
        return name.split(".")[0]
    return units_of_nets.get(re.split(r"[\[$.]", name)[0], "top")


# Per gate kind and root: gates, gate cells and flops
gate_kinds = {}
ungated = collections.Counter()
series = 0
for inst in flops:
    clocks = [iterm for iterm in inst.getITerms()
              if iterm.getIoType() == "INPUT" and iterm.getMTerm().getName() == "CLK"]
    if len(clocks) != 1:
        stop(f"flop {inst.getName()} ({inst.getMaster().getName()}) has no single CLK pin")
    gates, root = clock_path(clocks[0])
    if root is None:
        stop(f"no clock port found behind flop {inst.getName()}")
    if len(gates) > 1:
        series += 1
    if not gates:
        ungated[(root, unit_of(inst))] += 1
        continue
    gate = gates[0].getName().replace("\\", "")
    if CLI_ROOT_GATE.match(gate):
        kind = "clk_cli_root"
    elif CLIENT_GATE.match(gate):
        kind = "client_branch"
    else:
        kind = "bank"
    entry = gate_kinds.setdefault((kind, root), [set(), set(), 0])
    entry[0].add(GATE_COPY.sub("", gate))
    entry[1].add(gate)
    entry[2] += 1

gated = sum(entry[2] for entry in gate_kinds.values())
gated_pct = 100.0 * gated / len(flops)
order = {"clk_cli_root": 0, "client_branch": 1, "bank": 2}
with open(os.path.join(output_dir, "gated_flops.txt"), "w") as out:
    out.write(f"flops {len(flops)}\n")
    for (kind, root), (names, cells, count) in sorted(gate_kinds.items(),
                                                      key=lambda item: (order[item[0][0]], item[0][1])):
        out.write(f"gate {kind} {root} {len(names)} {len(cells)} {count}\n")
    for (root, unit), count in sorted(ungated.items()):
        reason = UNNAMED_REASON if unit == UNNAMED else UNGATED_REASONS.get((root, unit), "no reason listed")
        out.write(f"ungated {root} {unit} {count} {reason}\n")
    out.write(f"series {series}\n")
gates_total = sum(len(entry[0]) for entry in gate_kinds.values())
print(f"flops behind clock gates: {gated} of {len(flops)} ({gated_pct:.1f}%), {gates_total} gates")
