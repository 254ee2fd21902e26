#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pins_swapped.py  Abstract and pin order with misplaced stream pins
# ----------------------------------------------------------------------------

import re
import sys

lef_source, order_source, lef_target, order_target = sys.argv[1:5]

# Abstract: blk_data[8] and res_data[0] trade places, and hold moves from
# the west edge to the east edge.
text = open(lef_source).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
width = float(size.group(1))


def pin_rect(name):
    block = re.search(r"^  PIN %s\n(.*?)^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if block is None:
        sys.exit(f"{lef_source}: no pin {name}")
    rect = re.search(r"RECT\s+([^;]*);", block.group(1))
    return block.start(1) + rect.start(1), block.start(1) + rect.end(1), rect.group(1)


first = pin_rect("blk_data[8]")
second = pin_rect("res_data[0]")
if first[0] > second[0]:
    first, second = second, first
text = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]

start, end, rect = pin_rect("hold")
x1, y1, x2, y2 = (float(value) for value in rect.split())
moved = "%.3f %.3f %.3f %.3f " % (width - (x2 - x1), y1, width, y2)
text = text[:start] + moved + text[end:]
open(lef_target, "w").write(text)

# Pin order: byte 3 of the result ahead of byte 3 of the input
lines = open(order_source).read().splitlines()
names = [line.split()[1] if line.startswith("south ") else None for line in lines]
input_byte = [index for index, name in enumerate(names) if name in ["blk_data[%d]" % bit for bit in range(24, 32)]]
result_byte = [index for index, name in enumerate(names) if name in ["res_data[%d]" % bit for bit in range(24, 32)]]
if len(input_byte) != 8 or len(result_byte) != 8:
    sys.exit(f"{order_source}: byte 3 of the streams is not listed")
block = [lines[index] for index in result_byte] + [lines[index] for index in input_byte]
low = min(input_byte + result_byte)
lines[low:low + 16] = block
open(order_target, "w").write("\n".join(lines) + "\n")

print("blk_data[8] and res_data[0] swapped and hold moved east in the abstract; "
      "byte 3 of res_data listed ahead of blk_data in the pin order")
