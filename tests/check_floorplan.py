#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.01
KEEPOUT = 170.0
CHANNEL = 60.0
CHAIN_LIMIT = 700
SCAN_EN_FANOUT = 64
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
KEEPOUT_LAYERS = {"li1", "met1", "met2", "met3", "met4", "met5"}
SOUTH_ROW = ["u_coef_sram_0", "u_coef_sram_1", "u_err_sram_0", "u_bits_sram_0"]
NORTH_ROW = ["u_coef_sram_2", "u_coef_sram_3", "u_err_sram_1", "u_bits_sram_1"]
PIN_EDGES = [
    (r"afe_", "west"),
    (r"fft_|core_clk$|core_rst_n$", "south"),
    (r"dm_", "north"),
    (r"scan_", "east"),
]
COMMON_SETTINGS = {
    "MIN_ROUTING_LAYER": "met1",
    "MAX_ROUTING_LAYER": "met4",
    "KEEPOUT_SIZE": "170",
    "MACRO_CHANNEL": "60",
}
MACRO_ORIENTATIONS = ("N", "FS")

# The base layout's utilization is taken on the floorplan, as the outline was
# sized. The compact outline is fixed by the chip's slot, so its utilization
# is taken after placement, with the repair buffers in.
PLANS = {
    "base": {
        "utilization": 45.0,
        "utilization_of": "floorplan",
        "aspect": 1.6,
        "side_limit": None,
        "macro_rows": True,
        "settings": dict(COMMON_SETTINGS, FLOORPLAN_UTILIZATION="45", FLOORPLAN_ASPECT="1.6"),
    },
    "compact": {
        "utilization": 61.0,
        "utilization_of": "placed",
        "aspect": None,
        "side_limit": 2100.0,
        "macro_rows": False,
        "settings": dict(COMMON_SETTINGS, FLOORPLAN_UTILIZATION="61"),
    },
}
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
ASYNC_PINS = ("RESET_B", "SET_B")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1).strip() if kind else "",
                "pins": pins,
            }
    if not masters:
        raise ValueError("no MACRO found in the LEF files")
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def points(tokens):
    values = []
    for index, token in enumerate(tokens):
        if token == "(":
            values.append((tokens[index + 1], tokens[index + 2]))
    return values


def read_def(path):
    with open(path) as def_file:
        return read_def_text(def_file.read(), path)


