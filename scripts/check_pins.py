#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pins.py  Port pins of abstract and layout in controller order
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Controller order and edges
# ----------------------------------------------------------------------------

SOUTH_LAYER = "M5"
WEST_LAYER = "M4"
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
EDGE_TOLERANCE_UM = 0.001
CLOCK_MIDDLE_TOLERANCE_UM = 0.5


def bus(name, width):
    return ["%s[%d]" % (name, bit) for bit in range(width)]


# West to east: the four handshakes, then each byte of the input beat
# followed by the same byte of the result beat, bits ascending.
def controller_order():
    order = ["blk_valid", "blk_ready", "res_valid", "res_ready"]
    for byte in range(16):
        order += ["blk_data[%d]" % bit for bit in range(8 * byte, 8 * byte + 8)]
        order += ["res_data[%d]" % bit for bit in range(8 * byte, 8 * byte + 8)]
    return order


# APB, hold, clocks, resets and scan
WEST_PORTS = (["clk", "rst_n", "hold", "pclk", "presetn",
               "apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr",
               "scan_en", "test_mode"]
              + bus("apb_paddr", 12) + bus("apb_pwdata", 32) + bus("apb_prdata", 32)
              + bus("scan_in", 8) + bus("scan_out", 8))

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def note(text):
    print("     " + text)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_pin_order(path):
    order = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2:
                miss("%s line %d is not an edge and a pin: %s" % (path, number, line))
                continue
            order.setdefault(words[0], []).append(words[1])
    return order


# Pins as {name: (use, layer, box)} in um, with the box of the first shape,
# and the die as (0, 0, width, height). Blocked layers are listed apart.
def read_lef(path):
    pins = {}
    blocked = []
    supply = {}
    size = None
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"name": plain(words[1]), "use": "SIGNAL", "layers": [], "box": None}
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                pin["layers"].append(layer)
                if pin["box"] is None:
                    pin["box"] = box
                    pin["layer"] = layer
            elif pin is not None and words[0] == "END" and len(words) >= 2 and plain(words[1]) == pin["name"]:
                if pin["use"] in ("POWER", "GROUND"):
                    supply[pin["name"]] = (pin["use"], sorted(set(pin["layers"])))
                elif pin["box"] is not None:
                    pins[pin["name"]] = (pin["use"], pin.get("layer"), pin["box"])
                else:
                    miss("LEF pin %s has no shape" % pin["name"])
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "LAYER":
                blocked.append(words[1])
            elif in_obs and words[0] == "END":
                in_obs = False
    die = (0.0, 0.0, size[0], size[1]) if size else None
    return {"pins": pins, "die": die, "blocked": blocked, "supply": supply}


# A pin shape is given about the pin's own point and turned with it.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


# Only the header and the PINS section are read, so the routed DEF streams
# through quickly.
def read_def(path):
    units = 1000.0
    die = None
    pins = {}
    entry = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = tuple(int(value) / units for value in match.groups())
                if re.match(r"\s*PINS\s+\d+\s*;", line):
                    in_pins = True
                continue
            if re.match(r"\s*END PINS", line):
                break
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(entry).split()
            entry = []
            if len(words) < 2 or words[0] != "-":
                continue
            name = plain(words[1])
            use, layer, shape, point, turn = "SIGNAL", None, None, None, None
            for index, word in enumerate(words):
                if word == "USE":
                    use = words[index + 1]
                elif word == "LAYER" and layer is None:
                    layer = words[index + 1]
                    shape = [int(words[index + value]) / units for value in (3, 4, 7, 8)]
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    point = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                    turn = ORIENTATIONS.get(words[index + 5])
            if use != "SIGNAL":
                continue
            if point is None or shape is None or turn is None:
                miss("DEF pin %s has no placed shape" % name)
                continue
            corners = [turn(shape[0], shape[1]), turn(shape[2], shape[3])]
            box = (point[0] + min(x for x, y in corners), point[1] + min(y for x, y in corners),
                   point[0] + max(x for x, y in corners), point[1] + max(y for x, y in corners))
            pins[name] = (use, layer, box)
    return {"pins": pins, "die": die}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_order_file(order):
    south = order.get("south", [])
    west = order.get("west", [])
    expected = controller_order()
    if south != expected:
        if len(south) != len(expected):
            miss("pin-order file lists %d south pins, the controller %d" % (len(south), len(expected)))
        for index, (listed, wanted) in enumerate(zip(south, expected)):
            if listed != wanted:
                miss("pin-order file is not the controller's order from south position %d: %s where %s belongs"
                     % (index, listed, wanted))
                break
    if sorted(west) != sorted(WEST_PORTS) or len(set(west)) != len(west):
        stray = sorted(set(west) - set(WEST_PORTS))
        absent = sorted(set(WEST_PORTS) - set(west))
        miss("pin-order file west edge differs from APB, hold, clocks, resets and scan: %d stray (%s), %d absent (%s)"
             % (len(stray), " ".join(stray[:4]), len(absent), " ".join(absent[:4])))
    for edge in sorted(set(order) - {"south", "west"}):
        miss("pin-order file places pins on the %s edge" % edge)
    note("pin-order file: %d south pins, %d west pins" % (len(south), len(west)))


