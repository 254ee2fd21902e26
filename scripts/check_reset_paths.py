#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_paths.py  Reset assertion reaches logic through two plain flops
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from collections import defaultdict

ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
PLAIN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
PASS_THROUGH = {"$not", "$logic_not", "$pos", "$buf"}
PLAIN_STAGES = 2


def output_ports(cell):
    directions = cell.get("port_directions", {})
    return [port for port, direction in directions.items() if direction == "output"]


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("error: expected one top module in %s, found %d" % (path, len(tops)))
    module = design["modules"][tops[0]]

    sinks = defaultdict(list)
    for name, cell in module["cells"].items():
        outputs = output_ports(cell)
        if not cell.get("port_directions"):
            sys.exit("error: cell %s (%s) has no port directions" % (name, cell["type"]))
        for port, bits in cell["connections"].items():
            if port in outputs:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    sinks[bit].append((name, port))
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    sinks[bit].append(("port " + name, "output"))
    return module["cells"], sinks


# Flop D inputs reached from one flop's Q through inverters and buffers,
# and every other sink met on the way.
def reached(cells, sinks, flop):
    bits = [bit for bit in cells[flop]["connections"]["Q"] if isinstance(bit, int)]
    flops = set()
    others = set()
    seen = set()
    while bits:
        bit = bits.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, port in sinks[bit]:
            cell = cells.get(name)
            if cell is None:
                others.add("%s" % name)
            elif cell["type"] in PASS_THROUGH and len(cell["connections"]["Y"]) == 1:
                bits.extend(cell["connections"]["Y"])
            elif port == "D" and cell["type"] in ASYNC_FLOPS | PLAIN_FLOPS:
                flops.add(name)
            else:
                others.add("%s.%s (%s)" % (name, port, cell["type"]))
    return flops, others


# Every flop and output port in the combinational fan-out of one flop's Q
def cone(cells, sinks, flop):
    bits = [bit for bit in cells[flop]["connections"]["Q"] if isinstance(bit, int)]
    flops = set()
    ports = set()
    seen = set()
    while bits:
        bit = bits.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, port in sinks[bit]:
            cell = cells.get(name)
            if cell is None:
                ports.add(name)
            elif cell["type"] in ASYNC_FLOPS | PLAIN_FLOPS:
                flops.add(name)
            else:
                for output in output_ports(cell):
                    bits.extend(b for b in cell["connections"][output] if isinstance(b, int))
    return flops, ports


def label(name):
    return name.replace("$driver$", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened design from write_json")
    parser.add_argument("--one-stage", action="append", default=[], metavar="FLOP",
                        help="flop that may take the reset after the first plain stage")
    arguments = parser.parse_args()
    one_stage = set(arguments.one_stage)

    cells, sinks = load(arguments.netlist)
    names = {label(name) for name in cells}
    for name in sorted(one_stage - names):
        print("RESET PATHS FAIL: listed flop %s is not in the design" % name)
        return 1
    starts = sorted(name for name, cell in cells.items() if cell["type"] in ASYNC_FLOPS)
    if not starts:
        print("RESET PATHS FAIL: no flop with an asynchronous reset found")
        return 1

    failures = 0
    for start in starts:
        flops, others = reached(cells, sinks, start)
        if others:
            for other in sorted(others)[:5]:
                print("%s: read directly by %s" % (label(start), label(other)))
            failures += 1
            continue
        if any(cells[flop]["type"] in ASYNC_FLOPS for flop in flops):
            print("%s: feeds the next stage of its synchronizer" % label(start))
            continue
        stages = [flops]
        short = False
        for depth in range(1, PLAIN_STAGES):
            following = set()
            for flop in stages[-1]:
                nexts, stage_others = reached(cells, sinks, flop)
                plain = {name for name in nexts if cells[name]["type"] in PLAIN_FLOPS}
                if depth == 1 and (stage_others or plain != nexts):
                    early, ports = cone(cells, sinks, flop)
                    listed = {label(name) for name in early - plain} <= one_stage
                    if listed and not ports:
                        print("%s: plain stage 1 %s also resets %s" % (
                            label(start), label(flop),
                            ", ".join(sorted(label(name) for name in early - plain))))
                        stage_others = set()
                        nexts = plain
                if stage_others or plain != nexts:
                    for other in sorted(stage_others | (nexts - plain))[:5]:
                        print("%s: plain stage %d %s read by %s" % (label(start), depth,
                                                                   label(flop), label(other)))
                    short = True
                following |= plain
            stages.append(following)
        if short:
            failures += 1
            continue
        if not flops:
            print("%s: drives no flop" % label(start))
            failures += 1
            continue
        print("%s: %d plain stages, then %s" % (label(start), PLAIN_STAGES,
                                                 ", ".join(sorted(label(f) for f in stages[-1]))))

    print("%d flops with an asynchronous reset checked" % len(starts))
    if failures:
        print("RESET PATHS FAIL: %d paths from an asynchronous reset flop reach logic "
              "through fewer than %d plain flops" % (failures, PLAIN_STAGES))
        return 1
    print("RESET PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
