#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_slow_outputs.py  Fast view carrying the slow clock-to-output
# ----------------------------------------------------------------------------

import re
import sys

fast_source, slow_source, target = sys.argv[1:4]

# A view written with both corners loaded gives the fast model the slow
# clock-to-output. Each output pin of the fast view takes the slow view's
# group here, with the slow view's table templates renamed beside its own.
pin_group = re.compile(r'^    pin\("([^"]+)"\) \{\n.*?^    \}\n', re.M | re.S)
template = re.compile(r"^  lu_table_template\((\w+)\) \{\n.*?^  \}\n", re.M | re.S)


def output_groups(text):
    return {match.group(1): match.group(0) for match in pin_group.finditer(text)
            if re.search(r"^\s*direction\s*:\s*output\s*;", match.group(0), re.M)}


def slow_names(text):
    return re.sub(r"\b(template_\d+)\b", r"slow_\1", text)


slow_text = open(slow_source).read()
slow = {name: slow_names(group) for name, group in output_groups(slow_text).items()}
templates = "".join(slow_names(match.group(0)) for match in template.finditer(slow_text))
fast_text = open(fast_source).read()
fast = output_groups(fast_text)
if not fast or set(fast) != set(slow) or not templates:
    sys.exit(f"{fast_source} and {slow_source} differ in their output pins")

text = pin_group.sub(lambda match: slow.get(match.group(1), match.group(0))
                     if match.group(1) in fast else match.group(0), fast_text)
cell = text.index('\n  cell ("')
text = text[:cell + 1] + templates + text[cell + 1:]
open(target, "w").write(text)
print(f"{len(fast)} output pins of the fast view replaced by the slow view's")
