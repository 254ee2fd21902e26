#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# period_classes.py  Failing endpoints grouped by unit and structure
# ----------------------------------------------------------------------------

import collections
import csv
import re
import sys

# Structures, first match wins
STRUCTURES = [
    ("stall and clock-gate enables", r"(clockgate|u_gate|/ENA$)|stall"),
    ("macro read and write",         r"u_macro/|_ram\b|u_line_|u_resid_|u_sub\."),
    ("stream and hold ports",        r"^(blk_|res_|hold)"),
    ("patch loop",                   r"^u_pred\."),
    ("CfL broadcast and alpha units", r"^u_cfl\.|^u_edge\.u_ac\."),
    ("forward DCT ranks",            r"^u_fwd\.u_(row|column)\."),
    ("inverse DCT ranks",            r"^u_rec\.u_idct"),
    ("quantizer and dequantizer",    r"u_lane\.(product|dequant|rate_index|level)|u_rec\.dequant"),
    ("distortion, rate and cost",    r"u_lane\.(square|low_square|high_square|cross|error)|^u_fwd\.u_cost\."),
    ("window-counter decode",        r"u_ctrl\.cycle"),
]


def unit(name):
    match = re.match(r"(u_\w+)", name)
    return match.group(1) if match else "port"


def register(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"/\w+$", "", name)


def structure(start, end):
    for label, pattern in STRUCTURES:
        if re.search(pattern, end) or re.search(pattern, start):
            return label
    return "other"


def main(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        sys.exit(f"period_classes: no endpoints in {path}")
    by_structure = collections.defaultdict(list)
    by_unit = collections.defaultdict(list)
    by_register = collections.defaultdict(list)
    for row in rows:
        slack = float(row["slack_ps"])
        start, end = row["startpoint"], row["endpoint"]
        by_structure[structure(start, end)].append(slack)
        by_unit[unit(end)].append(slack)
        by_register[(register(end), register(start))].append(slack)

    print(f"{len(rows)} endpoints in {path}\n")
    print(f"{'Structure':34s} {'Ends':>6s} {'Worst ps':>9s}")
    for label, slacks in sorted(by_structure.items(), key=lambda item: min(item[1])):
        print(f"{label:34s} {len(slacks):6d} {min(slacks):9.1f}")
    print(f"\n{'Unit':34s} {'Ends':>6s} {'Worst ps':>9s}")
    for name, slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        print(f"{name:34s} {len(slacks):6d} {min(slacks):9.1f}")
    print(f"\n{'Endpoint register':48s} {'Ends':>5s} {'Worst':>7s}  Start register")
    for (end, start), slacks in sorted(by_register.items(), key=lambda item: min(item[1]))[:40]:
        print(f"{end:48s} {len(slacks):5d} {min(slacks):7.1f}  {start}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: period_classes.py endpoints.tsv")
    main(sys.argv[1])