def read_def_text(text, path="DEF"):
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())

    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    design["components"] = {}
    for tokens in section(text, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                index = tokens.index(status)
                place = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale, tokens[index + 5])
        design["components"][name] = (master, place)

    design["pins"] = {}
    for tokens in section(text, "PINS"):
        name = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INOUT"
        shapes = []
        layer_rects = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "LAYER":
                (x1, y1), (x2, y2) = points(tokens[index:index + 10])[:2]
                layer_rects.append((tokens[index + 1], int(x1), int(y1), int(x2), int(y2)))
            if tokens[index] in ("PLACED", "FIXED"):
                px, py = int(tokens[index + 2]), int(tokens[index + 3])
                for layer, x1, y1, x2, y2 in layer_rects:
                    shapes.append((layer, (px + min(x1, x2)) / scale, (py + min(y1, y2)) / scale,
                                   (px + max(x1, x2)) / scale, (py + max(y1, y2)) / scale, px / scale, py / scale))
                layer_rects = []
            index += 1
        design["pins"][name] = (use, shapes)
        design.setdefault("directions", {})[name] = direction

    design["blockages"] = []
    for tokens in section(text, "BLOCKAGES"):
        (x1, y1), (x2, y2) = points(tokens)[:2]
        box = (int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale)
        if tokens[1] == "LAYER":
            design["blockages"].append(("layer", tokens[2], box))
        else:
            design["blockages"].append(("soft" if "SOFT" in tokens else "hard", None, box))

    design["special_wires"] = []
    for tokens in section(text, "SPECIALNETS"):
        index = 0
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "NEW", "FIXED"):
                layer = tokens[index + 1]
                width = int(tokens[index + 2]) / scale
                coordinates = []
                cursor = index + 3
                while cursor < len(tokens) and tokens[cursor] not in ("NEW",):
                    if tokens[cursor] == "(":
                        x, y = tokens[cursor + 1], tokens[cursor + 2]
                        last = coordinates[-1] if coordinates else (0, 0)
                        coordinates.append((last[0] if x == "*" else int(x) / scale,
                                            last[1] if y == "*" else int(y) / scale))
                    cursor += 1
                # Special wires end flush with their points and spread across.
                for start, end in zip(coordinates, coordinates[1:]):
                    across_x = width / 2 if start[0] == end[0] else 0
                    across_y = width / 2 if start[1] == end[1] else 0
                    design["special_wires"].append((layer, min(start[0], end[0]) - across_x,
                                                    min(start[1], end[1]) - across_y,
                                                    max(start[0], end[0]) + across_x,
                                                    max(start[1], end[1]) + across_y))
                index = cursor
            else:
                index += 1

    design["nets"] = {}
    design["signal_wires"] = []
    for tokens in section(text, "NETS"):
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        design["nets"][name] = connections

        # Keep each routed segment and via as a box on its layer.
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                cursor = index + 2
                last = None
                while cursor < len(tokens) and tokens[cursor] not in ("NEW", "+"):
                    if tokens[cursor] == "RECT" and last:
                        # Patches are given relative to the last point.
                        dx1, dy1, dx2, dy2 = (int(value) / scale for value in tokens[cursor + 2:cursor + 6])
                        design["signal_wires"].append((name, layer, last[0] + dx1, last[1] + dy1,
                                                       last[0] + dx2, last[1] + dy2))
                        cursor += 7
                        continue
                    if tokens[cursor] == "VIRTUAL":
                        last = (int(tokens[cursor + 2]) / scale, int(tokens[cursor + 3]) / scale)
                        cursor += 5
                        continue
                    if tokens[cursor] == "(":
                        x, y = tokens[cursor + 1], tokens[cursor + 2]
                        point = (last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale)
                        start = last or point
                        design["signal_wires"].append((name, layer, min(start[0], point[0]), min(start[1], point[1]),
                                                       max(start[0], point[0]), max(start[1], point[1])))
                        last = point
                    cursor += 1
                index = cursor
            else:
                index += 1
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def touches(box, other):
    # A zero-length point or a wire along an edge counts once it enters the box.
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] or \
        (other[0] < box[0] < other[2] and other[1] < box[1] < other[3])


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def component_box(design, masters, name):
    master, place = design["components"][name]
    width, height = masters[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 2.72)


def keepout_box(design):
    die = design["die"]
    return (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])


def expand(text, settings, makefile_list, depth=0):
    # Expand the few make functions that the settings use for their paths.
    reference = re.compile(r"\$\(([^$()]*)\)")
    while True:
        match = reference.search(text)
        if not match:
            break
        function, _, argument = match.group(1).strip().partition(" ")
        words = argument.split()
        if function == "dir" and words:
            value = " ".join(os.path.dirname(word) + "/" for word in words)
        elif function == "lastword":
            value = words[-1] if words else ""
        elif function == "abspath":
            value = " ".join(os.path.abspath(word) for word in words)
        elif not words and function == "MAKEFILE_LIST":
            value = " ".join(makefile_list)
        elif not words and function in settings and depth < 16:
            value = expand(settings[function], settings, makefile_list, depth + 1)
            if value is None:
                return None
        else:
            return None
        text = text[:match.start()] + value + text[match.end():]
    return None if "$" in text else text


def read_settings(path, settings, makefile_list):
    # Read a settings file as make would, with included files in place and
    # later assignments winning. An include that cannot be found is an error
    # unless make would skip it too, and so is any line other than an
    # assignment or an include, since its effect on the values is unknown.
    makefile_list.append(os.path.abspath(path))
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].rstrip()
        include = re.match(r"\s*(-|s)?include\s+(.+)$", line)
        if include:
            target = expand(include.group(2).strip(), settings, makefile_list)
            if target is None or not os.path.isfile(target):
                if include.group(1):
                    continue
                raise ValueError(f"{path}: cannot find the included {include.group(2).strip()}")
            read_settings(target, settings, makefile_list)
            continue
        if not line.strip():
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*([?:]?=)\s*(.*?)\s*$", line)
        if not match:
            raise ValueError(f"{path}: cannot parse {line.strip()!r}")
        name, operator, value = match.groups()
        if operator == "?=" and name in settings:
            continue
        if operator == ":=":
            value = expand(value, settings, makefile_list) or value
        settings[name] = value
    return settings


