#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_swap.py  Netlist copy with two scan inputs swapped
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
first, second = 100, 20000

text = open(source).read()
pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(pins) <= second:
    sys.exit(f"{source}: only {len(pins)} scan inputs")
a, b = pins[first], pins[second]
text = (text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):])
open(target, "w").write(text)
print(f"scan inputs {first} ({a.group(1).strip()}) and {second} ({b.group(1).strip()}) swapped")