def check_layout(label, layout, order):
    die = layout["die"]
    if die is None:
        miss("%s has no die size" % label)
        return
    pins = {name: pin for name, pin in layout["pins"].items() if pin[0] == "SIGNAL"}
    listed = order.get("south", []) + order.get("west", [])
    stray = sorted(set(pins) - set(listed))
    absent = [name for name in listed if name not in pins]
    if stray:
        miss("%s has %d pins outside the pin-order file, such as %s" % (label, len(stray), stray[0]))
    if absent:
        miss("%s lacks %d listed pins, such as %s" % (label, len(absent), absent[0]))

    for edge, layer, axis in (("south", SOUTH_LAYER, 0), ("west", WEST_LAYER, 1)):
        placed = []
        for name in order.get(edge, []):
            if name not in pins:
                continue
            use, pin_layer, box = pins[name]
            if edge == "south":
                on_edge = abs(box[1] - die[1]) <= EDGE_TOLERANCE_UM
            else:
                on_edge = abs(box[0] - die[0]) <= EDGE_TOLERANCE_UM
            if not on_edge:
                miss("%s pin %s is not on the %s edge (at %.3f, %.3f)" % (label, name, edge, box[0], box[1]))
                continue
            if pin_layer != layer:
                miss("%s pin %s is on %s, not %s" % (label, name, pin_layer, layer))
            placed.append(((box[axis] + box[axis + 2]) / 2, name))
        ranked = [name for position, name in sorted(placed)]
        wanted = [name for name in order.get(edge, []) if name in ranked]
        if ranked != wanted:
            first = next(index for index, (a, b) in enumerate(zip(ranked, wanted)) if a != b)
            miss("%s %s pins out of order from position %d: %s where %s is listed"
                 % (label, edge, first, ranked[first], wanted[first]))
        note("%s %s edge: %d pins on %s, %s" % (label, edge, len(placed), layer,
                                               "in the listed order" if ranked == wanted else "out of order"))

    if "clk" in pins:
        box = pins["clk"][2]
        middle = (die[1] + die[3]) / 2
        offset = (box[1] + box[3]) / 2 - middle
        if abs(offset) > CLOCK_MIDDLE_TOLERANCE_UM:
            miss("%s clk is %.3f um from the middle of the west edge" % (label, offset))
        note("%s clk %.3f um from the middle of the west edge" % (label, offset))


def check_abstract(layout):
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in layout["supply"]:
            miss("LEF has no %s pin" % name)
            continue
        pin_use, layers = layout["supply"][name]
        if pin_use != use or layers != [SUPPLY_LAYER]:
            miss("LEF %s is %s on %s, not %s on %s alone" % (name, pin_use, " ".join(layers), use, SUPPLY_LAYER))
    if sorted(layout["blocked"]) != sorted(BLOCKED_LAYERS):
        miss("LEF blocks %s, not %s" % (" ".join(layout["blocked"]) or "nothing", " ".join(BLOCKED_LAYERS)))
    note("LEF supply pins %s, blocked layers %s"
         % (", ".join("%s on %s" % (name, " ".join(value[1])) for name, value in sorted(layout["supply"].items())),
            " ".join(layout["blocked"])))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", default="flow/pin_order.txt")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.def_file, arguments.pins):
        if not os.path.isfile(path):
            print("MISS %s cannot be read" % path)
            print("PIN CHECK FAIL: an input is missing")
            return 1

    order = read_pin_order(arguments.pins)
    check_order_file(order)

    lef = read_lef(arguments.lef)
    check_layout("LEF", lef, order)
    check_abstract(lef)

    check_layout("DEF", read_def(arguments.def_file), order)

    if misses:
        print("PIN CHECK FAIL: %d misses" % len(misses))
        return 1
    print("PIN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
