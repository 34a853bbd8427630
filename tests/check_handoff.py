#!/usr/bin/env python3
# Hand-off views check

import argparse
import concurrent.futures
import hashlib
import json
import difflib
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
import scan_shift  # noqa: E402

PLATFORM_FILES = ["dont_use.txt", "cts_cells.txt", "hold_cells.txt", "tap_fill_decap.txt", "rc_table.tcl",
                  "rc_fit.json", "margins.tcl", "platform.mk", "make_platform.py", "net_lengths.tcl",
                  "hold_repair.tcl"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
METAL_NUMBERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
OUTPUT_LOAD_PF = 0.020
FAST_SHARE = 0.8
SDC_MODES = ["func", "shift"]
HELPER_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival")
TIMER_SECONDS = 600
TOLERANCE_NS = 1e-6

# Functional port budgets on core_clk as shares of the core period, by port
# group, with the test that puts a port in its group
CORE_BUDGETS = [
    ("FFT link", 0.4, lambda name: name.startswith("fft_")),
    ("demapper link", 0.5, lambda name: name.startswith("dm_")),
    ("core scan port", 0.4, lambda name: name.startswith("scan_")),
]

failures = []


def report(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message, flush=True)
    if not ok:
        failures.append(message)
    return ok


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def rtl_ports(path):
    """Bit-level ports of the RTL top, with their directions."""
    text = open(path).read()
    parameters = {name: int(value) for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", text)}
    header = text[text.index("#("):text.index(");", text.index(") (")) + 1]
    ports = {}
    for direction, width, name in re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header):
        msb = lsb = None
        if width:
            left, right = width[1:-1].split(":")
            msb = eval(left, {}, dict(parameters))
            lsb = eval(right, {}, dict(parameters))
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    return ports


def read_keepout_size(path):
    """KEEPOUT_SIZE as make sets it from the layout's settings, with every file that they include."""
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    rule = "handoff-keepout-size:\n\t@echo $(KEEPOUT_SIZE)\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", str(path), "-f", "-", "handoff-keepout-size"],
                            input=rule, capture_output=True, text=True, env=environment)
    value = result.stdout.strip()
    if result.returncode != 0 or not is_number(value):
        raise ValueError(f"make reads no KEEPOUT_SIZE from {path}: {(result.stderr.strip() or value or 'empty')[:200]}")
    return float(value)


def read_def(path):
    """Die in microns and the DEF's blockage rectangles in DEF units."""
    units = 1000
    die = None
    blockages = []
    in_blockages = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and "RECT" in line:
                blockages.append(tuple(int(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])))
    return units, die, blockages


def lef_shape(words):
    """Points of a RECT or POLYGON statement, without its MASK number."""
    numbers = words[1:]
    if numbers[:1] == ["MASK"]:
        numbers = numbers[2:]
    values = [float(value) for value in numbers if value != ";"]
    if words[0] == "RECT":
        return [(values[0], values[1]), (values[2], values[1]), (values[2], values[3]), (values[0], values[3])]
    return list(zip(values[0::2], values[1::2]))


def read_lef(path):
    """Macro, size, pins with their shapes, and the obstructions, by layer."""
    macro = size = None
    pins = {}
    obstructions = {}
    context = None
    layer = None
    pending = None
    with open(path) as lines:
        for raw in lines:
            line = raw.strip()
            if pending is not None:
                pending += " " + line
                if ";" in line:
                    target = obstructions if context == "OBS" else pins[context]["shapes"]
                    target.setdefault(layer, []).append(lef_shape(pending.split()))
                    pending = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and context is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                context = words[1]
                pins[context] = {"direction": None, "use": "SIGNAL", "shapes": {}}
            elif words[0] == "OBS":
                context = "OBS"
            elif words[0] == "END":
                if context == "OBS" or (context in pins and words[1:2] == [context]):
                    context = None
            elif context is None:
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "DIRECTION":
                pins[context]["direction"] = words[1].lower()
            elif words[0] == "USE":
                pins[context]["use"] = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                pending = line
                if ";" in line:
                    target = obstructions if context == "OBS" else pins[context]["shapes"]
                    target.setdefault(layer, []).append(lef_shape(words))
                    pending = None
    return {"macro": macro, "size": size, "pins": pins, "obstructions": obstructions}


def polygon_um(points):
    return db.DPolygon([db.DPoint(x, y) for x, y in points])


def in_corner(points, corner):
    """True when a shape covers any area of the corner, not when it only touches its edge."""
    shape = db.Region(polygon_um(points).to_itype(0.001))
    return not (shape & db.Region(corner.to_itype(0.001))).is_empty()


def area_um2(shapes):
    region = db.Region()
    for points in shapes:
        region.insert(polygon_um(points).to_itype(0.001))
    return region.merged().area() * 1e-6


def read_liberty(path):
    """Library header, cell name, bit-level pin directions and the body of each pin."""
    text = open(path).read()
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    header = {key: float(value) for key, value in re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;",
                                                            text, re.M)}
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d) : (\w+);", body))
        indices = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r"(index_\d)\(\"([^\"]*)\"\);", body)}
        templates[name] = (variables, indices)
    pins = {}
    groups = {}
    pin_pattern = re.compile(r"^\s*pin\(\"?([^\")]+)\"?\)\s*\{", re.M)
    matches = list(pin_pattern.finditer(text))
    for number, match in enumerate(matches):
        end = matches[number + 1].start() if number + 1 < len(matches) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction : (\w+);", body)
        name = match.group(1)
        pins[name] = direction.group(1) if direction else None
        groups[name] = body
    return {"library": library.group(1) if library else None, "cell": cell.group(1) if cell else None,
            "header": header, "pins": pins, "groups": groups, "templates": templates}


