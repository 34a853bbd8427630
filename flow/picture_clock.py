#!/usr/bin/env python3
# Clock tree picture

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Deeper levels share the last colour, because more than twelve hues can't
# be told apart at this size.
LEVEL_COLOURS = [
    "#1b1b1b", "#3a2c9c", "#1f6fe0", "#14b4d4", "#19a974", "#6cc531",
    "#c9d11c", "#f2b705", "#f07b12", "#d7261e", "#c2178a", "#9b59d0",
]

WIDTH = 960
MARGIN = 20
TITLE_HEIGHT = 36
LEGEND_ROW = 22


def fail(message):
    sys.exit(f"picture_clock: {message}")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = None
    die = None
    components = set()
    macros = []
    pins = {}
    section = None
    finished = set()
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = re.findall(r"-?\d+", line)
                    if len(numbers) != 4:
                        fail(f"DIEAREA is not a rectangle in {path}")
                    die = [int(number) for number in numbers]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                finished.add(section)
                section = None
                statement = []
                if len(finished) == 2:
                    break
                continue

            # collect one statement up to its semicolon
            statement.extend(words)
            if words[-1] != ";":
                continue
            text = statement
            statement = []
            if text[0] != "-" or len(text) < 3:
                continue
            if section == "COMPONENTS":
                components.add(text[1])
                if text[2].startswith("sky130_sram_"):
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(text))
                    if not place:
                        fail(f"macro {text[1]} is not placed in {path}")
                    macros.append((text[1], text[2], int(place.group(1)), int(place.group(2)), place.group(3)))
            else:
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(text))
                if place:
                    pins[text[1]] = (int(place.group(1)), int(place.group(2)))

    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if not components:
        fail(f"no COMPONENTS in {path}")
    scale = 1.0 / units
    return {
        "die": [value * scale for value in die],
        "components": components,
        "macros": [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in macros],
        "pins": {name: (x * scale, y * scale) for name, (x, y) in pins.items()},
    }


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        with open(path) as lef_file:
            for line in lef_file:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_tree(prefix):
    cells = {}
    registers = []
    for suffix in (".cells", ".sinks"):
        if not os.path.isfile(prefix + suffix):
            fail(f"no tree listing {prefix + suffix}")
    with open(prefix + ".cells") as cell_file:
        for number, line in enumerate(cell_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 8 or words[3] not in ("buffer", "gate"):
                fail(f"{prefix}.cells line {number} is not a tree cell: {line.strip()}")
            try:
                cells[words[0]] = {
                    "level": int(words[2]),
                    "kind": words[3],
                    "driver": words[4],
                    "x": float(words[6]),
                    "y": float(words[7]),
                }
            except ValueError:
                fail(f"{prefix}.cells line {number} has a bad number: {line.strip()}")
    with open(prefix + ".sinks") as sink_file:
        for number, line in enumerate(sink_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # The arrival column is empty for an untimed pin, so the
            # location is taken from the end of the line.
            if len(words) < 6:
                fail(f"{prefix}.sinks line {number} is not a sink: {line.strip()}")
            if words[1] != "register":
                continue
            try:
                registers.append((float(words[-2]), float(words[-1])))
            except ValueError:
                fail(f"{prefix}.sinks line {number} has a bad location: {line.strip()}")
    if not cells:
        fail(f"no tree cells in {prefix}.cells")
    if not registers:
        fail(f"no registers in {prefix}.sinks")
    return cells, registers


def level_colour(level):
    return LEVEL_COLOURS[min(level, len(LEVEL_COLOURS)) - 1]


def marker(kind, x, y, size, colour):
    shape = (f"rectangle {x - size:.1f},{y - size:.1f} {x + size:.1f},{y + size:.1f}" if kind == "gate"
             else f"circle {x:.1f},{y:.1f} {x + size:.1f},{y:.1f}")
    return [f"fill {colour}", "stroke #000000", "stroke-width 0.6", shape]


def text(x, y, words, size=12):
    quoted = words.replace("\\", "\\\\").replace("'", "\\'")
    return ["stroke none", "fill #000000", f"font-size {size}", f"text {x:.1f},{y:.1f} '{quoted}'"]


def draw(layout, sizes, cells, registers, title):
    x0, y0, x1, y1 = layout["die"]
    scale = (WIDTH - 2 * MARGIN) / (x1 - x0)
    die_height = (y1 - y0) * scale
    top = TITLE_HEIGHT

    def to_pixel(x, y):
        return MARGIN + (x - x0) * scale, top + (y1 - y) * scale

    deepest = max(cell["level"] for cell in cells.values())
    legend_top = top + die_height + 12
    height = int(legend_top + 2 * LEGEND_ROW + 10)
    ports = sorted({cell["driver"] for cell in cells.values() if cell["driver"] not in cells})

    drawing = [
        f"viewbox 0 0 {WIDTH} {height}",
        "font DejaVu-Sans",
        "stroke none",
        "fill #ffffff",
        f"rectangle 0,0 {WIDTH},{height}",
    ]

    # title
    buffers = sum(1 for cell in cells.values() if cell["kind"] == "buffer")
    gates = len(cells) - buffers
    drawing += text(MARGIN, 24, f"{title}: core_clk tree, {buffers} buffers, {gates} clock gates, "
                    f"{deepest} levels, {len(registers)} registers", 16)

    # die and macros
    left, upper = to_pixel(x0, y1)
    drawing += ["fill none", "stroke #000000", "stroke-width 1.5",
                f"rectangle {left:.1f},{upper:.1f} {left + (x1 - x0) * scale:.1f},{upper + die_height:.1f}"]
    drawing += ["fill #eeeeee", "stroke #555555", "stroke-width 1.2"]
    for name, master, x, y, orient in layout["macros"]:
        width, height_um = sizes[master]
        if orient.lstrip("F") in ("E", "W"):
            width, height_um = height_um, width
        left, upper = to_pixel(x, y + height_um)
        drawing.append(f"rectangle {left:.1f},{upper:.1f} {left + width * scale:.1f},{upper + height_um * scale:.1f}")

    # registers
    drawing += ["stroke none", "fill #a8a8a8"]
    for x, y in registers:
        px, py = to_pixel(x, y)
        drawing.append(f"circle {px:.1f},{py:.1f} {px + 0.9:.1f},{py:.1f}")

    # wires to drivers
    drawing += ["fill none", "stroke-width 0.7"]
    for name, cell in sorted(cells.items(), key=lambda item: -item[1]["level"]):
        driver = cells.get(cell["driver"])
        start = to_pixel(driver["x"], driver["y"]) if driver else to_pixel(*layout["pins"][cell["driver"]])
        end = to_pixel(cell["x"], cell["y"])
        drawing += [f"stroke {level_colour(cell['level'])}",
                    f"line {start[0]:.1f},{start[1]:.1f} {end[0]:.1f},{end[1]:.1f}"]

    # tree cells, leaves first so that the upper levels stay on top
    for name, cell in sorted(cells.items(), key=lambda item: -item[1]["level"]):
        px, py = to_pixel(cell["x"], cell["y"])
        drawing += marker(cell["kind"], px, py, max(2.5, 6.0 - 0.3 * cell["level"]), level_colour(cell["level"]))

    # clock ports
    drawing += ["stroke none", "fill #000000"]
    for port in ports:
        px, py = to_pixel(*layout["pins"][port])
        drawing.append(f"polygon {px:.1f},{py - 9:.1f} {px - 6:.1f},{py:.1f} {px + 6:.1f},{py:.1f}")

    # legend of levels
    x = MARGIN
    y = legend_top + 8
    drawing += text(x, y + 4, "level below the clock pin")
    x += 170
    for level in range(1, min(deepest, len(LEVEL_COLOURS)) + 1):
        label = str(level)
        if level == len(LEVEL_COLOURS) and deepest > level:
            label = f"{level} to {deepest}"
        drawing += marker("buffer", x, y, 5.0, level_colour(level))
        drawing += text(x + 9, y + 4, label)
        x += 38 if len(label) < 3 else 70

    # legend of shapes
    y += LEGEND_ROW
    x = MARGIN
    drawing += marker("buffer", x + 5, y, 4.0, "#ffffff") + text(x + 14, y + 4, "clock buffer")
    drawing += marker("gate", x + 125, y, 4.0, "#ffffff") + text(x + 134, y + 4, "clock gate")
    drawing += ["stroke none", "fill #a8a8a8", f"circle {x + 235:.1f},{y:.1f} {x + 236.5:.1f},{y:.1f}"]
    drawing += text(x + 244, y + 4, "register")
    drawing += ["fill #eeeeee", "stroke #555555", "stroke-width 1.2",
                f"rectangle {x + 325:.1f},{y - 5:.1f} {x + 339:.1f},{y + 5:.1f}"] + text(x + 344, y + 4, "macro")
    drawing += ["stroke none", "fill #000000",
                f"polygon {x + 425:.1f},{y - 6:.1f} {x + 420:.1f},{y + 3:.1f} {x + 430:.1f},{y + 3:.1f}"]
    drawing += text(x + 438, y + 4, "clock port")
    drawing += ["fill none", f"stroke {LEVEL_COLOURS[1]}", "stroke-width 0.7",
                f"line {x + 525:.1f},{y:.1f} {x + 545:.1f},{y:.1f}"] + text(x + 552, y + 4, "wire to the driving cell")

    return "\n".join(drawing) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    # read the tree listing
    cells, registers = read_tree(args.tree)
    print(f"picture_clock: {len(cells)} tree cells and {len(registers)} registers from {args.tree}")
    for name, cell in cells.items():
        if cell["driver"] not in cells and cell["level"] != 1:
            fail(f"{name} at level {cell['level']} has driver {cell['driver']}, which is not in the tree")

    # read the die, macros and ports
    print(f"picture_clock: reading {args.def_file}")
    layout = read_def(args.def_file)
    x0, y0, x1, y1 = layout["die"]
    print(f"picture_clock: die {x1 - x0:.1f} x {y1 - y0:.1f} um, {len(layout['macros'])} macros "
          f"from {args.def_file}")
    missing = [name for name in cells if name not in layout["components"]]
    if missing:
        fail(f"{len(missing)} tree cells are not in the DEF (first {missing[0]}), so the listing is of another layout")
    ports = {cell["driver"] for cell in cells.values() if cell["driver"] not in cells}
    for port in ports:
        if port not in layout["pins"]:
            fail(f"clock port {port} is not placed in the DEF")
    outside = [name for name, cell in cells.items() if not (x0 <= cell["x"] <= x1 and y0 <= cell["y"] <= y1)]
    if outside:
        fail(f"{len(outside)} tree cells lie outside the die (first {outside[0]})")

    # read the macro sizes
    sizes = read_macro_sizes(args.lef)
    for name, master, x, y, orient in layout["macros"]:
        if master not in sizes:
            fail(f"no SIZE for macro {master} in the LEF files")

    # The drawing is written in ImageMagick's own vector format, because its
    # SVG reader drops every stroke (outlines and wires come out missing or black).
    drawing = draw(layout, sizes, cells, registers, args.title)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with tempfile.TemporaryDirectory() as work:
        drawing_path = os.path.join(work, "clock.mvg")
        with open(drawing_path, "w") as drawing_file:
            drawing_file.write(drawing)
        print(f"picture_clock: converting to {args.output}")
        result = subprocess.run(["magick", f"mvg:{drawing_path}", "-colors", "64", f"PNG8:{args.output}"])
        if result.returncode != 0:
            fail(f"magick failed on {drawing_path}")
    print(f"picture_clock: wrote {args.output} ({os.path.getsize(args.output)} bytes)")


if __name__ == "__main__":
    main()
