#!/usr/bin/env python3
"""Table of the worst setup paths with their clock paths"""

import argparse
import re
import sys

LINE = re.compile(r"^\s*(?:(?P<fanout>\d+)\s+[\d.]+\s+)?(?:[\d.]+\s+)?(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+[\^v]\s+"
                  r"(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)")


def paths_of(text, group):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = [block for block in blocks if f"Path Group: {group}\n" in block and "slack" in block]
    if not paths:
        sys.exit(f"worst_paths_table: no path of group {group}")
    return paths


CLOCK_PINS = ("CLK", "clk0", "clk1")


def clock_points(lines, register):
    """Cells of a clock path in order, as (instance, pin, arrival), up to the clock pin of the register.
    Rows of input pins, where the report has them, are left out, so that a clock gate's own clock pin
    does not end the path."""
    points = []
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        pin = match["pin"]
        instance, name = pin.rsplit("/", 1) if "/" in pin else (pin, "")
        if instance == register and name in CLOCK_PINS:
            points.append((instance, pin, float(match["time"])))
            return points
        if match["fanout"] is None and "(in)" not in line:
            continue
        points.append((instance, pin, float(match["time"])))
    return []


BUFFERS = re.compile(r"__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)\w*_\d+$")


def data_path(lines, register, port=None):
    """Cells, logic cells and wire delay of the data path, from the launch register's output to the endpoint.
    Rows of output pins carry their cell's delay, rows of input pins the wire's."""
    cells = logic = 0
    wire = 0.0
    started = False
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        pin = match["pin"]
        if not started:
            if port:
                started = pin == port and match["cell"] == "in"
            else:
                started = "/" in pin and pin.rsplit("/", 1)[0] == register and pin.rsplit("/", 1)[1] in CLOCK_PINS
            continue
        output = match["pin"].rsplit("/", 1)[1] in ("X", "Y", "Q", "Q_N", "SUM", "COUT", "GCLK") or \
            pin.rsplit("/", 1)[1].startswith("dout")
        if output:
            cells += 1
            if not BUFFERS.search(match["cell"]):
                logic += 1
        else:
            wire += float(match["delay"])
    if not started:
        sys.exit("worst_paths_table: a data path has no launch clock pin")
    return cells, logic, wire


def unit_of(name):
    """The block's unit that holds a register: the first instance of its name."""
    return name.split(".", 1)[0] if "." in name else "(top)"


def summary(block, period, late_derate, early_derate):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
    crpr = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", block, re.M)
    crpr = float(crpr.group(1)) if crpr else 0.0
    halves = re.split(r"^\s*[\d.]+\s+[\d.]+\s+clock \S+ \(rise edge\)\s*$", block, flags=re.M)
    if len(halves) != 3:
        sys.exit(f"worst_paths_table: path to {end} has no launch and capture clock")
    # An input's budget counts from a register's clock pin, its reference, which
    # stands last in the clock path ahead of the external delay.
    port = None
    launch_register = start
    if re.search(r"^Startpoint: \S+ \(input port", block, re.M):
        port = start
        ahead = halves[1].split("input external delay")[0]
        references = re.findall(r"[\^v] (\S+)/(?:CLK|clk0|clk1) \(", ahead)
        if not references:
            sys.exit(f"worst_paths_table: input path from {start} has no reference clock pin")
        launch_register = references[-1]
    cells, logic, wire = data_path(halves[1].splitlines(), launch_register, port)
    launch = clock_points(halves[1].splitlines(), launch_register)
    capture = clock_points(halves[2].splitlines(), end)
    if not launch or not capture:
        sys.exit(f"worst_paths_table: path to {end} has no expanded clock path")

    # last cell that both clock paths pass
    common = None
    for (launch_cell, _, launch_time), (capture_cell, _, capture_time) in zip(launch, capture):
        if launch_cell != capture_cell:
            break
        common = (launch_cell, launch_time, capture_time - period)
    if common is None:
        sys.exit(f"worst_paths_table: path to {end} shares no clock cell")

    launch_arrival = launch[-1][2]
    capture_arrival = capture[-1][2] - period
    launch_apart = launch_arrival - common[1]
    capture_apart = capture_arrival - common[2]
    derate = launch_apart * (1 - 1 / late_derate) + capture_apart * (1 / early_derate - 1)
    return {
        "start": start, "end": end, "slack": slack, "launch": launch_arrival, "capture": capture_arrival,
        "common": common[0], "common_arrival": common[1], "crpr": crpr, "derate": derate,
        "cells": cells, "logic": logic, "wire": wire, "unit": unit_of(end),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report_checks output with expanded clock paths")
    parser.add_argument("--group", default="core_clk")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--detail", action="store_true",
                        help="also the endpoint's unit, the data path's cells, logic cells and wire delay")
    arguments = parser.parse_args()

    with open(arguments.report) as stream:
        text = stream.read()
    rows = [summary(block, arguments.period, arguments.late_derate, arguments.early_derate)
            for block in paths_of(text, arguments.group)[:arguments.count]]
    if len(rows) < arguments.count:
        sys.exit(f"worst_paths_table: {len(rows)} paths of group {arguments.group}, {arguments.count} asked for")

    with open(arguments.output, "w") as stream:
        stream.write(f".. generated by scripts/worst_paths_table.py from {arguments.report}\n\n")
        stream.write(f".. list-table:: {arguments.title}\n   :header-rows: 1\n\n")
        stream.write("   * - Slack (ns)\n     - Startpoint\n     - Endpoint\n     - Launch / capture clock (ns)\n"
                     "     - Common point (arrival, ns)\n     - Derate on the clock apart (ns)\n")
        if arguments.detail:
            stream.write("     - Unit\n     - Cells / logic cells\n     - Wire (ns)\n")
        for row in rows:
            stream.write(f"   * - {row['slack']:+.3f}\n     - ``{row['start']}``\n     - ``{row['end']}``\n"
                         f"     - {row['launch']:.3f} / {row['capture']:.3f}\n"
                         f"     - ``{row['common']}`` ({row['common_arrival']:.3f})\n"
                         f"     - {row['derate']:.3f}\n")
            if arguments.detail:
                stream.write(f"     - ``{row['unit']}``\n     - {row['cells']} / {row['logic']}\n     - {row['wire']:.3f}\n")
    print(f"worst_paths_table: {len(rows)} paths, worst {rows[0]['slack']:+.3f} ns, wrote {arguments.output}")


if __name__ == "__main__":
    main()
