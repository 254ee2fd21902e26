#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_area.py  Cell area and flops of each lane unit
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

UNITS = ["in", "edge", "pred", "cfl", "fwd", "rec", "dec", "out", "apb", "rate", "ctrl"]
FLOP = re.compile(r"^DFF")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
MODULE = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s*(\d+)\s+[\d.]+\s+(\S+)$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s{3}(\S+)$")

# Outline rule of the floorplan
UTILIZATION = 0.54
ASPECT = 2.0
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MARGIN_X = 40 * SITE_WIDTH
MARGIN_Y = 8 * ROW_HEIGHT


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef_areas(paths):
    areas = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
    return areas, blocks


def read_modules(path):
    modules = {}
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            header = MODULE.match(line)
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    current = None
                    continue
                current = {"cells": {}, "children": {}}
                modules[name] = current
                continue
            if current is None:
                continue
            child = SUBMODULE.match(line)
            if child:
                current["children"][child.group(2)] = int(child.group(1))
                continue
            cell = CELL.match(line)
            if cell and cell.group(2) != "cells":
                name = cell.group(2)
                current["cells"][name] = current["cells"].get(name, 0) + int(cell.group(1))
    if not modules:
        raise SystemExit(f"{path}: no module sections")
    return modules


# ----------------------------------------------------------------------------
# Roll-up
# ----------------------------------------------------------------------------

def unit_of(module):
    base = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module.lstrip("\\"))
    stem = base[len("thebe_"):] if base.startswith("thebe_") else base
    return "u_" + stem if stem in UNITS else "top"


def flatten(modules, name, count, totals):
    module = modules.get(name)
    if module is None:
        raise SystemExit(f"module {name} is instantiated but has no section")
    for cell, number in module["cells"].items():
        totals[cell] = totals.get(cell, 0) + number * count
    for child, number in module["children"].items():
        flatten(modules, child, count * number, totals)


def summarize(cells, areas, blocks):
    row = {"cells": 0, "flops": 0, "area": 0.0, "scan_area": 0.0, "macros": 0.0}
    for cell, number in cells.items():
        if cell not in areas:
            raise SystemExit(f"no LEF area for {cell}")
        area = areas[cell] * number
        if cell in blocks:
            row["macros"] += area
            continue
        row["cells"] += number
        row["area"] += area
        twin = SCAN_TWIN.match(cell)
        if twin:
            scan_cell = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
            if scan_cell not in areas:
                raise SystemExit(f"no LEF area for {scan_cell}")
            row["scan_area"] += areas[scan_cell] * number
        else:
            row["scan_area"] += area
        if FLOP.match(cell):
            row["flops"] += number
    return row


def outline(cell_area, macro_area):
    core = (cell_area + macro_area) / UTILIZATION
    height = math.ceil(math.sqrt(core / ASPECT) / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    width = math.ceil(height * ASPECT / SITE_WIDTH - 1e-9) * SITE_WIDTH
    return width + 2 * MARGIN_X, height + 2 * MARGIN_Y


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Roll a by-module cell report up to the lane's units")
    parser.add_argument("report", help="cell report by module")
    parser.add_argument("lef", nargs="+", help="LEF files with every cell and macro of the report")
    parser.add_argument("--top", default="thebe_ird")
    args = parser.parse_args()

    areas, blocks = read_lef_areas(args.lef)
    modules = read_modules(args.report)
    if args.top not in modules:
        raise SystemExit(f"no section for the top module {args.top}")

    rows = {}
    groups = {"top": dict(modules[args.top]["cells"])}
    for child, number in modules[args.top]["children"].items():
        unit = unit_of(child)
        flatten(modules, child, number, groups.setdefault(unit, {}))

    macro_area = 0.0
    for unit, cells in groups.items():
        rows[unit] = summarize(cells, areas, blocks)
        macro_area += rows[unit]["macros"]

    order = ["u_" + unit for unit in UNITS] + ["top"]
    total = {"cells": 0, "flops": 0, "area": 0.0, "scan_area": 0.0}
    print(f"{'Unit':<8} {'Cells':>8} {'Flops':>7} {'Area um2':>10} {'As SDFH um2':>12}")
    for unit in order:
        row = rows.get(unit, {"cells": 0, "flops": 0, "area": 0.0, "scan_area": 0.0})
        for key in total:
            total[key] += row[key]
        print(f"{unit:<8} {row['cells']:>8} {row['flops']:>7} {row['area']:>10.1f} {row['scan_area']:>12.1f}")
    print(f"{'macros':<8} {'':>8} {'':>7} {macro_area:>10.1f} {macro_area:>12.1f}")
    print(f"{'total':<8} {total['cells']:>8} {total['flops']:>7} {total['area'] + macro_area:>10.1f} "
          f"{total['scan_area'] + macro_area:>12.1f}")

    width, height = outline(total["scan_area"], macro_area)
    print(f"outline at {UTILIZATION:.0%}: die {width:.3f} x {height:.3f} um, {width * height:.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
