#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Scan chains traced through a flat netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self):
        self.master = {}
        self.pins = {}
        self.loads = {}
        self.outputs = set()
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
BITS = re.compile(r"\[(\d+):(\d+)\]\s*(\S+)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0",
            "supply1"}


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    netlist = Netlist()
    inside = False
    found = False
    raw_pins = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            inside = False
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            inside = plain(name) == top
            found = found or inside
            continue
        if not inside:
            continue
        word = statement.split()[0]
        if word == "output":
            for item in statement[len("output"):].split(","):
                bus = BITS.match(item.strip())
                if bus:
                    high, low, name = int(bus.group(1)), int(bus.group(2)), plain(bus.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.outputs.add(f"{name}[{bit}]")
                else:
                    netlist.outputs.add(plain(item))
            continue
        if word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist.join(plain(right), plain(left))
            continue
        if word in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"unreadable statement: {statement[:120]}")
        master, instance, body = match.group(1), plain(match.group(2)), match.group(3)
        netlist.master[instance] = plain(master)
        raw_pins.append((instance, PIN.findall(body)))
    if not found:
        raise SystemExit(f"module {top} not found in {path}")

    # Nets are joined through assignments before any load is recorded
    for instance, pins in raw_pins:
        connections = {}
        for pin, expression in pins:
            if not expression or expression.startswith("{") or "'" in expression:
                continue
            net = netlist.find(plain(expression))
            connections[pin] = net
            netlist.loads.setdefault(net, []).append((instance, pin))
        netlist.pins[instance] = connections
    return netlist


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def kind(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("DLL"):
        return "latch"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return "other"


def next_elements(netlist, start, ports):
    found = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in ports.get(net, []):
            found.append(("port", port, parity))
        for instance, pin in netlist.loads.get(net, []):
            role = kind(netlist.master[instance])
            if role == "flop" and pin == "SI":
                found.append(("flop", instance, parity))
            elif role == "latch" and pin == "D":
                found.append(("latch", instance, parity))
            elif role in ("buffer", "inverter") and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output is not None:
                    stack.append((output, parity ^ (role == "inverter")))
    return found


def trace(netlist, chains, scan_in, scan_out):
    ports = {}
    for name in netlist.outputs:
        if name.startswith(f"{scan_out}["):
            ports.setdefault(netlist.find(name), []).append(name)

    errors = []
    table = []
    for chain in range(chains):
        flops = []
        lockups = 0
        parity = 0
        visited = set()
        net = netlist.find(f"{scan_in}[{chain}]")
        while True:
            found = next_elements(netlist, net, ports)
            if len(found) != 1:
                named = ", ".join(f"{role} {name}" for role, name, _ in found[:4]) or "nothing"
                after = flops[-1] if flops else f"{scan_in}[{chain}]"
                errors.append(f"chain {chain}: after {after} (flop {len(flops)}) the chain "
                              f"reaches {len(found)} scan inputs: {named}")
                break
            role, name, path_parity = found[0]
            parity ^= path_parity
            if role == "port":
                if name != f"{scan_out}[{chain}]":
                    errors.append(f"chain {chain}: ends at {name}")
                break
            if name in visited:
                errors.append(f"chain {chain}: loops back to {name}")
                break
            visited.add(name)
            if role == "flop":
                flops.append(name)
                parity ^= 1
                net = netlist.pins[name].get("QN")
            else:
                lockups += 1
                net = netlist.pins[name].get("Q")
            if net is None:
                errors.append(f"chain {chain}: {name} drives nothing")
                break
        table.append({"flops": flops, "lockups": lockups, "invert": parity})

    chained = set()
    for entry in table:
        chained.update(entry["flops"])
    loose = sorted(name for name, master in netlist.master.items()
                   if kind(master) == "flop" and name not in chained)
    if loose:
        errors.append(f"{len(loose)} scan flops in no chain, first {loose[0]}")
    return table, errors


# ----------------------------------------------------------------------------
# Stitching report
# ----------------------------------------------------------------------------

def compare_report(path, table):
    expected = {}
    lockups = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            chain = int(fields[0])
            if fields[1] == "-":
                lockups[chain] = lockups.get(chain, 0) + 1
            else:
                expected.setdefault(chain, []).append(plain(fields[2].replace("\\", "")))

    errors = []
    if len(expected) != len(table):
        errors.append(f"report lists {len(expected)} chains, netlist has {len(table)}")
    for chain, entry in enumerate(table):
        listed = expected.get(chain, [])
        traced = entry["flops"]
        if listed != traced:
            first = next((index for index, (a, b) in enumerate(zip(listed, traced)) if a != b),
                         min(len(listed), len(traced)))
            errors.append(f"chain {chain}: {len(traced)} flops traced, {len(listed)} in the "
                          f"report, first difference at position {first}")
        if lockups.get(chain, 0) != entry["lockups"]:
            errors.append(f"chain {chain}: {entry['lockups']} lockup latches traced, "
                          f"{lockups.get(chain, 0)} in the report")
    return errors


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="thebe_ird")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--report", help="chain list written by the stitching step")
    parser.add_argument("--plusargs", help="file for the shift testbench")
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist, arguments.top)
    table, errors = trace(netlist, arguments.chains, arguments.scan_in, arguments.scan_out)
    if arguments.report:
        errors += compare_report(arguments.report, table)

    print(f"{'chain':>5} {'flops':>7} {'lockups':>8}  inversion")
    for chain, entry in enumerate(table):
        print(f"{chain:>5} {len(entry['flops']):>7} {entry['lockups']:>8}  "
              f"{'inverting' if entry['invert'] else 'not inverting'}")
    total = sum(len(entry["flops"]) for entry in table)
    print(f"{total} scan flops in {len(table)} chains")

    if errors:
        for error in errors:
            print(f"error: {error}")
        print("SCAN TRACE FAIL")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as out:
            for chain, entry in enumerate(table):
                out.write(f"+length{chain}={len(entry['flops'])} +invert{chain}={entry['invert']}\n")
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
