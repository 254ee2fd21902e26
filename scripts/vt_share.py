#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py  Cell count by threshold flavour, SLVT share limit
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_NAME = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ----------------------------------------------------------------------------
# Cell masters of a DEF or a Verilog netlist
# ----------------------------------------------------------------------------

def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"(?:^|;)\s*([A-Za-z_]\w*_ASAP7_75t_(?:L|R|SL))\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(",
                      text, re.M)


def read_masters(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    if re.search(r"^COMPONENTS\s", text, re.M):
        return def_masters(text)
    return verilog_masters(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour.")
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--max-share", type=float, required=True,
                        help="largest allowed SLVT share of cells, as a fraction")
    arguments = parser.parse_args()

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    others = 0
    for master in read_masters(arguments.layout):
        match = VT_NAME.search(master)
        if not match:
            others += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    print(f"{'Flavour':<8} {'Cells':>8} {'Share':>7}")
    for flavour, count in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"{flavour:<8} {count:>8} {share:>6.1f}%")
    print(f"{'Total':<8} {total:>8}")
    print(f"Left out: {physical} tap, filler and decap cells, {others} cells of no flavour")

    if total == 0:
        print("SLVT SHARE FAIL: no standard cells found")
        return 1
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= arguments.max_share else "FAIL"
    print(f"SLVT SHARE {verdict}: {100.0 * share:.1f}% of {total} cells, "
          f"limit {100.0 * arguments.max_share:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