def table_value(body, kind, templates):
    """Value of a delay table at the first input slew and the output load of the port budgets."""
    match = re.search(kind + r"\((\w+)\)\s*\{\s*values\(([^;]*)\);", body, re.S)
    if not match:
        return None
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(2))]
    row = rows[0]
    if match.group(1) == "scalar":
        return row[0]
    variables, indices = templates[match.group(1)]
    loads_key = next((key for key, variable in variables.items() if variable == "total_output_net_capacitance"), None)
    if loads_key is None:
        return row[0]
    loads = indices["index_" + loads_key[-1]]
    for left in range(len(loads) - 1):
        if loads[left] <= OUTPUT_LOAD_PF <= loads[left + 1]:
            share = (OUTPUT_LOAD_PF - loads[left]) / (loads[left + 1] - loads[left])
            return row[left] + share * (row[left + 1] - row[left])
    return row[0]


def timing_groups(body):
    return re.split(r"timing\(\)", body)[1:]


def clock_to_output(liberty, pin, clock):
    """Late and early clock-to-output of a port, from the groups without and with an sdf_cond."""
    late = early = None
    for timing in timing_groups(liberty["groups"].get(pin, "")):
        if f'related_pin : "{clock}"' not in timing or "rising_edge" not in timing:
            continue
        value = max(table_value(timing, "cell_rise", liberty["templates"]) or 0,
                    table_value(timing, "cell_fall", liberty["templates"]) or 0)
        if "sdf_cond" in timing:
            early = value
        else:
            late = value
    return late, early


def insertion_delay(liberty, clock):
    """Shortest and longest clock tree path of a clock port, at the first input slew."""
    shortest = longest = None
    for timing in timing_groups(liberty["groups"].get(clock, "")):
        values = [table_value(timing, kind, liberty["templates"]) for kind in ("cell_rise", "cell_fall")]
        values = [value for value in values if value is not None]
        if "min_clock_tree_path" in timing and values:
            shortest = min(values)
        elif "max_clock_tree_path" in timing and values:
            longest = max(values)
    return shortest, longest


