#!/usr/bin/env python3
# Global route congestion picture

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]

# Demand over capacity bins, the last one for edges past capacity
BIN_EDGES = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0]
BIN_COLOURS = [
    "#f4f4f4", "#dbe9f6", "#b3d3e8", "#7fb8d8", "#74c476", "#c7e04b",
    "#fee23e", "#fdae38", "#f4702c", "#d7261e", "#7a0177",
]
EMPTY_COLOUR = "#ffffff"
KEEPOUT_COLOUR = "#c8c8c8"

# Fill from which a GCell counts as hot
HOT = 0.8

# Side of the square over which the tightest area is found, in GCells
TIGHT_CELLS = 4

WIDTH = 960
MARGIN = 20
TITLE_HEIGHT = 40
LEGEND_ROW = 22


def fail(message):
    sys.exit(f"picture_congestion: {message}")


def read_routes(path):
    if not os.path.isfile(path):
        fail(f"no route listing {path}")
    layout = {"layers": {}, "tracks": {}, "macros": [], "guides": {name: [] for name in LAYERS}}
    blocking = {name: [] for name in LAYERS}
    keepout = set()
    with open(path) as route_file:
        for number, line in enumerate(route_file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "units":
                    layout["units"] = float(words[1])
                elif kind == "die":
                    layout["die"] = [int(word) for word in words[1:5]]
                elif kind in ("gcell_x", "gcell_y"):
                    layout[kind] = numpy.array([int(word) for word in words[1:]], dtype=numpy.int64)
                elif kind == "layer":
                    layout["layers"][words[1]] = {
                        "horizontal": words[2] == "HORIZONTAL",
                        "width": int(words[3]),
                        "spacing": int(words[4]),
                        "adjustment": float(words[5]),
                    }
                elif kind == "tracks":
                    origin, count, step = (int(word) for word in words[2:5])
                    layout["tracks"].setdefault(words[1], []).append(origin + step * numpy.arange(count))
                elif kind == "macro":
                    layout["macros"].append((words[1], *(int(word) for word in words[2:6])))
                elif kind in ("obstruction", "blockage", "supply"):
                    blocking[words[1]].append([int(word) for word in words[2:6]])
                    if kind == "blockage":
                        keepout.add(tuple(int(word) for word in words[2:6]))
                elif kind == "guide":
                    layout["guides"][words[1]].append([int(word) for word in words[2:6]])
                else:
                    fail(f"{path} line {number} has an unknown record {kind}")
            except (ValueError, IndexError, KeyError):
                fail(f"{path} line {number} is not a valid record: {line.strip()}")

    for key in ("units", "die", "gcell_x", "gcell_y"):
        if key not in layout:
            fail(f"no {key} in {path}")
    for name in LAYERS:
        if name not in layout["layers"] or name not in layout["tracks"]:
            fail(f"no layer or tracks for {name} in {path}")
        if not layout["guides"][name]:
            fail(f"no route guides on {name} in {path}")
    layout["blocking"] = {name: numpy.array(boxes, dtype=numpy.int64).reshape(-1, 4) for name, boxes in blocking.items()}
    layout["guides"] = {name: numpy.array(boxes, dtype=numpy.int64) for name, boxes in layout["guides"].items()}
    layout["tracks"] = {name: numpy.sort(numpy.concatenate(lines)) for name, lines in layout["tracks"].items()}
    layout["keepout"] = sorted(keepout)
    return layout


def cell_bounds(lines, high):
    return lines, numpy.append(lines[1:], high)


def layer_capacity(layout, name):
    """Capacity of every GCell edge of one layer, as [x, y] arrays."""
    layer = layout["layers"][name]
    x0, y0, x1, y1 = layout["die"]
    horizontal = layer["horizontal"]

    # Work along the preferred direction, so that "along" is x for a
    # horizontal layer, and swap the axes back at the end.
    if horizontal:
        along_low, along_high = cell_bounds(layout["gcell_x"], x1)
        across_lines, across_top = layout["gcell_y"], y1
        boxes = layout["blocking"][name]
    else:
        along_low, along_high = cell_bounds(layout["gcell_y"], y1)
        across_lines, across_top = layout["gcell_x"], x1
        boxes = layout["blocking"][name][:, [1, 0, 3, 2]]
    tracks = layout["tracks"][name]
    tracks = tracks[(tracks >= across_lines[0]) & (tracks < across_top)]
    lengths = (along_high - along_low).astype(float)

    # A track is blocked where a shape comes closer than the spacing to a
    # wire of minimum width on it.
    reach = layer["spacing"] + layer["width"] // 2
    blocked = numpy.zeros((len(tracks), len(along_low)))
    for low, cross_low, high, cross_high in boxes:
        first_track = numpy.searchsorted(tracks, cross_low - reach, side="right")
        last_track = numpy.searchsorted(tracks, cross_high + reach, side="left")
        if first_track >= last_track:
            continue
        first_cell = max(numpy.searchsorted(along_low, low, side="right") - 1, 0)
        last_cell = numpy.searchsorted(along_low, high, side="left")
        overlap = (numpy.minimum(along_high[first_cell:last_cell], high)
                   - numpy.maximum(along_low[first_cell:last_cell], low)).clip(min=0)
        blocked[first_track:last_track, first_cell:last_cell] += overlap
    free = 1.0 - numpy.minimum(blocked / lengths, 1.0)

    # An edge joins two GCells, and a track carries a wire across it only as
    # far as it is free in both.
    edge_free = numpy.minimum(free[:, :-1], free[:, 1:])
    rows = numpy.searchsorted(across_lines, tracks, side="right") - 1
    capacity = numpy.zeros((len(across_lines), len(along_low) - 1))
    numpy.add.at(capacity, rows, edge_free)
    original = numpy.floor(capacity + 1e-6)
    derated = numpy.floor(original * (1.0 - layer["adjustment"]) + 1e-6)
    if horizontal:
        return original.T, derated.T
    return original, derated


def layer_demand(layout, name):
    """Global route tracks over every GCell edge of one layer, as [x, y] arrays."""
    grid_x, grid_y = layout["gcell_x"], layout["gcell_y"]
    guides = layout["guides"][name]
    first_x = numpy.searchsorted(grid_x, guides[:, 0], side="right") - 1
    last_x = numpy.searchsorted(grid_x, guides[:, 2] - 1, side="right") - 1
    first_y = numpy.searchsorted(grid_y, guides[:, 1], side="right") - 1
    last_y = numpy.searchsorted(grid_y, guides[:, 3] - 1, side="right") - 1

    # Each guide crosses the edges between its GCells in the preferred
    # direction, once for each row or column that it covers.
    horizontal = layout["layers"][name]["horizontal"]
    count = numpy.zeros((len(grid_x) + 1, len(grid_y) + 1))
    if horizontal:
        numpy.add.at(count, (first_x, first_y), 1)
        numpy.add.at(count, (last_x, first_y), -1)
        numpy.add.at(count, (first_x, last_y + 1), -1)
        numpy.add.at(count, (last_x, last_y + 1), 1)
    else:
        numpy.add.at(count, (first_x, first_y), 1)
        numpy.add.at(count, (first_x, last_y), -1)
        numpy.add.at(count, (last_x + 1, first_y), -1)
        numpy.add.at(count, (last_x + 1, last_y), 1)
    demand = count.cumsum(axis=0).cumsum(axis=1)[:len(grid_x), :len(grid_y)]
    if horizontal:
        return demand[:-1, :]
    return demand[:, :-1]


def read_router_log(path):
    tables = {"resources": {}, "final": {}}
    if not os.path.isfile(path):
        fail(f"no router log {path}")
    table = None
    with open(path) as log_file:
        for line in log_file:
            if "GRT-0053" in line:
                table = "resources"
            elif "GRT-0096" in line:
                table = "final"
            elif table:
                words = line.split()
                if words and words[0] in LAYERS + ["Total"]:
                    if table == "resources":
                        tables[table][words[0]] = (int(words[2]), int(words[3]))
                    else:
                        tables[table][words[0]] = (int(words[1]), int(words[2]), int(words[-1]))
                    if words[0] == "met4" and table == "resources" or words[0] == "Total":
                        table = None
    for table in ("resources", "final"):
        if not all(name in tables[table] for name in LAYERS):
            fail(f"no routing resource and final congestion tables in {path}")
    return tables


def read_report(path, layout):
    if not os.path.isfile(path):
        fail(f"no congestion report {path}")
    cells = []
    scale = layout["units"]
    with open(path) as report_file:
        for line in report_file:
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if found:
                x0, y0, x1, y1 = (float(value) * scale for value in found.groups())
                cells.append((int(numpy.searchsorted(layout["gcell_x"], (x0 + x1) / 2, side="right") - 1),
                              int(numpy.searchsorted(layout["gcell_y"], (y0 + y1) / 2, side="right") - 1)))
    return cells


def text(x, y, words, size=12):
    quoted = words.replace("\\", "\\\\").replace("'", "\\'")
    return ["stroke none", "fill #000000", f"font-size {size}", f"text {x:.1f},{y:.1f} '{quoted}'"]


def draw(layout, ratio, overflow_cells, title):
    x0, y0, x1, y1 = layout["die"]
    units = layout["units"]
    scale = (WIDTH - 2 * MARGIN) / (x1 - x0)
    die_height = (y1 - y0) * scale
    top = TITLE_HEIGHT

    def to_pixel(x, y):
        return MARGIN + (x - x0) * scale, top + (y1 - y) * scale

    legend_top = top + die_height + 14
    height = int(legend_top + 2 * LEGEND_ROW + 10)
    drawing = [
        f"viewbox 0 0 {WIDTH} {height}",
        "font DejaVu-Sans",
        "stroke none",
        f"fill {EMPTY_COLOUR}",
        f"rectangle 0,0 {WIDTH},{height}",
    ]
    drawing += text(MARGIN, 16, title[0], 15)
    drawing += text(MARGIN, 33, title[1], 12)

    # draw the GCells, joining runs of one colour along each row
    x_low, x_high = cell_bounds(layout["gcell_x"], x1)
    y_low, y_high = cell_bounds(layout["gcell_y"], y1)
    bins = numpy.digitize(numpy.nan_to_num(ratio, nan=-1.0), BIN_EDGES)
    bins[numpy.isnan(ratio)] = -1
    drawing.append("stroke none")
    for row in range(bins.shape[1]):
        column = 0
        while column < bins.shape[0]:
            start = column
            while column < bins.shape[0] and bins[column, row] == bins[start, row]:
                column += 1
            if bins[start, row] < 0:
                continue
            left, upper = to_pixel(x_low[start], y_high[row])
            right, lower = to_pixel(x_high[column - 1], y_low[row])
            drawing += [f"fill {BIN_COLOURS[bins[start, row]]}",
                        f"rectangle {left:.2f},{upper:.2f} {right:.2f},{lower:.2f}"]

    # draw the keep-out and macros
    for box in layout["keepout"]:
        left, upper = to_pixel(box[0], box[3])
        right, lower = to_pixel(box[2], box[1])
        drawing += [f"fill {KEEPOUT_COLOUR}", "stroke #555555", "stroke-width 1.2",
                    f"rectangle {left:.1f},{upper:.1f} {right:.1f},{lower:.1f}"]
    drawing += ["fill none", "stroke #303030", "stroke-width 1.4"]
    for name, mx0, my0, mx1, my1 in layout["macros"]:
        left, upper = to_pixel(mx0, my1)
        right, lower = to_pixel(mx1, my0)
        drawing.append(f"rectangle {left:.1f},{upper:.1f} {right:.1f},{lower:.1f}")

    # draw the die
    left, upper = to_pixel(x0, y1)
    drawing += ["fill none", "stroke #000000", "stroke-width 1.5",
                f"rectangle {left:.1f},{upper:.1f} {left + (x1 - x0) * scale:.1f},{upper + die_height:.1f}"]

    # ring the router's overflowing GCells, large enough to be seen at this scale
    drawing += ["fill none", "stroke #000000", "stroke-width 1.3"]
    for column, row in overflow_cells:
        px, py = to_pixel((x_low[column] + x_high[column]) / 2, (y_low[row] + y_high[row]) / 2)
        drawing.append(f"circle {px:.1f},{py:.1f} {px + 5:.1f},{py:.1f}")

    # legend of the colour scale
    x = MARGIN
    y = legend_top + 6
    drawing += text(x, y + 4, "global-route demand over capacity, met1 to met4, worse direction, per GCell "
                    f"({(x_high[0] - x_low[0]) / units:.1f} um)")
    x = WIDTH - MARGIN - 310
    drawing += ["fill none", "stroke #303030", "stroke-width 1.4", f"rectangle {x:.1f},{y - 6:.1f} {x + 14:.1f},{y + 6:.1f}"]
    drawing += text(x + 18, y + 4, "macro", 11)
    x += 70
    drawing += [f"fill {KEEPOUT_COLOUR}", "stroke #555555", "stroke-width 1.2",
                f"rectangle {x:.1f},{y - 6:.1f} {x + 14:.1f},{y + 6:.1f}"]
    drawing += text(x + 18, y + 4, "keep-out", 11)
    x += 85
    drawing += ["fill none", "stroke #000000", "stroke-width 1.5",
                f"rectangle {x:.1f},{y - 6:.1f} {x + 14:.1f},{y + 6:.1f}"]
    drawing += text(x + 18, y + 4, "die", 11)
    y += LEGEND_ROW
    x = MARGIN
    labels = ["< 10%"] + [f"{int(edge * 100)}%" for edge in BIN_EDGES[:-1]] + ["> 100%"]
    for index, label in enumerate(labels):
        drawing += [f"fill {BIN_COLOURS[index]}", "stroke #808080", "stroke-width 0.6",
                    f"rectangle {x:.1f},{y - 6:.1f} {x + 14:.1f},{y + 6:.1f}"]
        drawing += text(x + 18, y + 4, label, 11)
        x += 58 if len(label) < 5 else 68
    drawing += ["fill none", "stroke #000000", "stroke-width 1.3", f"circle {x + 5:.1f},{y:.1f} {x + 10:.1f},{y:.1f}"]
    drawing += text(x + 15, y + 4, "overflow in the router's report", 11)
    return "\n".join(drawing) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    # read the routes and the router's own figures
    print(f"picture_congestion: reading {args.routes}")
    layout = read_routes(args.routes)
    x0, y0, x1, y1 = layout["die"]
    units = layout["units"]
    shape = (len(layout["gcell_x"]), len(layout["gcell_y"]))
    print(f"picture_congestion: die {(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um, "
          f"{shape[0]} x {shape[1]} GCells, {len(layout['macros'])} macros")
    router = read_router_log(args.log)
    reported = read_report(args.report, layout)

    # compute capacity and demand of every layer
    usage = {True: 0, False: 0}
    capacity = {True: 0, False: 0}
    total_overflow = 0
    print("picture_congestion: layer  original (router)  derated (router)  demand (router)  overflow (router)")
    for name in LAYERS:
        horizontal = layout["layers"][name]["horizontal"]
        original, derated = layer_capacity(layout, name)
        demand = layer_demand(layout, name)
        excess = int((demand - derated).clip(min=0).sum())
        total_overflow += excess
        router_original, router_derated = router["resources"][name]
        _, router_demand, router_overflow = router["final"][name]
        print(f"picture_congestion: {name}  {int(original.sum()):8d} ({router_original:8d})  "
              f"{int(derated.sum()):8d} ({router_derated:8d})  {int(demand.sum()):8d} ({router_demand:8d})  "
              f"{excess:5d} ({router_overflow:5d})")
        for mine, theirs, what in ((derated.sum(), router_derated, "capacity"), (demand.sum(), router_demand, "demand")):
            if abs(mine - theirs) > 0.1 * theirs:
                fail(f"{what} on {name} is {int(mine)} tracks against the router's {theirs}, so the model is wrong")
        usage[horizontal] = usage[horizontal] + demand
        capacity[horizontal] = capacity[horizontal] + derated

    # Give each GCell the edge on its east or north side, as the router's
    # report does, and the last column or row the edge before it.
    usage[True] = numpy.concatenate([usage[True], usage[True][-1:, :]], axis=0)
    capacity[True] = numpy.concatenate([capacity[True], capacity[True][-1:, :]], axis=0)
    usage[False] = numpy.concatenate([usage[False], usage[False][:, -1:]], axis=1)
    capacity[False] = numpy.concatenate([capacity[False], capacity[False][:, -1:]], axis=1)

    def fill_ratio(used, available):
        with numpy.errstate(divide="ignore", invalid="ignore"):
            return numpy.where(available > 0, used / available, numpy.where(used > 0, numpy.inf, numpy.nan))

    # take the worse of the two directions
    ratio = numpy.fmax(fill_ratio(usage[True], capacity[True]), fill_ratio(usage[False], capacity[False]))
    router_overflow = router["final"]["Total"][2]
    print(f"picture_congestion: model {total_overflow} tracks over capacity, router {router_overflow} tracks "
          f"on {len(reported)} GCell edges")

    # Report the router's overflowing GCells that the model shows cool. The
    # model leaves out some of the router's own blockages near macros, so they
    # are listed and not taken as an error, and every one is ringed anyway.
    cold = [cell for cell in reported if not ratio[cell] >= HOT]
    print(f"picture_congestion: {len(reported) - len(cold)} of the router's {len(reported)} overflowing GCells "
          f"are at {HOT * 100:.0f}% or more in the model")
    for column, row in cold:
        print(f"picture_congestion: warning, router overflow at ({layout['gcell_x'][column] / units:.1f}, "
              f"{layout['gcell_y'][row] / units:.1f}) um is {ratio[column, row] * 100:.0f}% in the model")

    # find the tightest square of GCells
    def window(cells):
        sums = numpy.pad(cells, ((1, 0), (1, 0))).cumsum(0).cumsum(1)
        size = TIGHT_CELLS
        return sums[size:, size:] - sums[:-size, size:] - sums[size:, :-size] + sums[:-size, :-size]

    window_ratio = numpy.nan_to_num(numpy.fmax(fill_ratio(window(usage[True]), window(capacity[True])),
                                               fill_ratio(window(usage[False]), window(capacity[False]))),
                                    nan=0.0, posinf=0.0)
    column, row = numpy.unravel_index(numpy.argmax(window_ratio), window_ratio.shape)
    tight_x0 = layout["gcell_x"][column] / units
    tight_y0 = layout["gcell_y"][row] / units
    tight_size = TIGHT_CELLS * (layout["gcell_x"][1] - layout["gcell_x"][0]) / units
    tight = (f"tightest {tight_size:.1f} um square at ({tight_x0:.1f}, {tight_y0:.1f}) um, "
             f"{window_ratio[column, row] * 100:.0f}% of capacity")
    print(f"picture_congestion: {tight}")

    # The drawing is written in ImageMagick's own vector format, because its
    # SVG reader drops every stroke.
    title = [f"{args.title}: global route congestion",
             f"router overflow {router_overflow} tracks on {len(reported)} GCell edges, {tight}"]
    drawing = draw(layout, ratio, reported, title)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with tempfile.TemporaryDirectory() as work:
        drawing_path = os.path.join(work, "congestion.mvg")
        with open(drawing_path, "w") as drawing_file:
            drawing_file.write(drawing)
        print(f"picture_congestion: converting to {args.output}")
        result = subprocess.run(["magick", f"mvg:{drawing_path}", "-colors", "64", f"PNG8:{args.output}"])
        if result.returncode != 0:
            fail(f"magick failed on {drawing_path}")
    print(f"picture_congestion: wrote {args.output} ({os.path.getsize(args.output)} bytes)")


if __name__ == "__main__":
    main()