def check_config(path, plan, failures):
    files = []
    settings = read_settings(path, {}, files)
    for name, value in plan["settings"].items():
        failures.check(settings.get(name) == value, f"config: {name} is {settings.get(name)!r}, not {value!r}")
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        failures.check(settings.get(name) in SIGNAL_LAYERS, f"config: {name} is {settings.get(name)!r}, not a signal layer")
    included = [os.path.relpath(name) for name in files[1:]]
    print(f"check_floorplan: settings of {path} read" + (f", with {', '.join(included)}" if included else ""))


def check_size(design, masters, plan, failures):
    core = core_box(design)
    keepout = keepout_box(design)
    keepout_core = (max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1]))
    free = (core[2] - core[0]) * (core[3] - core[1]) - keepout_core
    used = 0.0
    for name, (master, place) in design["components"].items():
        width, height = masters[master]["size"]
        used += width * height
    utilization = 100 * used / free
    target = plan["utilization"]
    print(f"check_floorplan: utilization {utilization:.1f}% ({used / 1e6:.3f} of {free / 1e6:.3f} mm2)")
    failures.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f}%, target {target}% +-{UTILIZATION_TOLERANCE}")

    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if plan["aspect"]:
        failures.check(abs(aspect - plan["aspect"]) <= plan["aspect"] * ASPECT_TOLERANCE,
                       f"aspect {aspect:.3f}, not {plan['aspect']}")
    if plan["side_limit"]:
        for side, length in (("width", width), ("height", height)):
            failures.check(length <= plan["side_limit"] + 1e-6,
                           f"die {side} {length:.2f} um, over the side limit of {plan['side_limit']:.1f} um")


def check_macros(design, masters, failures):
    core = core_box(design)
    die = design["die"]
    keepout = keepout_box(design)
    macros = {name: component_box(design, masters, name) for name, (master, place) in design["components"].items()
              if masters[master]["class"].startswith("BLOCK")}
    failures.check(len(macros) == 8, f"{len(macros)} macros, not 8")
    for row, orient, row_name in ((SOUTH_ROW, "N", "south"), (NORTH_ROW, "FS", "north")):
        boxes = []
        for wrapper in row:
            found = [name for name in macros if name.endswith(f".{wrapper}.u_macro")]
            if not failures.check(len(found) == 1, f"{len(found)} macros of {wrapper}"):
                continue
            name = found[0]
            box = macros[name]
            place = design["components"][name][1]
            failures.check(place[2] == orient, f"{name} is {place[2]}, not {orient} in the {row_name} row")
            failures.check(abs((box[0] - core[0]) / 0.46 - round((box[0] - core[0]) / 0.46)) < 1e-6 and
                           abs((box[1] - core[1]) / 2.72 - round((box[1] - core[1]) / 2.72)) < 1e-6,
                           f"{name} is off the placement grid")
            failures.check(not overlaps(box, keepout), f"{name} reaches into the keep-out")
            if row_name == "south":
                failures.check(box[1] - die[1] >= CHANNEL, f"{name} leaves {box[1] - die[1]:.1f} um to the south edge")
            else:
                failures.check(die[3] - box[3] >= CHANNEL, f"{name} leaves {die[3] - box[3]:.1f} um to the north edge")
            boxes.append(box)
        boxes.sort()
        end = core[2] if row_name == "south" else keepout[0]
        edges = [core[0]] + [value for box in boxes for value in (box[0], box[2])] + [end]
        gaps = [edges[index + 1] - edges[index] for index in range(0, len(edges), 2)]
        print(f"check_floorplan: {row_name} row gaps " + " ".join(f"{gap:.1f}" for gap in gaps) + " um")
        for gap in gaps:
            failures.check(gap >= CHANNEL, f"{row_name} row has a gap of {gap:.1f} um")



def read_macro_places(path):
    places = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, orient = line.split()
            places[name] = (master, int(x), int(y), orient)
    if not places:
        raise ValueError(f"no macro in {path}")
    return places


def block_macros(design, masters):
    return {name: component_box(design, masters, name) for name, (master, place) in design["components"].items()
            if masters[master]["class"].startswith("BLOCK")}