def input_hold(liberty, clock):
    """Largest hold constraint over the input ports of a clock, with its port and the smallest of that port's table."""
    worst = None
    for pin, direction in liberty["pins"].items():
        if direction != "input":
            continue
        for timing in timing_groups(liberty["groups"][pin]):
            if f'related_pin : "{clock}"' not in timing or "timing_type : hold_rising" not in timing:
                continue
            values = [float(value) for table in re.findall(r"values\(([^;]*)\);", timing, re.S)
                      for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
            if values and (worst is None or max(values) > worst[1]):
                worst = (pin, max(values), min(values))
    return worst


def corner_conditions(corner):
    """Temperature and voltage in a corner's name, such as ff_n40C_1v95."""
    match = re.fullmatch(r"\w\w_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        return None, None
    temperature = -float(match.group(2)) if match.group(1) else float(match.group(2))
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module (\w+)", text, re.M)
    body = text[module.end():text.index("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        msb = lsb = None
        if width:
            msb, lsb = [int(value) for value in width[1:-1].split(":")]
        for name in names.replace(",", " ").split():
            for bit in expand(name.lstrip("\\"), msb, lsb):
                ports[bit] = direction
    instances = set(re.findall(r"^\s*sky130_\w+\s+\\?(\S+)\s*\(", body, re.M))
    return module.group(1), ports, instances


def read_spef(path):
    """Design name, port directions and the instances named in the connections."""
    names = {}
    ports = {}
    instances = set()
    design = None
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
            elif section == "names" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif section == "ports" and len(line.split()) >= 2:
                key, direction = line.split()[:2]
                ports[names.get(key, key)] = {"I": "input", "O": "output", "B": "inout"}[direction]
            elif section == "nets" and line.startswith("*I "):
                instance = line.split()[1].rsplit(":", 1)[0]
                instances.add(names.get(instance, instance))
    return design, ports, instances


def compare_ports(view, found, expected):
    absent = [name for name in expected if name not in found]
    wrong = [name for name in expected if name in found and found[name] != expected[name]]
    extra = [name for name in found if name not in expected]
    report(not absent, f"{view}: every RTL port present" + (f", missing {', '.join(absent[:8])}" if absent else ""))
    report(not wrong, f"{view}: port directions" + (f", wrong on {', '.join(wrong[:8])}" if wrong else ""))
    report(not extra, f"{view}: no port beyond the RTL" + (f", extra {', '.join(extra[:8])}" if extra else ""))


def same_size(first, second):
    return first is not None and second is not None and all(abs(a - b) < 0.001 for a, b in zip(first, second))


def check_lef(lef, design, ports, die, corner, keepout):
    report(same_size(lef["size"], (die[2] - die[0], die[3] - die[1])), f"LEF: SIZE {lef['size']} equals the DEF die")
    report(lef["macro"] == design, f"LEF: macro {lef['macro']}")
    signal_pins = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    compare_ports("LEF", signal_pins, ports)
    on_met5 = [name for name in signal_pins if "met5" in lef["pins"][name]["shapes"]]
    report(not on_met5, "LEF: no signal pin on met5" + (f", {', '.join(on_met5[:8])}" if on_met5 else ""))
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        layers = set(pin["shapes"]) if pin else set()
        count = len(pin["shapes"].get("met5", [])) if pin else 0
        report(pin is not None and pin["use"] == use and layers == {"met5"},
               f"LEF: {net} is a {use.lower()} pin on met5 alone, {count} shapes")

    # obstructions
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    footprint_area = die_area - keepout * keepout
    blocked = [layer for layer in SIGNAL_LAYERS if lef["obstructions"].get(layer)]
    report(blocked == SIGNAL_LAYERS, f"LEF: obstructions on {', '.join(blocked) or 'no layer'} of met1 to met4")
    for layer, shapes in lef["obstructions"].items():
        area = area_um2(shapes)
        if abs(area - footprint_area) < 1:
            kind = "the die less the keep-out corner"
        else:
            kind = f"{100 * area / die_area:.1f}% of the die"
        print(f"LEF: {layer} obstructed by {len(shapes)} shapes, {area:,.0f} um2, {kind}")
    for layer in SIGNAL_LAYERS:
        area = area_um2(lef["obstructions"].get(layer, []))
        report(abs(area - footprint_area) < 1, f"LEF: {layer} obstructed over the die less the keep-out corner")
    met5_area = area_um2(lef["obstructions"].get("met5", []))
    report(met5_area < 0.2 * die_area,
           f"LEF: met5 obstructed on {100 * met5_area / die_area:.1f}% of the die, the supply straps alone")

    # keep-out corner
    print(f"LEF: keep-out corner from ({corner.left:g}, {corner.bottom:g}) to ({corner.right:g}, {corner.top:g}), "
          f"{keepout:g} um square with its halo")
    inside = []
    layers = set(lef["obstructions"])
    for layer, shapes in lef["obstructions"].items():
        inside += [f"OBS on {layer}" for points in shapes if in_corner(points, corner)]
    for name, pin in lef["pins"].items():
        for layer, shapes in pin["shapes"].items():
            layers.add(layer)
            inside += [f"pin {name} on {layer}" for points in shapes if in_corner(points, corner)]
    report(not inside, f"LEF: no OBS or pin shape in the keep-out corner on any of its {len(layers)} layers ("
           + ", ".join(sorted(layers)) + ")" + (f", but {', '.join(sorted(set(inside))[:8])}" if inside else ""))

    # nearest signal pins to the corner, on the two edges beside it
    east = [max(y for _, y in points) for name in signal_pins
            for points in sum(lef["pins"][name]["shapes"].values(), []) if max(x for x, _ in points) >= die[2] - 0.001]
    north = [max(x for x, _ in points) for name in signal_pins
             for points in sum(lef["pins"][name]["shapes"].values(), []) if max(y for _, y in points) >= die[3] - 0.001]
    if east:
        print(f"LEF: east-edge signal pins end at y {max(east):g}, {corner.bottom - max(east):g} um below the corner")
    if north:
        print(f"LEF: north-edge signal pins end at x {max(north):g}, "
              f"{corner.left - max(north):g} um west of the corner")


def check_gds(path, source, design, die, units, corner, blockages):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = top.dbbox()
    report(top.name == design, f"GDS: top cell {top.name}")
    report(same_size((box.width(), box.height()), (die[2] - die[0], die[3] - die[1])),
           f"GDS: top cell extent {box.width():g} x {box.height():g} equals the DEF die")

    # pin shapes drawn
    missing = 0
    pins = 0
    for number in METAL_NUMBERS.values():
        pin_layer = layout.find_layer(number, 16)
        if pin_layer is None:
            continue
        drawing = layout.find_layer(number, 20)
        drawn = set()
        if drawing is not None:
            drawn = {str(shape.box) for shape in top.shapes(drawing).each() if shape.is_box()}
        for shape in top.shapes(pin_layer).each():
            if shape.is_box():
                pins += 1
                missing += str(shape.box) not in drawn
    report(pins > 0 and missing == 0,
           f"GDS: {pins} pin shapes on datatype 16, {missing} of them missing on datatype 20")

    # keep-out corner, every layer through the whole hierarchy
    corner_box = corner.to_itype(layout.dbu)
    inside = []
    for index in layout.layer_indexes():
        area = db.Region()
        cells = set()
        found = top.begin_shapes_rec_touching(index, corner_box)
        while not found.at_end():
            shape = found.shape()
            if shape.is_text():
                point = shape.text.transformed(found.trans()).trans.disp
                if corner_box.left < point.x < corner_box.right and corner_box.bottom < point.y < corner_box.top:
                    cells.add(layout.cell(found.cell_index()).name)
            elif shape.polygon is not None:
                piece = db.Region(shape.polygon.transformed(found.trans())) & db.Region(corner_box)
                if not piece.is_empty():
                    area += piece
                    cells.add(layout.cell(found.cell_index()).name)
            found.next()
        if cells:
            inside.append(f"{layout.get_info(index)} ({area.area() * layout.dbu ** 2:g} um2 from "
                          f"{', '.join(sorted(cells)[:3])})")
    report(not inside, f"GDS: no shape in the keep-out corner on any of its {len(layout.layer_indexes())} layers, "
           f"{layout.cells()} cells flattened" + (f", but on {'; '.join(inside[:8])}" if inside else ""))

    # mask data of the flow's GDS
    original = db.Layout()
    original.read(str(source))
    scale = round(1 / (original.dbu * units))
    blocked = {db.Box(*[value * scale for value in rect]) for rect in blockages}
    changed = []
    removed = []
    if sorted(cell.name for cell in original.each_cell()) != sorted(cell.name for cell in layout.each_cell()):
        changed.append("the cells")
    for cell in original.each_cell():
        copy = layout.cell(cell.name)
        if copy is None:
            continue
        for index in original.layer_indexes():
            info = original.get_info(index)
            copy_index = layout.find_layer(info)
            before = cell.shapes(index).size()
            after = copy.shapes(copy_index).size() if copy_index is not None else 0
            if before == after:
                continue
            markers = all(shape.is_box() and shape.box in blocked for shape in cell.shapes(index).each())
            if cell.name == top.name and after == 0 and markers:
                removed.append(f"{before} on {info}")
            else:
                changed.append(f"{cell.name} on {info} ({before} shapes, now {after})")
    report(not changed, "GDS: as many shapes as the flow's GDS in every cell and on every layer, but for "
           f"{', '.join(removed) or 'no'} blockage markers"
           + (f", changed {'; '.join(changed[:6])}" if changed else ""))


def check_liberty(views, design, corners, ports):
    outputs = {}
    for corner in corners:
        liberty = read_liberty(views / f"lib/{design}_{corner}.lib")
        report(liberty["cell"] == design and liberty["library"] == f"{design}_{corner}",
               f"Liberty {corner}: library {liberty['library']}, cell {liberty['cell']}")
        temperature, voltage = corner_conditions(corner)
        header = liberty["header"]
        report(header.get("nom_temperature") == temperature and header.get("nom_voltage") == voltage,
               f"Liberty {corner}: written at {header.get('nom_temperature')} C and {header.get('nom_voltage')} V")
        compare_ports(f"Liberty {corner}", liberty["pins"], ports)
        late, early = clock_to_output(liberty, "dm_valid", "core_clk")
        if report(late is not None and early is not None, f"Liberty {corner}: dm_valid has its arcs from core_clk"):
            outputs[corner] = late
            print(f"Liberty {corner}: dm_valid clock-to-output {late:.3f} ns late, {early:.3f} ns early, "
                  f"at {1000 * OUTPUT_LOAD_PF:.0f} fF")
        for clock in ("core_clk", "afe_clk"):
            shortest, longest = insertion_delay(liberty, clock)
            if report(shortest is not None and longest is not None,
                      f"Liberty {corner}: {clock} has its clock tree paths"):
                print(f"Liberty {corner}: {clock} insertion delay {shortest:.2f} to {longest:.2f} ns")
            hold = input_hold(liberty, clock)
            if hold:
                print(f"Liberty {corner}: {clock} inputs need up to {hold[1]:.3f} ns of hold after the edge "
                      f"({hold[0]}, {hold[2]:.3f} to {hold[1]:.3f} ns over its tables of data and clock slew)")

    # A view written with several corners loaded takes the slow clock-to-output.
    ranked = sorted(outputs, key=lambda corner: corner_conditions(corner)[1])
    if report(len(ranked) == len(corners) and len(ranked) >= 2, "Liberty: clock-to-output in every view"):
        for slower, faster in zip(ranked, ranked[1:]):
            report(outputs[faster] < FAST_SHARE * outputs[slower],
                   f"Liberty: {faster} clock-to-output {outputs[faster]:.3f} ns, under {100 * FAST_SHARE:.0f}% of "
                   f"{slower}'s {outputs[slower]:.3f} ns, as written with its own corner alone")


class Substitution:
    """A bracketed word of a Tcl script, with the commands inside it."""

    def __init__(self, commands):
        self.commands = commands


BARE_WORD_END = " \t\r\n;]"


def parse_word(text, position):
    """One word of a Tcl script from its first character: braced, quoted, bracketed or bare."""
    char = text[position]
    if char == "{":
        depth = 0
        for end in range(position, len(text)):
            if text[end] == "{" and text[end - 1] != "\\":
                depth += 1
            elif text[end] == "}" and text[end - 1] != "\\":
                depth -= 1
                if depth == 0:
                    return text[position + 1:end], end + 1
        raise ValueError(f"an open brace at character {position}")
    if char == '"':
        end = position + 1
        while end < len(text) and (text[end] != '"' or text[end - 1] == "\\"):
            end += 1
        if end == len(text):
            raise ValueError(f"an open quote at character {position}")
        if any(mark in text[position + 1:end] for mark in "[$\\"):
            raise ValueError(f"a substitution in quotes at character {position}")
        return text[position + 1:end], end + 1
    if char == "[":
        commands, end = parse_script(text, position + 1, "]")
        return Substitution(commands), end
    end = position
    while end < len(text) and text[end] not in BARE_WORD_END and text[end:end + 2] != "\\\n":
        if text[end] in "[{$\\\"":
            raise ValueError(f"a substitution in the word at character {position}: {text[position:end + 1]}")
        end += 1
    if end == position:
        raise ValueError(f"a stray {text[position]!r} at character {position}")
    return text[position:end], end


def parse_script(text, position=0, closing=None):
    """Commands of a Tcl script without variables, such as the timer writes: each a list of words. A backslash at a
    line's end joins the lines."""
    commands = []
    words = []
    while position < len(text):
        char = text[position]
        if char == "\\" and text[position + 1:position + 2] == "\n":
            position += 2
        elif char in " \t\r":
            position += 1
        elif char in "\n;" or char == closing:
            if words:
                commands.append(words)
                words = []
            position += 1
            if char == closing:
                return commands, position
        elif char == "#" and not words:
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
        else:
            word, position = parse_word(text, position)
            if position < len(text) and text[position] not in BARE_WORD_END and text[position:position + 2] != "\\\n":
                raise ValueError(f"no space after the word at character {position}")
            words.append(word)
    if closing:
        raise ValueError(f"an open bracket, no closing {closing}")
    if words:
        commands.append(words)
    return commands, position


OBJECT_COMMANDS = {"get_clocks", "get_ports", "get_pins", "get_cells", "get_nets", "get_lib_cells", "list"}


def object_names(word):
    """Names of the objects that a word of the timer's SDC gives, such as [get_pins {a/CLK}] or a list of them."""
    if isinstance(word, str):
        return word.split()
    if len(word.commands) != 1 or word.commands[0][0] not in OBJECT_COMMANDS:
        raise ValueError(f"[{' '.join(str(part) for part in word.commands[0][:1])} ...] gives no objects")
    names = []
    for part in word.commands[0][1:]:
        if isinstance(part, str) and part.startswith("-"):
            raise ValueError(f"{word.commands[0][0]} {part} is an option that the check does not read")
        names += object_names(part)
    return names


def is_number(word):
    try:
        float(word)
    except (TypeError, ValueError):
        return False
    return True


def sdc_arguments(words, valued, flags):
    """Options with their values, and the positional arguments, of one SDC command."""
    options = {}
    positional = []
    words = list(words)
    while words:
        word = words.pop(0)
        if word in valued:
            if not words:
                raise ValueError(f"{word} has no value")
            options[word] = words.pop(0)
        elif word in flags:
            options[word] = True
        elif isinstance(word, str) and word.startswith("-") and not is_number(word):
            raise ValueError(f"unknown option {word}")
        else:
            positional.append(word)
    return options, positional


# Commands of the timer's SDC that hold nothing that the check judges
SDC_UNREAD = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
              "set_driving_cell", "set_load", "set_max_transition", "set_timing_derate", "set_false_path"}


def read_written_sdc(path):
    """Clocks, port delays with their reference pins, and maximum delays of the SDC that the timer wrote back."""
    commands, _ = parse_script(path.read_text())
    clocks = {}
    delays = []
    max_delays = []
    for words in commands:
        name = words[0]
        if name == "create_clock":
            options, positional = sdc_arguments(words[1:], {"-name", "-period", "-waveform"}, {"-add"})
            clock = options.get("-name") or object_names(positional[0])[0]
            clocks[clock] = float(options["-period"])
        elif name in ("set_input_delay", "set_output_delay"):
            options, positional = sdc_arguments(
                words[1:], {"-clock", "-reference_pin"},
                {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall", "-network_latency_included",
                 "-source_latency_included"})
            if len(positional) != 2 or not is_number(positional[0]):
                raise ValueError(f"{name} takes a delay and ports, not {len(positional)} words")
            clock = object_names(options["-clock"])[0] if "-clock" in options else None
            reference = " ".join(object_names(options["-reference_pin"])) if "-reference_pin" in options else None
            side = "max" if "-max" in options else "min" if "-min" in options else "both"
            kind = name.split("_")[1]
            for port in object_names(positional[1]):
                delays.append((kind, port, clock, side, float(positional[0]), reference))
        elif name == "set_max_delay":
            _, positional = sdc_arguments(words[1:], {"-from", "-to", "-through"},
                                          {"-ignore_clock_latency", "-rise", "-fall", "-reset_path"})
            if len(positional) != 1 or not is_number(positional[0]):
                raise ValueError(f"set_max_delay takes one delay, not {len(positional)} words")
            max_delays.append(float(positional[0]))
        elif name not in SDC_UNREAD:
            raise ValueError(f"{name} is a command that the check does not read")
    return {"clocks": clocks, "delays": delays, "max_delays": max_delays}


def read_registers(path):
    """Register clock pins by clock, as the timer lists them."""
    registers = {}
    for line in path.read_text().splitlines():
        clock, pin = line.split(None, 1)
        registers.setdefault(clock, set()).add(pin)
    return registers


def timer_problems(log, messages):
    """Errors of a timer session, and its warnings of a constraint that matches nothing."""
    problems = []
    for line in log.read_text(errors="replace").splitlines():
        code = re.search(r"\[(ERROR|WARNING) (\S+)\]", line)
        if line.startswith("Error") or (code and (code.group(1) == "ERROR" or code.group(2) in messages)):
            problems.append(line.strip())
    return problems


def read_in_timer(views, grades, timer, design, work, jobs):
    """Read each SDC view alone in the timer, on the netlist view, several at once. CORE_PERIOD is taken out of the
    environment, so that a view that still reads it stops."""
    work.mkdir(parents=True, exist_ok=True)
    environment = {name: value for name, value in os.environ.items() if name != "CORE_PERIOD"}
    sessions = {}
    for grade in grades:
        for mode in SDC_MODES:
            stem = work / f"{grade}_{mode}"
            for old in (f"{stem}.log", f"{stem}.sdc", f"{stem}.registers"):
                Path(old).unlink(missing_ok=True)
            sessions[(grade, mode)] = dict(environment, HANDOFF_LIBS=" ".join(timer["libs"]),
                                           HANDOFF_NETLIST=str(views / f"netlist/{design}.v"), HANDOFF_DESIGN=design,
                                           HANDOFF_SDC=str(views / f"sdc/{grade}/{mode}.sdc"),
                                           HANDOFF_WRITTEN=f"{stem}.sdc", HANDOFF_REGISTERS=f"{stem}.registers")

    def run(key):
        stem = work / f"{key[0]}_{key[1]}"
        with open(f"{stem}.log", "w") as log:
            try:
                status = subprocess.run(shlex.split(timer["command"]), env=sessions[key], stdout=log,
                                        stderr=subprocess.STDOUT, timeout=TIMER_SECONDS).returncode
            except (OSError, subprocess.TimeoutExpired) as problem:
                log.write(f"Error: the timer did not run: {problem}\n")
                status = None
        print(f"SDC {key[0]} {key[1]}: read in the timer, log {stem}.log", flush=True)
        return key, status, stem

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return {key: (status, stem) for key, status, stem in pool.map(run, sessions)}


def read_grade_limits(path):
    """Clock periods by mode and the one-period bound of a speed grade's limits."""
    limits = tomllib.loads(path.read_text())
    timing = limits.get("timing", {})
    periods = {mode: {} for mode in SDC_MODES}
    for clock in timing.get("clock", []):
        for mode in clock.get("modes", SDC_MODES):
            for name in clock["name"]:
                periods[mode][name] = float(clock["period_ns"])
    return periods, timing.get("max_delay_ns")


def check_clocks(label, found, periods):
    for pattern, period in periods.items():
        names = [name for name in found if fnmatch.fnmatchcase(name, pattern)]
        wrong = [f"{name} at {found[name]:g} ns" for name in names if abs(found[name] - period) > TOLERANCE_NS]
        report(bool(names) and not wrong, f"SDC {label}: {', '.join(names) or 'no clock'} at {period:g} ns as the limits "
               f"give {pattern}" + (f", but {', '.join(wrong)}" if wrong else ""))


def check_max_delays(label, found, bound):
    wrong = sorted({f"{value:g}" for value in found if abs(value - bound) > TOLERANCE_NS})
    report(bool(found) and not wrong, f"SDC {label}: every set_max_delay at {bound:g} ns, one core period, "
           f"{len(found)} of them" + (f", but at {', '.join(wrong)} ns" if wrong else ""))


def check_references(label, delays, registers):
    """Every port budget of a clock counts from one reference pin, a clock pin of one of that clock's registers."""
    for clock in sorted({clock for _, _, clock, _, _, _ in delays}):
        budgets = [(port, reference) for _, port, on, _, _, reference in delays if on == clock]
        pins = sorted({reference for _, reference in budgets if reference})
        plain = sorted({port for port, reference in budgets if not reference})
        clocked = registers.get(clock, set())
        strange = [pin for pin in pins if pin not in clocked]
        problems = ([f"{len(pins)} reference pins"] if len(pins) > 1 else []) \
            + ([f"none on {', '.join(plain[:4])}"] if plain else []) \
            + [f"{pin} is no clock pin of a {clock} register" for pin in strange]
        report(not problems, f"SDC {label}: the {len(budgets)} port budgets on {clock} count from "
               f"{', '.join(pins) or 'no pin'}, a clock pin of one of its {len(clocked)} registers"
               + (f", but {'; '.join(problems)}" if problems else ""))


def check_sdc(views, grade_limits, timer, design, work, jobs):
    grades = [path.name.removesuffix(".limits.toml") for path in grade_limits]
    sessions = read_in_timer(views, grades, timer, design, work, jobs)
    for limits_path, grade in zip(grade_limits, grades):
        periods, bound = read_grade_limits(limits_path)
        core_period = periods["func"].get("core_clk")
        if not report(core_period is not None and bound is not None,
                      f"SDC {grade}: core period {core_period} ns and max delay {bound} ns in {limits_path}"):
            continue
        for mode in SDC_MODES:
            label = f"{grade} {mode}"
            path = views / f"sdc/{grade}/{mode}.sdc"
            text = path.read_text()
            reads = [f"line {number}" for number, line in enumerate(text.splitlines(), 1)
                     if "CORE_PERIOD" in line or "env(" in line]
            report(not reads, f"SDC {label}: reads nothing from the environment"
                   + (f", but CORE_PERIOD or env( on {', '.join(reads[:4])}" if reads else ""))
            helper = [f"line {number}" for number, line in enumerate(text.splitlines(), 1)
                      if line.lstrip().startswith("source ") or any(word in line for word in HELPER_WORDS)]
            report(not helper, f"SDC {label}: sources no file and calls no sign-off helper"
                   + (f", but on {', '.join(helper[:4])}" if helper else ""))

            # the view alone in the timer
            status, stem = sessions[(grade, mode)]
            log = Path(f"{stem}.log")
            problems = timer_problems(log, timer["messages"]) if log.is_file() else [f"no log at {log}"]
            if status != 0:
                problems.append(f"exit status {status}")
            written = Path(f"{stem}.sdc")
            if not written.is_file() or not Path(f"{stem}.registers").is_file():
                problems.append(f"no SDC written back to {written}")
            if not report(not problems, f"SDC {label}: read alone by the timer on the netlist view, without "
                          "CORE_PERIOD or the sign-off helper, with no error and no constraint that matches nothing"
                          + (f", but {'; '.join(problems[:4])}" if problems else "")):
                continue
            try:
                found = read_written_sdc(written)
                registers = read_registers(Path(f"{stem}.registers"))
            except (ValueError, IndexError, KeyError) as problem:
                report(False, f"SDC {label}: the timer's copy {written} can't be read, {problem}")
                continue
            print(f"SDC {label}: the timer's copy has {len(found['clocks'])} clocks, {len(found['delays'])} port "
                  f"delays and {len(found['max_delays'])} maximum delays")
            check_clocks(label, found["clocks"], periods[mode])
            check_max_delays(label, found["max_delays"], bound)
            check_references(label, found["delays"], registers)
            if mode != "func":
                continue

            # port budgets on the core clock
            budgets = [(port, value) for kind, port, clock, side, value, _ in found["delays"]
                       if clock == "core_clk" and side in ("max", "both")]
            grouped = set()
            for group, share, member in CORE_BUDGETS:
                expected = share * core_period
                values = [(port, value) for port, value in budgets if member(port)]
                grouped.update(port for port, _ in values)
                wrong = sorted({f"{port} at {value:g} ns" for port, value in values
                                if abs(value - expected) > TOLERANCE_NS})
                report(bool(values) and not wrong, f"SDC {label}: {group} budgets {expected:.3f} ns, {100 * share:.0f}% of "
                       f"{core_period:g}, on {len(values)} port delays" + (f", but {', '.join(wrong[:4])}" if wrong
                                                                            else ""))
            others = sorted({port for port, _ in budgets if port not in grouped})
            report(not others, f"SDC {label}: every core_clk port budget in one of those groups"
                   + (f", not {', '.join(others[:6])}" if others else ""))


NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
MODEL_TOLERANCE = 0.001


def model_difference(first, second):
    """Largest difference between two models that differ only in their numbers, or None if their text differs.
    The timer rounds each value to its last printed digit, so one model written twice can differ there."""
    if len(first) != len(second):
        return None
    largest = 0.0
    for left, right in zip(first, second):
        if left == right:
            continue
        if NUMBER.sub("#", left) != NUMBER.sub("#", right):
            return None
        left_numbers = [float(value) for value in NUMBER.findall(left)]
        right_numbers = [float(value) for value in NUMBER.findall(right)]
        largest = max([largest] + [abs(a - b) for a, b in zip(left_numbers, right_numbers)])
    return largest


def check_grade_models(views, design, corners, model_dir, grades):
    """The grades' timing models, each written with its own functional SDC, against the one view of a corner."""
    for corner in corners:
        view = views / f"lib/{design}_{corner}.lib"
        shipped = view.read_text().splitlines()
        different = []
        rounded = []
        for grade in grades:
            path = model_dir / grade / f"{design}_{corner}.lib"
            if not path.is_file():
                different.append(f"{grade} has no model at {path}")
                continue
            model = path.read_text().splitlines()
            if model == shipped:
                continue
            changed = [line for line in difflib.unified_diff(shipped, model, lineterm="", n=0)
                       if line[:1] in "+-" and line[:3] not in ("+++", "---")]
            largest = model_difference(shipped, model)
            if largest is not None and largest <= MODEL_TOLERANCE:
                rounded.append(f"{grade}'s on {len(changed) // 2} lines by up to {largest:g}")
            else:
                different.append(f"{grade}'s differs on {len(changed)} lines"
                                 + (f" by up to {largest:g}" if largest is not None else " in its text")
                                 + f", first {changed[0].strip()!r}")
        report(not different, f"Liberty {corner}: one model serves the grades {', '.join(grades)}, every one equal to "
               f"the view to within {MODEL_TOLERANCE:g} in each value, {len(shipped)} lines"
               + (f", but {'; '.join(different)}" if different else "")
               + (f" (rounding: {'; '.join(rounded)})" if rounded else ""))


def check_scan(netlist, description):
    try:
        traced = scan_shift.netlist_chains(netlist)
        described = scan_shift.read_chains(description)
    except scan_shift.DescriptionError as problem:
        report(False, f"Scan: the chains cannot be compared, {problem}")
        return
    difference = scan_shift.compare_chains(traced, described)
    flops = sum(chain["length"] for chain in traced)
    if difference:
        report(False, f"Scan: the description differs from the netlist, {difference}")
    else:
        report(True, f"Scan: the description matches the netlist's {len(traced)} chains, {flops} flops in shift order")


def check_signoff(paths, grades, def_file, gds_file):
    """The first report is the run whose extraction the views carry. Every grade's run must be there."""
    for number, (path, grade) in enumerate(zip(paths, grades)):
        label = f"sign-off {grade}"
        if not path.is_file():
            report(False, f"{label}: no report at {path}, the grade's sign-off has not run")
            continue
        result = json.loads(path.read_text())
        report(result.get("name") == grade, f"{label}: {path} is the report of {result.get('name')}")
        inputs = result.get("inputs", {})
        defs = [digest for name, digest in inputs.items() if name.endswith(".def")]
        def_names = [name for name in inputs if name.endswith(".def")]
        report(digest(def_file) in defs, f"{label}: the report was made on {def_file}"
               + ("" if digest(def_file) in defs else f", not on {', '.join(def_names) or 'any DEF'}"))
        gds_digests = {name: value for name, value in inputs.items() if name.endswith(".gds")}
        if gds_digests:
            report(digest(gds_file) in gds_digests.values(), f"{label}: the report was made on {gds_file}")
        else:
            print(f"{label}: the report lists no GDS, so {gds_file} is tied to the DEF by the flow alone")

        # constraints that the SDC views are written from
        constraints = {name: value for name, value in inputs.items() if name.endswith(".sdc")}
        changed = [name for name, value in constraints.items() if not Path(name).is_file() or digest(name) != value]
        report(bool(constraints) and not changed, f"{label}: made with the constraints as they stand, "
               f"{', '.join(sorted(constraints)) or 'none listed'}" + (f", changed since: {', '.join(changed)}"
                                                                       if changed else ""))

        status = result.get("checks", {}).get("parasitics", {}).get("status")
        source = ", which the SPEF views copy" if number == 0 else ""
        report(status == "pass", f"{label}: extraction {status or 'not run'}{source}")
        verdict = result.get("verdict")
        not_run = result.get("not_run", [])
        report(verdict in ("PASS", "PARTIAL", "OPEN"),
               f"{label}: verdict {verdict}" + (f", {len(not_run)} checks not run" if not_run else ""))


def write_bad_gds(source, output):
    """Copy of a GDS with a standard cell placed 20 um inside the die's north-east corner."""
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    cell = next(cell for cell in layout.each_cell()
                if cell.name.startswith("sky130_fd_sc_hd__") and not cell.bbox().empty())
    box = top.bbox()
    at = db.Point(box.right - round(20 / layout.dbu), box.top - round(20 / layout.dbu))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(at)))
    layout.write(str(output))
    print(f"Hand-off fault: {cell.name} placed at {at.to_dtype(layout.dbu)} in {top.name}, wrote {output}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the RTL")
    parser.add_argument("--views", type=Path)
    parser.add_argument("--rtl")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--config", type=Path, help="the layout's settings, for the keep-out size")
    parser.add_argument("--corners", nargs="+")
    parser.add_argument("--source-gds", type=Path, help="the GDS as the flow streams it")
    parser.add_argument("--signoff-report", type=Path, nargs="+",
                        help="reports of the grades' sign-off runs in the order of --grade-limits, the first that "
                             "of the run whose extraction the views carry")
    parser.add_argument("--grade-limits", type=Path, nargs="+",
                        help="each speed grade's limits, NAME.limits.toml, the first that of the grade whose "
                             "timing models are the views")
    parser.add_argument("--grade-models", type=Path,
                        help="folder of the timing models written with each grade's constraints, GRADE/DESIGN_CORNER.lib")
    parser.add_argument("--timer", help="command that runs the timer's script of a view alone, given its settings in the "
                        "environment")
    parser.add_argument("--timer-libs", nargs="+", help="Liberty of the cells and SRAMs for the timer")
    parser.add_argument("--unmatched-messages", nargs="+",
                        help="codes of the timer's warnings of a constraint that matches nothing")
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions at once")
    parser.add_argument("--work", type=Path, help="folder for the timer's logs and its copies of the SDC views")
    parser.add_argument("--design", default="tavira_tr")
    parser.add_argument("--write-bad-gds", nargs=2, type=Path, metavar=("GOOD", "BAD"),
                        help="write a GDS with a cell in the keep-out corner for the fault case, and check nothing")
    arguments = parser.parse_args()
    if arguments.write_bad_gds:
        write_bad_gds(*arguments.write_bad_gds)
        return
    needed = ["views", "rtl", "def_file", "config", "corners", "source_gds", "signoff_report", "grade_limits",
              "grade_models", "timer", "timer_libs", "unmatched_messages", "work"]
    absent = [name for name in needed if getattr(arguments, name) is None]
    if absent:
        parser.error("missing " + ", ".join("--" + name.replace("_file", "").replace("_", "-") for name in absent))
    views = arguments.views
    design = arguments.design
    grades = [path.name.removesuffix(".limits.toml") for path in arguments.grade_limits]
    if len(arguments.signoff_report) != len(grades):
        parser.error("give one sign-off report for each grade, in the order of --grade-limits")

    # files
    expected = [f"gds/{design}.gds", f"lef/{design}.lef", f"netlist/{design}.v", f"scan/{design}_chains.txt"]
    expected += [f"sdc/{grade}/{mode}.sdc" for grade in grades for mode in SDC_MODES]
    expected += [f"lib/{design}_{corner}.lib" for corner in arguments.corners]
    expected += [f"spef/{design}_{corner}.spef" for corner in arguments.corners]
    expected += [f"platform/{name}" for name in PLATFORM_FILES]
    absent = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if not report(not absent, f"views: {len(expected)} files present" + (f", missing {', '.join(absent)}" if absent
                                                                         else "")):
        sys.exit(f"Hand-off check: {len(failures)} failed, the views are incomplete")
    extra = sorted(str(name.relative_to(views)) for name in views.rglob("*")
                   if name.is_file() and name.name != "MANIFEST" and str(name.relative_to(views)) not in expected)
    report(not extra, "views: no file beyond those" + (f", but {', '.join(extra[:6])}" if extra else ""))

    # manifest
    listed = {}
    manifest = views / "MANIFEST"
    if report(manifest.is_file(), "views: MANIFEST present"):
        for line in manifest.read_text().splitlines():
            value, name = line.split(None, 1)
            listed[name.lstrip("*").removeprefix("./")] = value
    unlisted = [name for name in expected if name not in listed]
    report(not unlisted, "MANIFEST: lists every view" + (f", not {', '.join(unlisted)}" if unlisted else ""))
    changed = [name for name, value in listed.items() if digest(views / name) != value]
    report(not changed, f"MANIFEST: {len(listed)} checksums" + (f", changed {', '.join(changed)}" if changed else ""))

    ports = rtl_ports(arguments.rtl)
    print(f"RTL: {len(ports)} port bits in {arguments.rtl}")

    # keep-out corner
    units, die, blockages = read_def(arguments.def_file)
    try:
        keepout = read_keepout_size(arguments.config)
    except (OSError, ValueError) as problem:
        print(f"inputs: {problem}")
        keepout = None
    if not report(die is not None and keepout is not None,
                  f"inputs: die {die} in {arguments.def_file}, keep-out of {keepout} um in {arguments.config}"):
        sys.exit(f"Hand-off check: {len(failures)} failed, the die or the keep-out is unknown")
    corner = db.DBox(die[2] - keepout, die[3] - keepout, die[2], die[3])

    check_lef(read_lef(views / f"lef/{design}.lef"), design, ports, die, corner, keepout)
    check_gds(views / f"gds/{design}.gds", arguments.source_gds, design, die, units, corner, blockages)

    # netlist
    module, netlist_ports, instances = read_netlist(views / f"netlist/{design}.v")
    report(module == design, f"netlist: module {module}, {len(instances)} instances")
    compare_ports("netlist", netlist_ports, ports)
    check_scan(views / f"netlist/{design}.v", views / f"scan/{design}_chains.txt")

    check_liberty(views, design, arguments.corners, ports)
    check_grade_models(views, design, arguments.corners, arguments.grade_models, grades)
    timer = {"command": arguments.timer, "libs": arguments.timer_libs, "messages": set(arguments.unmatched_messages)}
    check_sdc(views, arguments.grade_limits, timer, design, arguments.work, max(1, arguments.jobs))

    # SPEF
    for name in arguments.corners:
        spef_design, spef_ports, spef_instances = read_spef(views / f"spef/{design}_{name}.spef")
        report(spef_design == design, f"SPEF {name}: design {spef_design}")
        compare_ports(f"SPEF {name}", spef_ports, ports)
        unknown = sorted(spef_instances - instances)
        report(not unknown, f"SPEF {name}: {len(spef_instances)} instances"
               + (f", {len(unknown)} not in the netlist, such as {', '.join(unknown[:4])}" if unknown
                  else ", all in the netlist"))

    check_signoff(arguments.signoff_report, grades, arguments.def_file, arguments.source_gds)

    print(f"Hand-off check: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
