#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

START_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
PLACED_UTILIZATION_MAX = 0.75
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
HALO_UM = 3.0
CHANNEL_UM = 12.0
CHANNEL_TOLERANCE_UM = 0.2
CHAINS = 8
CHAIN_SPREAD = 1
TOP_SIGNAL_LAYER = "M7"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SOUTH_LAYER = "M5"
WEST_LAYER = "M4"

# Fill and decap cells of a routed layout fill the rows and carry no logic,
# so they are left out of the placed utilization.
FILL_MASTERS = r"^(FILLER|DECAP)"

# West to east: role, master, name pattern, orientation (DEF names N and FN)
MACRO_ROW = [
    ("Y0", "fakeram_256x64", r"y0", "FN"),
    ("Y1", "fakeram_256x64", r"y1", "N"),
    ("Cb", "fakeram_256x64", r"cb", "FN"),
    ("Cr", "fakeram_256x64", r"cr", "N"),
    ("residual A", "fakeregfile_128x64", r"resid_a", "FN"),
    ("residual B", "fakeregfile_128x64", r"resid_b", "N"),
    ("subsampled luma", "fakeram7_64x256", r"", "N"),
]

BUILD = "build/flow"
RESULTS = BUILD + "/results/asap7/thebe_ird/base"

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

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sites):
    design = {"units": 1000, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        design["die"] = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        site = match.group(1)
        x, y, count_x, step_x = (int(value) for value in match.groups()[1:])
        height = round(sites.get(site, (0, 0.27))[1] * design["units"])
        design["rows"].append((x, y, x + count_x * step_x, y + height))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            component = {"master": words[2], "location": None, "orientation": None,
                         "status": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                    component["status"] = word
                    component["location"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orientation"] = words[index + 5]
                if word == "HALO":
                    component["halo"] = tuple(int(value) for value in words[index + 1:index + 5])
            design["components"][plain(words[1])] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"layer": None, "location": None, "net": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    pin["location"] = (int(words[index + 2]), int(words[index + 3]))
                if word == "NET":
                    pin["net"] = plain(words[index + 1])
                if word == "USE":
                    pin["use"] = words[index + 1]
            design["pins"][plain(words[1])] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            body = entry.split("+")[0]
            terms = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            design["nets"][plain(words[1])] = terms
    return design


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    order = {"south": [], "west": []}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            edge, name = line.split()
            order.setdefault(edge, []).append(name)
    return order


def read_netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_settings(settings):
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        miss("top signal layer is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_SIGNAL_LAYER))
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        miss("lowest signal layer %s is not one of M1 to M7" % settings.get("MIN_ROUTING_LAYER"))
    for key, target in (("START_UTILIZATION", START_UTILIZATION), ("CORE_ASPECT", ASPECT),
                        ("MACRO_CHANNEL", CHANNEL_UM), ("SCAN_CHAINS", CHAINS)):
        try:
            value = float(settings.get(key, "nan"))
        except ValueError:
            value = float("nan")
        if not abs(value - target) < 1e-9:
            miss("setting %s is %s, not %g" % (key, settings.get(key), target))
    halos = settings.get("MACRO_PLACE_HALO", "").split()
    rows = [settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y")]
    if [float(value) for value in halos] != [HALO_UM, HALO_UM] or rows != ["3", "3"]:
        miss("macro halos are %s and rows %s, not %g um" % (halos, rows, HALO_UM))
    note("settings: signal layers %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))


def core_box(design):
    if not design["rows"]:
        return None
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))


def check_outline(design, sizes, netlist_cells):
    units = design["units"]
    die = design["die"]
    if die is None:
        miss("the DEF has no die area")
        return None
    core = core_box(design)
    if core is None:
        miss("the DEF has no rows, so the core is unknown")
        return None
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    aspect = width / height
    note("core %.3f x %.3f um, die %.3f x %.3f um" % (width, height, (die[2] - die[0]) / units, (die[3] - die[1]) / units))
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        miss("core aspect %.3f, not %.1f" % (aspect, ASPECT))

    start = 0.0
    for master, count in netlist_cells.items():
        scan = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if scan in sizes:
            start += count * sizes[scan][0] * sizes[scan][1]
        elif master in sizes:
            start += count * sizes[master][0] * sizes[master][1]
    start /= width * height
    note("starting utilization %.2f%% (flops as SDFH)" % (100 * start))
    if abs(start - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        miss("starting utilization %.2f%%, not %.0f%%" % (100 * start, 100 * START_UTILIZATION))

    placed = 0.0
    for component in design["components"].values():
        if re.match(FILL_MASTERS, component["master"]):
            continue
        if component["master"] in sizes and component["location"] is not None:
            size = sizes[component["master"]]
            placed += size[0] * size[1]
    placed /= width * height
    note("placed utilization %.2f%%" % (100 * placed))
    if placed > PLACED_UTILIZATION_MAX:
        miss("placed utilization %.2f%% is over %.0f%%" % (100 * placed, 100 * PLACED_UTILIZATION_MAX))
    return core


def macro_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * units), y + round(height * units))


def check_macros(design, sizes, core):
    units = design["units"]
    macros = {name: component for name, component in design["components"].items()
              if component["master"].startswith("fake")}
    if len(macros) != len(MACRO_ROW):
        miss("%d macros, not %d" % (len(macros), len(MACRO_ROW)))
        return []
    placed = []
    for role, master, pattern, orientation in MACRO_ROW:
        found = [name for name, component in macros.items()
                 if component["master"] == master and re.search(pattern, name, re.I)
                 and name not in [entry[0] for entry in placed]]
        if not found:
            miss("no %s macro (%s)" % (role, master))
            return []
        name = sorted(found)[0]
        component = macros[name]
        if component["location"] is None:
            miss("%s (%s) is not placed" % (role, name))
            return []
        if component["orientation"] != orientation:
            miss("%s (%s) is %s, not %s" % (role, name, component["orientation"], orientation))
        if component["status"] not in ("FIXED", "FIRM"):
            miss("%s (%s) is not fixed" % (role, name))
        halo = component["halo"]
        if halo is None or any(abs(value / units - HALO_UM) > 1e-3 for value in halo):
            miss("%s (%s) has halo %s, not %g um" % (role, name, halo, HALO_UM))
        placed.append((name, role, macro_box(component, sizes, units), component["orientation"]))

    for name, role, box, orientation in placed:
        if core is not None and abs(box[3] - core[3]) > 0.5 * units:
            miss("%s (%s) top is %.3f um, not at the core's north edge %.3f" % (role, name, box[3] / units, core[3] / units))
    for left, right in zip(placed, placed[1:]):
        if not left[2][2] <= right[2][0]:
            miss("%s is not west of %s" % (left[1], right[1]))
        gap = (right[2][0] - left[2][2]) / units
        facing = left[3] == "FN" or right[3] == "N"
        if facing and abs(gap - CHANNEL_UM) > CHANNEL_TOLERANCE_UM:
            miss("channel between %s and %s is %.2f um, not %g" % (left[1], right[1], gap, CHANNEL_UM))
        if not facing and gap < 2 * HALO_UM - 1e-3:
            miss("%s and %s stand %.2f um apart, inside their halos" % (left[1], right[1], gap))
    note("macros: " + ", ".join("%s %s at %.2f" % (role, orientation, box[0] / units)
                                for name, role, box, orientation in placed))
    return placed


def check_keepouts(design, sizes, placed):
    units = design["units"]
    halo = round(HALO_UM * units)
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, role, box, orientation in placed]
    inside = []
    for name, component in design["components"].items():
        if component["master"].startswith("fake") or component["location"] is None:
            continue
        if component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        x, y = component["location"]
        box = (x, y, x + round(width * units), y + round(height * units))
        for zone in zones:
            if box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]:
                inside.append(name)
                break
    if inside:
        miss("%d cells inside macro halos, such as %s" % (len(inside), inside[0]))
    rows_inside = [row for row in design["rows"] for zone in zones
                   if row[0] < zone[2] and row[2] > zone[0] and row[1] < zone[3] and row[3] > zone[1]]
    if rows_inside:
        miss("%d rows reach into macro halos" % len(rows_inside))
    note("keep-outs: %d cells and %d rows inside halos" % (len(inside), len(rows_inside)))


def check_pins(design, order):
    units = design["units"]
    die = design["die"]
    if die is None:
        return
    listed = set(order.get("south", []) + order.get("west", []))
    missing = [name for name, pin in design["pins"].items() if name not in listed and pin["use"] == "SIGNAL"]
    if missing:
        miss("%d ports are not in the pin-order file, such as %s" % (len(missing), missing[0]))
    for edge, layer, axis, fixed, side in (("south", SOUTH_LAYER, 0, 1, die[1]), ("west", WEST_LAYER, 1, 0, die[0])):
        names = order.get(edge, [])
        positions = []
        unplaced = []
        for name in names:
            pin = design["pins"].get(name)
            if pin is None or pin["location"] is None:
                unplaced.append(name)
                continue
            if abs(pin["location"][fixed] - side) > 0.5 * units:
                miss("pin %s is not on the %s edge" % (name, edge))
            if pin["layer"] != layer:
                miss("pin %s is on %s, not %s" % (name, pin["layer"], layer))
            positions.append((pin["location"][axis], name))
        if unplaced:
            miss("%d %s pins are not placed, such as %s" % (len(unplaced), edge, unplaced[0]))
        ranked = [name for position, name in sorted(positions)]
        expected = [name for name in names if name in ranked]
        if ranked != expected:
            first = next(index for index, (a, b) in enumerate(zip(ranked, expected)) if a != b)
            miss("%s pins out of order from position %d: %s where %s is listed" % (edge, first, ranked[first], expected[first]))
        note("%s edge: %d pins in the listed order" % (edge, len(positions)))


def check_chains(design, synchronizers):
    components = design["components"]
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master", "")
            if pin in ("QN", "Q", "Y"):
                drivers[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin, master))

    def next_stage(net):
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin, master in loads.get(current, []):
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", instance))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", instance))
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and (instance, "Y") in drivers:
                    queue.append(drivers[(instance, "Y")])
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN" and pin.startswith("scan_out["):
                    found.append(("port", pin))
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    visited = set()
    lengths = []
    for chain in range(CHAINS):
        port = "scan_in[%d]" % chain
        pin = design["pins"].get(port)
        if pin is None or pin["net"] is None:
            miss("%s is missing" % port)
            continue
        net = pin["net"]
        length = 0
        ended = None
        for step in range(len(scan_flops) + 16):
            stage = next_stage(net)
            if len(stage) != 1:
                miss("chain %d forks or breaks after %d flops (%d next stages)" % (chain, length, len(stage)))
                break
            kind, name = stage[0]
            if kind == "port":
                ended = name
                break
            if kind == "flop":
                if name in visited:
                    miss("flop %s is in two chains" % name)
                    break
                visited.add(name)
                length += 1
                net = drivers.get((name, "QN"))
            else:
                net = drivers.get((name, "Q"))
            if net is None:
                miss("chain %d stops at %s, whose output has no net" % (chain, name))
                break
        if ended is not None and ended != "scan_out[%d]" % chain:
            miss("chain %d ends at %s" % (chain, ended))
        lengths.append(length)
    stray = scan_flops - visited
    if stray:
        miss("%d scan flops are in no chain, such as %s" % (len(stray), sorted(stray)[0]))
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        miss("chains hold %d to %d flops" % (min(lengths), max(lengths)))
    in_chains = [name for name in visited
                 if any(name.startswith(prefix + "/") or name.startswith(prefix + ".") for prefix in synchronizers)]
    if in_chains:
        miss("%d synchronizer stages are in chains, such as %s" % (len(in_chains), in_chains[0]))
    note("chains: %s flops" % lengths)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=RESULTS + "/3_place.def")
    parser.add_argument("--netlist", default=BUILD + "/synth/thebe_ird.v")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pins", default="flow/pin_order.txt")
    parser.add_argument("--synchronizers", default=BUILD + "/synth/synchronizers.txt")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.netlist, arguments.config, arguments.pins, arguments.synchronizers):
        if not os.path.isfile(path):
            print("MISS %s cannot be read" % path)
            return 1

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_lef_sizes(glob.glob(platform + "/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(platform + "/fake*.lef"))
    design = read_def(arguments.def_file, sizes)
    with open(arguments.synchronizers) as handle:
        synchronizers = [line.strip() for line in handle if line.strip()]

    check_settings(read_config(arguments.config))
    core = check_outline(design, sizes, read_netlist_cells(arguments.netlist))
    placed = check_macros(design, sizes, core)
    check_keepouts(design, sizes, placed)
    check_pins(design, read_pin_order(arguments.pins))
    check_chains(design, synchronizers)

    if misses:
        print("FLOORPLAN CHECK FAIL: %d misses" % len(misses))
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
