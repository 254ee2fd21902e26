#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# added_cells.py  Cells added after synthesis, by kind
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

# Kinds by instance name, first match wins; the flow and the project's hooks
# name the cells they add
KINDS = [
    ("hold buffers",                 r"^hold\d+$"),
    ("clock tree buffers",           r"^(clkbuf|clkinv|clkload|delaybuf)"),
    ("macro clock branches",         r"^macro_clock"),
    ("repair buffers and inverters", r"^(rebuffer|split|wire|max_cap|max_length|load_slew|place)\d*"),
    ("port buffers",                 r"^(input|output)\d+$|^[a-z_]+(_\d+_)?_?buffer(_?\d+)?$"),
    ("restructured logic",           r"^(remap|rebuilt|clone|gate_clone)"),
]

# Kinds by master, ahead of the names
MASTER_KINDS = [
    ("tie cells",                    r"^TIE"),
    ("scan lockups",                 r"^DLL"),
    ("taps and row ends",            r"^TAPCELL"),
]
FILL = re.compile(r"^(FILLER|DECAP)", re.I)


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w.$\[\]]+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            names.add(match.group(2).lstrip("\\"))
    return names


def def_components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        yield match.group(1).replace("\\", ""), match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Cells added after synthesis, by kind")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("layout", help="final DEF")
    options = parser.parse_args()

    synthesized = netlist_instances(options.netlist)
    if not synthesized:
        sys.exit("added_cells: no instances read from the netlist")
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    unsorted = collections.Counter()
    placed = 0
    for name, master in def_components(options.layout):
        if FILL.match(master) or master.startswith("fake"):
            continue
        placed += 1
        if name in synthesized:
            continue
        # Cells of the kept synchronizer modules carry their module's path
        local = name.rsplit("/", 1)[-1]
        if "/" in name and not any(re.search(pattern, local) for _, pattern in KINDS):
            continue
        name = local if "/" in name else name
        for kind, pattern in MASTER_KINDS + KINDS:
            if re.search(pattern, master if (kind, pattern) in MASTER_KINDS else name):
                counts[kind] += 1
                masters[kind][master.split("_ASAP7")[0]] += 1
                break
        else:
            unsorted[re.sub(r"\d+", "N", name)] += 1
    if not placed:
        sys.exit("added_cells: no components read from the layout")

    added = sum(counts.values()) + sum(unsorted.values())
    print(f"{len(synthesized)} cells synthesized, {placed} placed without fill, {added} added")
    print(f"\n{'Kind':32s} {'Cells':>7s}  Commonest masters")
    for kind, _ in MASTER_KINDS + KINDS:
        common = ", ".join(f"{m} {n}" for m, n in masters[kind].most_common(3))
        print(f"{kind:32s} {counts[kind]:7d}  {common}")
    for name, count in unsorted.most_common():
        print(f"{'other: ' + name:32s} {count:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
