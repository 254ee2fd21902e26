#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_arcs.py  Arc values of the lane's Liberty model, for its datasheet
# ----------------------------------------------------------------------------

# Prints the figures of the integration notes' Liberty table: the first
# value of each table (zero input transition, smallest load) of the clock
# insertion, the minimum period, the hold of blk_data and the clock-to-output
# of blk_ready, res_data and apb_prdata, in ps. Early clock-to-output values
# come from the groups with an sdf_cond, late ones from the others.

import argparse
import collections
import re
import sys


def block(text, start):
    """Text between the brace before start and its partner."""
    depth = 1
    end = start
    while depth:
        if end >= len(text):
            sys.exit("liberty_arcs: unbalanced braces")
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
        end += 1
    return text[start:end - 1]


def read_arcs(path):
    text = open(path).read()
    arcs = collections.defaultdict(list)
    for pin in re.finditer(r'\bpin\("?([\w\[\]]+)"?\)\s*\{', text):
        base = re.sub(r"\[\d+\]$", "", pin.group(1))
        body = block(text, pin.end())
        for timing in re.finditer(r"\btiming\(\)\s*\{", body):
            group = block(body, timing.end())
            kind = re.search(r"timing_type : (\w+)", group)
            values = {}
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{"
                                     r"[^}]*?values\(\"([^\"]*)\"", group):
                values[table.group(1)] = float(table.group(2).split(",")[0])
            arcs[base].append((kind.group(1) if kind else "combinational", "sdf_cond" in group, values))
    return arcs


def values(arcs, pin, kind, early=None, tables=None):
    found = [value for arc_kind, conditioned, table_values in arcs[pin]
             if arc_kind == kind and (early is None or conditioned == early)
             for table, value in table_values.items() if tables is None or table in tables]
    if not found:
        sys.exit("liberty_arcs: no %s arc on %s" % (kind, pin))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    options = parser.parse_args()
    arcs = read_arcs(options.liberty)
    rows = [
        ("clk", "Insertion, rising edge, least to most",
         min(values(arcs, "clk", "min_clock_tree_path", tables=["cell_rise"])),
         max(values(arcs, "clk", "max_clock_tree_path", tables=["cell_rise"]))),
        ("clk", "Minimum period", min(values(arcs, "clk", "minimum_period")), None),
        ("blk_data", "Hold to clk", min(values(arcs, "blk_data", "hold_rising")),
         max(values(arcs, "blk_data", "hold_rising"))),
    ]
    for pin in ("blk_ready", "res_data", "apb_prdata"):
        rows.append((pin, "Clock-to-output, early to late",
                     min(values(arcs, pin, "rising_edge", early=True)),
                     max(values(arcs, pin, "rising_edge", early=False))))
    for pin, arc, low, high in rows:
        figure = "%.1f" % low if high is None else "%.1f to %.1f" % (low, high)
        print("%-11s %-39s %s" % (pin, arc, figure))


if __name__ == "__main__":
    main()