def check_macro_places(design, masters, places, stage, failures):
    macros = block_macros(design, masters)
    scale = design["scale"]
    moved = 0
    for name, (master, x, y, orient) in sorted(places.items()):
        if not failures.check(name in macros, f"macro {name} of the recorded places is not in the {stage} design"):
            moved += 1
            continue
        found_master, place = design["components"][name]
        found = (found_master, round(place[0] * scale), round(place[1] * scale), place[2])
        if not failures.check(found == (master, x, y, orient),
                              f"macro {name} is not at its recorded place in the {stage} design: "
                              f"{found} against {(master, x, y, orient)}"):
            moved += 1
    unrecorded = sorted(set(macros) - set(places))
    failures.check(not unrecorded, f"the {stage} design holds macros without a recorded place: {unrecorded}")
    print(f"check_floorplan: {len(places) - moved} of {len(places)} macros at their recorded places "
          f"in the {stage} design")


def separation(box, other):
    # Negative along an axis where the two overlap, so boxes that face each
    # other are apart by the larger of the two figures.
    return max(other[0] - box[2], box[0] - other[2]), max(other[1] - box[3], box[1] - other[3])


def check_macro_clearances(design, masters, failures):
    core = core_box(design)
    die = design["die"]
    keepout = keepout_box(design)
    macros = block_macros(design, masters)
    failures.check(len(macros) == 8, f"{len(macros)} macros, not 8")
    narrowest = {"macro": None, "edge": None, "keep-out": None}

    def note(kind, gap):
        if narrowest[kind] is None or gap < narrowest[kind]:
            narrowest[kind] = gap

    # Orientation, grid, core, die edges and keep-out
    for name, box in sorted(macros.items()):
        orient = design["components"][name][1][2]
        failures.check(orient in MACRO_ORIENTATIONS, f"{name} is {orient}, not N or FS")
        failures.check(abs((box[0] - core[0]) / 0.46 - round((box[0] - core[0]) / 0.46)) < 1e-6 and
                       abs((box[1] - core[1]) / 2.72 - round((box[1] - core[1]) / 2.72)) < 1e-6,
                       f"{name} is off the placement grid")
        failures.check(covers(core, box), f"{name} reaches outside the core")
        edge = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
        note("edge", edge)
        failures.check(edge >= CHANNEL - 1e-6, f"{name} is {edge:.2f} um from the die edge, under {CHANNEL}")
        gap = max(separation(box, keepout))
        note("keep-out", gap)
        if failures.check(not overlaps(box, keepout), f"{name} reaches into the keep-out"):
            failures.check(gap >= CHANNEL - 1e-6, f"{name} is {gap:.2f} um from the keep-out, under {CHANNEL}")

    # Channels between macros that face each other
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            across_x, across_y = separation(macros[name], macros[other])
            if across_x >= 0 and across_y >= 0:
                continue
            gap = max(across_x, across_y)
            note("macro", gap)
            failures.check(gap >= CHANNEL - 1e-6, f"{name} is {gap:.2f} um from {other}, under {CHANNEL}")
    print("check_floorplan: narrowest channels " +
          ", ".join(f"{value:.2f} um to the {kind}" if value is not None else f"none to the {kind}"
                    for kind, value in narrowest.items()))


def check_keepout(design, masters, failures):
    keepout = keepout_box(design)
    inside = [name for name in design["components"] if overlaps(component_box(design, masters, name), keepout)]
    failures.check(not inside, f"{len(inside)} cells in the keep-out, such as {inside[:3]}")
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 2.72), keepout)]
    failures.check(not rows, f"{len(rows)} rows reach into the keep-out")
    hard = [box for kind, layer, box in design["blockages"] if kind == "hard" and covers(box, keepout)]
    failures.check(bool(hard), "no hard placement blockage covers the keep-out")
    covered = {layer for kind, layer, box in design["blockages"] if kind == "layer" and covers(box, keepout)}
    failures.check(KEEPOUT_LAYERS <= covered, f"no routing blockage over the keep-out on {sorted(KEEPOUT_LAYERS - covered)}")
    wires = [wire for wire in design["special_wires"] if overlaps(wire[1:], keepout)]
    failures.check(not wires, f"{len(wires)} supply wires in the keep-out, such as {wires[:1]}")
    routed = [wire for wire in design["signal_wires"] if touches(wire[2:], keepout)]
    failures.check(not routed, f"{len(routed)} signal wires in the keep-out, such as {routed[:1]}")
    print(f"check_floorplan: keep-out {keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f} um checked")


def read_pin_positions(path):
    positions = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, layer, *box = line.split()
            positions[name] = (layer, *[int(value) for value in box])
    if not positions:
        raise ValueError(f"no pin in {path}")
    return positions


