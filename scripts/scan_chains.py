#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : chain trace of a netlist, shift results checked
# ===========================================================================
"""Usage: scan_chains.py trace NETLIST CELLS.json TABLE
       scan_chains.py check TABLE LOG
"""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

def tokens_of(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    for escaped, name, number, symbol in TOKEN.findall(text):
        yield escaped or name or number or symbol


class Netlist:
    def __init__(self, path):
        self.pins = {}
        self.cells = {}
        self.aliases = {}
        self.ports = {}
        self.modules = 0
        self.tokens = list(tokens_of(path))
        self.index = 0
        self.parse()

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def expression(self):
        if self.peek() == "{":
            self.take()
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take()
            return parts
        name = self.take()
        if self.peek() == "[":
            self.take()
            bit = self.take()
            self.take()
            name = f"{name}[{bit}]"
        return name

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                self.modules += 1
                self.skip_statement()
            elif token in ("input", "output", "inout"):
                width = 1
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.take()
                    low = int(self.take())
                    self.take()
                    width = abs(high - low) + 1
                while self.peek() != ";":
                    name = self.take()
                    if name != ",":
                        self.ports[name] = width
                self.take()
            elif token == "wire":
                self.skip_statement()
            elif token == "endmodule":
                continue
            elif token == "assign":
                target = self.expression()
                self.take()
                source = self.expression()
                self.take()
                self.aliases[target] = source
            else:
                instance = self.take()
                self.cells[instance] = token
                connections = {}
                self.take()
                while self.peek() != ")":
                    if self.take() != ".":
                        continue
                    pin = self.take()
                    self.take()
                    if self.peek() != ")":
                        connections[pin] = self.expression()
                    self.take()
                self.take()
                self.take()
                self.pins[instance] = connections


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

def trace(arguments):
    netlist = Netlist(arguments.netlist)
    with open(arguments.cells) as handle:
        table = json.load(handle)
    if netlist.modules != 1:
        sys.exit(f"scan_chains: expected one flat module, found {netlist.modules}")

    drivers = {}
    for instance, cell in netlist.cells.items():
        for pin in table.get(cell, {}).get("outputs", []):
            net = netlist.pins[instance].get(pin)
            if isinstance(net, str):
                drivers[net] = (instance, cell, pin)
    scan_flops = {instance for instance, cell in netlist.cells.items() if "shift" in table.get(cell, {})}

    if "scan_out" not in netlist.ports or "scan_in" not in netlist.ports:
        sys.exit("scan_chains: the netlist has no scan_in or scan_out port")
    ports = range(netlist.ports["scan_out"])

    # Back from each output to its input, through buffers and inverters
    errors = []
    chains = []
    placed = {}
    for chain in ports:
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        while net != start:
            if net in netlist.aliases:
                net = netlist.aliases[net]
                continue
            if net not in drivers:
                errors.append(f"chain {chain}: net {net} after {len(flops)} flops is not driven by a cell "
                              f"and is not {start}")
                break
            instance, cell, pin = drivers[net]
            entry = table[cell]
            if "shift" in entry and entry["shift"]["output"] == pin:
                if instance in placed:
                    errors.append(f"chain {chain}: {instance} is reached twice (already in chain {placed[instance]})")
                    break
                placed[instance] = chain
                flops.append(instance)
                inversions += entry["shift"]["inverts"]
                net = netlist.pins[instance].get(entry["shift"]["input"])
            elif "follows" in entry and entry["follows"]["output"] == pin:
                inversions += entry["follows"]["inverts"]
                net = netlist.pins[instance].get(entry["follows"]["input"])
            else:
                errors.append(f"chain {chain}: net {net} after {len(flops)} flops is driven by {cell} "
                              f"{instance}.{pin}, which does not pass the scan data")
                break
            if net is None:
                errors.append(f"chain {chain}: {instance} ({cell}) has its scan input open")
                break
        flops.reverse()
        chains.append((chain, len(flops), inversions % 2, flops[0] if flops else "-", flops[-1] if flops else "-"))

    # Every scan flop on exactly one chain
    unplaced = sorted(scan_flops - set(placed))
    if unplaced:
        errors.append(f"{len(unplaced)} of {len(scan_flops)} scan flops are on no chain, e.g. {', '.join(unplaced[:3])}")

    with open(arguments.table, "w") as handle:
        handle.write(f"scan_flops {len(scan_flops)}\n")
        for chain, length, inverted, first, last in chains:
            handle.write(f"chain {chain} length {length} inverted {inverted} first {first} last {last}\n")
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(chains)} chains traced")
    for error in errors:
        print(f"SCAN TRACE: {error}")
    sys.exit(1 if errors else 0)


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+length\s+(\d+)\s+inverted\s+(\d+)")


def check(arguments):
    with open(arguments.table) as handle:
        traced = {int(m[0]): (int(m[1]), int(m[2])) for m in CHAIN_LINE.findall(handle.read())}
    with open(arguments.log) as handle:
        log = handle.read()
    simulated = {}
    for line in log.splitlines():
        if line.startswith("FLUSH chain"):
            match = CHAIN_LINE.search(line)
            simulated[int(match[1])] = (int(match[2]), int(match[3]))

    errors = []
    if "SCAN FLUSH DONE" not in log:
        errors.append("the simulation did not finish")
    for line in log.splitlines():
        if line.startswith("FLUSH ERROR"):
            errors.append(line[len("FLUSH ERROR "):])
    for chain, (length, inverted) in sorted(traced.items()):
        if chain not in simulated:
            errors.append(f"chain {chain}: no simulated result")
        elif simulated[chain] != (length, inverted):
            errors.append(f"chain {chain}: shifted length {simulated[chain][0]} inverted {simulated[chain][1]}, "
                          f"traced length {length} inverted {inverted}")

    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  result")
    for chain, (length, inverted) in sorted(simulated.items()):
        result = "pass" if not any(e.startswith(f"chain {chain}:") for e in errors) else "FAIL"
        print(f"{chain:>5}  {length:>6}  {inverted:>8}  {result}")
    for error in errors:
        print(f"SCAN FLUSH: {error}")
    print("SCAN FLUSH FAIL" if errors else "SCAN FLUSH PASS")
    sys.exit(1 if errors else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("cells")
    tracing.add_argument("table")
    checking = commands.add_parser("check")
    checking.add_argument("table")
    checking.add_argument("log")
    arguments = parser.parse_args()
    trace(arguments) if arguments.command == "trace" else check(arguments)


if __name__ == "__main__":
    main()