def check_pin_positions(design, positions, scale, failures):
    moved = 0
    for name, (layer, x1, y1, x2, y2) in positions.items():
        use, shapes = design["pins"].get(name, ("SIGNAL", []))
        if not failures.check(bool(shapes), f"pin {name} of the recorded positions is not placed"):
            continue
        shape = shapes[0]
        recorded = (layer, x1 / scale, y1 / scale, x2 / scale, y2 / scale)
        same = shape[0] == layer and all(abs(a - b) < 0.5 / scale for a, b in zip(shape[1:5], recorded[1:]))
        if not failures.check(same, f"pin {name} is not at its recorded position: {shape[:5]} against {recorded}"):
            moved += 1
    signals = [name for name, (use, shapes) in design["pins"].items() if use not in ("POWER", "GROUND")]
    failures.check(len(signals) == len(positions),
                   f"{len(signals)} signal pins against {len(positions)} recorded positions")
    print(f"check_floorplan: {len(positions) - moved} of {len(positions)} pins at their recorded positions")


def pin_edge(design, x1, y1, x2, y2):
    die = design["die"]
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def check_pins(design, failures):
    keepout = keepout_box(design)
    counts = defaultdict(int)
    for name, (use, shapes) in design["pins"].items():
        if not failures.check(bool(shapes), f"pin {name} is not placed"):
            continue
        if use in ("POWER", "GROUND"):
            for layer, x1, y1, x2, y2, px, py in shapes:
                failures.check(layer == "met5", f"supply pin {name} on {layer}")
                failures.check(x1 <= design["die"][0] or x2 >= design["die"][2],
                               f"supply pin {name} at {x1:.1f} {y1:.1f} is not on the west or east edge")
            counts[f"{name} (met5)"] += len(shapes)
            continue
        layer, x1, y1, x2, y2, px, py = shapes[0]
        failures.check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}")
        edge = pin_edge(design, x1, y1, x2, y2)
        expected = [side for pattern, side in PIN_EDGES if re.match(pattern, name)]
        if not failures.check(bool(expected), f"pin {name} belongs to no interface"):
            continue
        failures.check(edge == expected[0], f"pin {name} on the {edge} edge, not {expected[0]}")
        failures.check(not (edge == "north" and px > keepout[0]) and not (edge == "east" and py > keepout[1]),
                       f"pin {name} lies beside the keep-out")
        counts[edge] += 1
    print("check_floorplan: pins " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net
                    if self.port_direction(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[component][pin] = net
                if self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def port_direction(self, port):
        return self.design["directions"].get(port, "INOUT")

    def master(self, component):
        return self.design["components"][component][0]

    def direction(self, component, pin):
        return self.masters[self.master(component)]["pins"].get(pin, "INOUT")

    def is_flop(self, component):
        return "SCD" in self.masters[self.master(component)]["pins"]

    def source(self, net):
        # Follow a net back through buffers and inverters.
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not (BUFFER.search(self.master(driver[0])) or INVERTER.search(self.master(driver[0]))):
                return driver
            net = self.pin_net[driver[0]].get("A")
        return None

    def clock_port(self, component):
        pin = "CLK" if "CLK" in self.pin_net[component] else "CLK_N"
        net = self.pin_net[component].get(pin)
        for _ in range(64):
            if net is None:
                return None
            driver = self.source(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not CLOCK_GATE.search(self.master(driver[0])):
                return None
            net = self.pin_net[driver[0]].get("CLK")
        return None

    def reached(self, net, wanted):
        # Loads reached from a net through buffers and inverters, with the
        # number of inversions on the way.
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.loads[net]:
                if component == "PIN":
                    found.append((component, pin, inversions))
                elif BUFFER.search(self.master(component)) and pin == "A":
                    out = self.pin_net[component].get("X")
                    if out:
                        pending.append((out, inversions))
                elif INVERTER.search(self.master(component)) and pin == "A":
                    out = self.pin_net[component].get("Y")
                    if out:
                        pending.append((out, inversions + 1))
                elif pin == wanted:
                    found.append((component, pin, inversions))
        return found


def synchronizer_stages(netlist, flops, domain):
    # A first stage takes its data straight from a flop of the other clock,
    # or is cleared straight from a reset port. A group goes on through a
    # flop that alone takes a stage's output straight, in the same domain.
    stage_group = {}
    first = []
    for flop in flops:
        data = netlist.source(netlist.pin_net[flop].get("D", ""))
        if data and data[0] != "PIN" and data[0] in domain and domain[data[0]] != domain[flop]:
            first.append(flop)
            continue
        for pin in ASYNC_PINS:
            driver = netlist.source(netlist.pin_net[flop].get(pin, ""))
            if driver and driver[0] == "PIN" and not (data and data[0] in domain):
                first.append(flop)
                break
    for index, flop in enumerate(first):
        group = [flop]
        while len(group) < 4:
            q_net = netlist.pin_net[group[-1]].get("Q")
            readers = [component for component, pin, inversions in netlist.reached(q_net, "D")
                       if component != "PIN" and pin == "D" and component in domain]
            if len(readers) != 1 or domain[readers[0]] != domain[flop] or readers[0] in stage_group:
                break
            group.append(readers[0])
        for position, stage in enumerate(group):
            stage_group.setdefault(stage, (index, position))
    return stage_group


def trace_chain(netlist, index, most):
    # Follow a chain from its scan input through the scan pins of its flops.
    net = netlist.port_net.get(f"scan_in[{index}]")
    chain = []
    while net is not None and len(chain) <= most:
        reached = netlist.reached(net, "SCD")
        scan_loads = [component for component, pin, inversions in reached if component != "PIN" and pin == "SCD"]
        ports = [pin for component, pin, inversions in reached if component == "PIN"]
        if f"scan_out[{index}]" in ports:
            return chain, True, f"goes on past scan_out[{index}]" if scan_loads else None
        if len(scan_loads) != 1:
            return chain, False, f"forks or breaks after {len(chain)} flops"
        chain.append(scan_loads[0])
        net = netlist.pin_net[scan_loads[0]].get("Q")
    return chain, False, "does not reach its scan output"


def unused_spare(netlist, name):
    # A spare flop of the pool stays out of the chains, the clock tree and
    # the scan enable tree while every pin but Q is on its cluster's tie net.
    match = re.fullmatch(r"spare_(c\d+)_flop_\d+", name)
    if not match:
        return False
    pins = {pin: net for pin, net in netlist.pin_net[name].items() if pin not in ("Q", "Q_N")}
    return bool(pins) and set(pins.values()) == {f"spare_{match.group(1)}_lo"}


def check_chains(design, masters, failures):
    netlist = Netlist(design, masters)
    flops = [name for name in design["components"] if netlist.is_flop(name)]
    spares = [name for name in flops if unused_spare(netlist, name)]
    flops = [name for name in flops if name not in spares]
    print(f"check_floorplan: {len(spares)} unused spare flops, tied off and outside the chains")
    domain = {flop: netlist.clock_port(flop) for flop in flops}
    unclocked = [flop for flop in flops if domain[flop] not in ("afe_clk", "core_clk")]
    failures.check(not unclocked, f"{len(unclocked)} flops not clocked from afe_clk or core_clk, such as {unclocked[:2]}")
    stages = synchronizer_stages(netlist, flops, domain)
    chain_count = len([port for port in design["pins"] if port.startswith("scan_in[")])
    print(f"check_floorplan: {len(flops)} scan flops, {len(stages)} synchronizer stages, {chain_count} chains")
    failures.check(chain_count > 0, "no scan_in ports")

    chained = {}
    for index in range(chain_count):
        chain, end, fault = trace_chain(netlist, index, len(flops))
        failures.check(fault is None, f"chain {index} {fault}")
        if not chain:
            failures.check(False, f"chain {index} is empty")
            continue
        domains = {domain[flop] for flop in chain}
        failures.check(len(chain) <= CHAIN_LIMIT, f"chain {index} holds {len(chain)} flops, over {CHAIN_LIMIT}")
        failures.check(len(domains) == 1, f"chain {index} mixes {sorted(str(name) for name in domains)}")
        if index == 0:
            failures.check(domains == {"afe_clk"}, "chain 0 is not the afe_clk chain")
        failures.check(chain[-1] not in stages, f"chain {index} ends on synchronizer stage {chain[-1]}")
        for position, flop in enumerate(chain):
            failures.check(flop not in chained, f"{flop} is in chains {chained.get(flop)} and {index}")
            chained[flop] = (index, position)
        print(f"check_floorplan: chain {index} {'/'.join(sorted(str(name) for name in domains))} {len(chain)} flops")

    missing = [flop for flop in flops if flop not in chained]
    failures.check(not missing, f"{len(missing)} flops in no chain, such as {missing[:2]}")
    by_group = defaultdict(list)
    for flop, (group, position) in stages.items():
        by_group[group].append((position, flop))
    for group, members in by_group.items():
        members.sort()
        for (_, earlier), (_, later) in zip(members, members[1:]):
            if earlier in chained and later in chained:
                failures.check(chained[later] == (chained[earlier][0], chained[earlier][1] + 1),
                               f"synchronizer stages {earlier} and {later} are not consecutive")

    # scan_en reaches every scan pin through a tree of buffers
    tree = []
    pending = [netlist.port_net.get("scan_en")]
    while pending:
        net = pending.pop()
        loads = netlist.loads.get(net, [])
        tree.append(len(loads))
        for component, pin in loads:
            if component != "PIN" and pin == "A":
                master = netlist.master(component)
                if BUFFER.search(master) or INVERTER.search(master):
                    pending.append(netlist.pin_net[component].get("X") or netlist.pin_net[component].get("Y"))
    print(f"check_floorplan: scan_en tree of {len(tree)} nets, largest fanout {max(tree)}")
    failures.check(max(tree) <= SCAN_EN_FANOUT, f"a net of the scan_en tree drives {max(tree)} pins, over {SCAN_EN_FANOUT}")
    enabled = {component for component, pin, inversions in netlist.reached(netlist.port_net.get("scan_en"), "SCE")
               if pin == "SCE" and inversions % 2 == 0}
    failures.check(set(flops) <= enabled, f"{len(set(flops) - enabled)} flops take SCE from elsewhere")


def check_layout_macros(design, masters, plan, places, stage, failures):
    if plan["macro_rows"]:
        check_macros(design, masters, failures)
    else:
        check_macro_clearances(design, masters, failures)
    if places:
        check_macro_places(design, masters, places, stage, failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--final", help="DEF of the final routed design, written from its database")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--layout", required=True, choices=sorted(PLANS), help="the layout whose plan applies")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-positions", help="pin shapes that every layout must keep")
    parser.add_argument("--macro-places", help="recorded macro places, as flow/macro_places.py writes them")
    args = parser.parse_args()
    plan = PLANS[args.layout]
    print(f"check_floorplan: {args.layout} layout")

    failures = Failures()
    try:
        masters = read_lef(args.lef)
        check_config(args.config, plan, failures)
        places = None
        if args.macro_places:
            places = read_macro_places(args.macro_places)
        elif not plan["macro_rows"]:
            failures.check(False, "recorded macro places were not given (--macro-places), "
                           "so the macros could not be compared with them")
        positions = None
        if args.pin_positions:
            positions = read_pin_positions(args.pin_positions)
        else:
            print("check_floorplan: no recorded pin positions given, pin positions were not compared")

        floorplan = read_def(args.floorplan)
        print(f"check_floorplan: {args.floorplan} read, {len(floorplan['components'])} components")
        if plan["utilization_of"] == "floorplan":
            check_size(floorplan, masters, plan, failures)
        if places and not plan["macro_rows"]:
            check_macro_places(floorplan, masters, places, "floorplan", failures)

        placed = read_def(args.placed)
        print(f"check_floorplan: {args.placed} read, {len(placed['components'])} components")
        if plan["utilization_of"] == "placed":
            check_size(placed, masters, plan, failures)
        check_layout_macros(placed, masters, plan, places, "placed", failures)
        check_keepout(placed, masters, failures)
        check_pins(placed, failures)
        if positions:
            check_pin_positions(placed, positions, placed["scale"], failures)
        check_chains(placed, masters, failures)

        if args.final:
            final = read_def(args.final)
            print(f"check_floorplan: {args.final} read, {len(final['components'])} components, "
                  f"{len(final['signal_wires'])} routed segments")
            failures.check(bool(final["signal_wires"]), f"{args.final} holds no routed wire")
            check_layout_macros(final, masters, plan, places, "final", failures)
            check_keepout(final, masters, failures)
            check_pins(final, failures)
            if positions:
                check_pin_positions(final, positions, final["scale"], failures)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check_floorplan: FAIL, cannot read the inputs: {error!r}")
        return 2

    for item in failures.items:
        print(f"check_floorplan: FAIL {item}")
    if failures.items:
        print(f"check_floorplan: FAIL, {len(failures.items)} faults")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
