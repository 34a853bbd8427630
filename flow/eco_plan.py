#!/usr/bin/env python3
"""Rate-clipped ECO plan"""

import argparse
import json
import math
import pathlib
import re
import sys

import numpy as np

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
FLOP = re.compile(r"__(s?df|s?edf|dl|sdl)")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
VECTORS = 1 << 14
RATE_MAX = (1 << 23) - 1
RATE_MIN = -(1 << 23)


def log(message):
    print(f"ECO plan: {message}", flush=True)


def fail(message):
    print(f"ECO plan: FAIL {message}", flush=True)
    sys.exit(1)


def read_functions(liberty):
    """Output functions of every cell, from the Liberty file"""
    text = liberty.read_text()
    functions = {}
    cells = list(re.finditer(r'\n    cell \("(sky130_fd_sc_hd__\w+)"\)', text))
    for index, match in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r'\n        pin \("(\w+)"\) \{', body):
            chunk = body[pin.end():pin.end() + 3000]
            chunk = chunk[:chunk.find('\n        pin (')] if '\n        pin (' in chunk else chunk
            direction = re.search(r'direction : "(\w+)"', chunk)
            function = re.search(r'function : "([^"]+)"', chunk)
            if direction and direction.group(1) == "output" and function:
                pins[pin.group(1)] = function.group(1)
        functions[match.group(1)] = pins
    if not functions:
        fail(f"no cell functions in {liberty}")
    return functions


class Netlist:
    """Flat structural netlist with drivers, loads and cell locations"""

    def __init__(self, path):
        text = path.read_text()
        statement = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]+?)\s*\)")
        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for cell, name, body in statement.findall(text):
            name = name.strip().lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
            self.cell[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in SUPPLY_PINS:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cell:
            fail(f"no instances read from {path}")

    def find(self, pattern):
        found = [name for name in self.cell if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} instances match {pattern}")
        return found[0]

    def source(self, net):
        """Follow a net back through buffers to the net of its first other driver"""
        for _ in range(64):
            if net not in self.driver:
                return net
            name, _pin = self.driver[net]
            if not BUFFER.search(self.cell[name]):
                return net
            net = self.pins[name]["A"]
        return net


def read_locations(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    locations = {}
    pattern = re.compile(r"- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    for match in pattern.finditer(text, start, end):
        name = match.group(1).replace("\\", "")
        locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    if not locations:
        fail(f"no placed components in {path}")
    return locations


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Simulator:
    """Random values on register outputs, evaluated through the logic"""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.random = np.random.default_rng(seed)
        self.values = {"1'b0": np.zeros(VECTORS, bool), "1'b1": np.ones(VECTORS, bool)}
        self.logic_driver = {}
        for name, cell in netlist.cell.items():
            if FLOP.search(cell):
                continue
            for pin, function in functions.get(cell, {}).items():
                net = netlist.pins[name].get(pin)
                if net is not None:
                    self.logic_driver[net] = (name, pin, function)

    def set_bus(self, name, value, width):
        for bit in range(width):
            self.values[f"{name}[{bit}]"] = ((value >> bit) & 1).astype(bool)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.logic_driver:
            self.values[net] = self.random.integers(0, 2, VECTORS).astype(bool)
            return self.values[net]
        name, _pin, function = self.logic_driver[net]
        pins = self.netlist.pins[name]
        expression = re.sub(r"[A-Za-z_]\w*", lambda match: f'v("{match.group(0)}")', function)
        expression = expression.replace("!", "~").replace(" ", "")
        result = eval(expression, {"v": lambda pin: self.value(pins[pin])})
        self.values[net] = result
        return result

    def cone(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net not in self.logic_driver:
                continue
            seen.add(net)
            name, pin, _function = self.logic_driver[net]
            for other_pin, other in self.netlist.pins[name].items():
                if other_pin not in OUTPUT_PINS and other_pin not in SUPPLY_PINS:
                    stack.append(other)
        for net in seen:
            self.value(net)
        return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="routed netlist of the base layout")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="final DEF of the base layout")
    parser.add_argument("--synth", type=pathlib.Path, required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", type=pathlib.Path, required=True)
    parser.add_argument("--plan", type=pathlib.Path, required=True, help="layout commands to write")
    parser.add_argument("--summary", type=pathlib.Path, required=True, help="JSON record to write")
    args = parser.parse_args()

    for path in (args.netlist, args.def_file, args.synth, args.liberty):
        if not path.is_file():
            fail(f"missing {path}")

    log(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    locations = read_locations(args.def_file)
    functions = read_functions(args.liberty)
    log(f"{len(netlist.cell)} instances, {len(locations)} placed components")

    # name of the new register in the new RTL's netlist
    synth_text = args.synth.read_text()
    match = re.search(r"^\s*sky130_fd_sc_hd__\w+\s+\\(u_loop_filter\.rate_clipped\$\S+)\s", synth_text, re.M)
    if not match:
        fail(f"no register u_loop_filter.rate_clipped in {args.synth}")
    flag_name = match.group(1)
    flag_net = "u_loop_filter.rate_clipped"
    if flag_name in netlist.cell or flag_net in netlist.driver:
        fail(f"the base netlist already has {flag_name}")

    # registers of the rule
    rate_flops = [netlist.find(rf"u_loop_filter\.nco_rate\[{bit}\]\$\S+") for bit in range(24)]
    applied_flop = netlist.find(r"u_loop_filter\.applied\$\S+")
    data_flop = netlist.find(r"u_status_unit\.out_data\[8\]\$\S+")
    last_flop = netlist.find(r"u_status_unit\.out_last\$\S+")

    # stimulate the rate, delta, gain and control registers, with the rate
    # near its limits and small shifts half of the time
    log("simulating the loop filter and status unit cones")
    simulator = Simulator(netlist, functions, seed=7)
    random = np.random.default_rng(11)
    near = np.where(random.random(VECTORS) < 0.5, RATE_MAX - random.integers(0, 4, VECTORS),
                    RATE_MIN + random.integers(0, 4, VECTORS))
    rate = np.where(random.random(VECTORS) < 0.5, random.integers(RATE_MIN, RATE_MAX + 1, VECTORS), near)
    magnitude = random.integers(1, 33, VECTORS)
    delta = (random.integers(0, 1 << 31, VECTORS) >> (31 - np.minimum(magnitude, 31))).astype(np.int64)
    delta = np.where(random.random(VECTORS) < 0.5, delta, -delta - 1)
    shift = np.where(random.random(VECTORS) < 0.5, random.integers(0, 32, VECTORS), random.integers(0, 3, VECTORS))
    solve_valid = random.random(VECTORS) < 0.7
    enable = random.random(VECTORS) < 0.8
    weight_low = random.random(VECTORS) < 0.15
    denom_low = random.random(VECTORS) < 0.15
    word = random.integers(0, 4, VECTORS)
    simulator.set_bus("u_loop_filter.nco_rate", rate & 0xFFFFFF, 24)
    simulator.set_bus("u_slope_estimator.solve_delta", delta & 0xFFFFFFFF, 32)
    simulator.set_bus("u_tone_pipeline.u_config.gain_ki", shift, 5)
    simulator.set_bus("u_status_unit.word", word, 2)
    simulator.values["u_slope_estimator.solve_valid"] = solve_valid
    simulator.values["u_tone_pipeline.u_config.loop_enable"] = enable
    simulator.values["u_slope_estimator.weight_low"] = weight_low
    simulator.values["u_slope_estimator.denom_low"] = denom_low

    total = rate + (delta >> shift)
    load = solve_valid & enable & ~weight_low & ~denom_low
    targets = {
        "load": load,
        "load_high": load & (total > RATE_MAX),
        "load_not_low": load & ~(total < RATE_MIN),
        "solve_valid": solve_valid,
        "word_3": word == 3,
    }
    for name, value in targets.items():
        if value.all() or not value.any():
            fail(f"the stimulus never changes {name}")

    starts = [netlist.pins[name]["D"] for name in rate_flops + [applied_flop, last_flop]]
    cone = simulator.cone(starts)
    log(f"{len(cone)} nets in the cones")

    # follow solve_valid through its buffers and inverters
    valid_pool = set()
    stack = ["u_slope_estimator.solve_valid"]
    while stack:
        net = stack.pop()
        if net in valid_pool:
            continue
        valid_pool.add(net)
        simulator.value(net)
        for load, _pin in netlist.loads.get(net, []):
            if re.search(r"__(buf|clkbuf|inv|clkinv)_\d+$", netlist.cell[load]):
                stack.append(netlist.pins[load]["Y" if "__inv" in netlist.cell[load] or "__clkinv" in netlist.cell[load] else "X"])

    # spare clusters and their cells
    clusters = {}
    for name, (x, y, master) in locations.items():
        match = re.fullmatch(r"spare_(c\d+)_(\w+)", name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = (name, x, y, master)
    if not clusters:
        fail("no spare cells in the base layout")

    # take the cluster nearest to the registers that the change touches
    anchors = [locations[name][:2] for name in (applied_flop, data_flop, last_flop, rate_flops[23])]
    def cluster_cost(cluster):
        cells = clusters[cluster]
        centre = (np.mean([cell[1] for cell in cells.values()]), np.mean([cell[2] for cell in cells.values()]))
        return sum(distance(centre, anchor) for anchor in anchors)
    cluster = min(sorted(clusters), key=cluster_cost)
    cells = clusters[cluster]
    needed = ["aoi21_0", "nand2_0", "nand2_1", "mux2_0", "inv_0", "flop_0"]
    for suffix in needed:
        if suffix not in cells:
            fail(f"cluster {cluster} has no {suffix}")
    centre = (np.mean([cells[s][1] for s in needed]), np.mean([cells[s][2] for s in needed]))
    log(f"cluster {cluster} at ({centre[0]:.1f}, {centre[1]:.1f}) um")

    # pick the nearest net of each function, or of its complement
    def nearest_net(target, inverted=False, pool=None):
        wanted = ~targets[target] if inverted else targets[target]
        candidates = []
        for net in (pool if pool is not None else cone):
            value = simulator.values.get(net)
            if value is not None and np.array_equal(value, wanted):
                driver = netlist.driver.get(net)
                where = locations[driver[0]][:2] if driver and driver[0] in locations else None
                if where is not None:
                    candidates.append((distance(where, centre), net))
        if not candidates:
            return None, 0
        candidates.sort()
        return candidates[0][1], len(candidates)

    nets = {}
    for role, target, inverted in (("load", "load", False), ("load_high", "load_high", False),
                                   ("load_low_or_idle", "load_not_low", True), ("word_3", "word_3", False)):
        nets[role], count = nearest_net(target, inverted)
        if nets[role] is None:
            fail(f"no net gives {role}")
        log(f"{role}: {nets[role]} ({count} nets with that function)")
    # The hold term takes solve_valid's complement, from an inverter of the
    # spare cluster where no net of the logic carries it.
    nets["solve_valid_n"], count = nearest_net("solve_valid", inverted=True, pool=valid_pool)
    valid_inverter = nets["solve_valid_n"] is None
    if valid_inverter:
        nets["solve_valid"], count = nearest_net("solve_valid", pool=valid_pool)
        if nets["solve_valid"] is None:
            fail("no net gives solve_valid or its complement")
        log(f"solve_valid: {nets['solve_valid']} ({count} nets), inverted in the cluster")
    else:
        log(f"solve_valid inverted: {nets['solve_valid_n']} ({count} nets)")
    nets["data_8"] = netlist.pins[data_flop]["D"]

    # clock, reset and scan enable from the core_clk flops nearest the spare flop
    flop_cell = cells["flop_0"]
    flop_place = flop_cell[1:3]
    reference_reset = netlist.source(netlist.pins[applied_flop]["RESET_B"])
    reference_scan = netlist.source(netlist.pins[applied_flop]["SCE"])
    core_flops = []
    for name, cell in netlist.cell.items():
        pins = netlist.pins[name]
        if name.startswith("spare_") or "SCD" not in pins or name not in locations:
            continue
        if not re.fullmatch(r"clknet_leaf_\d+_core_clk", pins.get("CLK", "")):
            continue
        core_flops.append((distance(locations[name][:2], flop_place), name))
    core_flops.sort()
    if not core_flops:
        fail("no core_clk flops on the clock tree's leaves")
    nets["clock"] = netlist.pins[core_flops[0][1]]["CLK"]
    for role, pin, source in (("reset", "RESET_B", reference_reset), ("scan_enable", "SCE", reference_scan)):
        for _distance, name in core_flops:
            net = netlist.pins[name].get(pin)
            if net and netlist.source(net) == source:
                nets[role] = net
                break
        else:
            fail(f"no core_clk flop near the spare flop has its {pin} on {source}")

    # insert the flop into the chain ahead of the nearest core_clk flop whose
    # scan input comes straight from another core_clk flop
    next_flop = None
    for _distance, name in core_flops:
        scan_net = netlist.pins[name]["SCD"]
        driver = netlist.driver.get(scan_net)
        if driver and driver[1] == "Q" and re.fullmatch(r"clknet_leaf_\d+_core_clk",
                                                         netlist.pins[driver[0]].get("CLK", "")):
            next_flop = name
            break
    if next_flop is None:
        fail("no chain link between core_clk flops near the spare flop")
    previous_flop = netlist.driver[netlist.pins[next_flop]["SCD"]][0]
    nets["scan_in"] = netlist.pins[next_flop]["SCD"]
    log(f"chain: {previous_flop} -> {flag_name} -> {next_flop}")

    # write the plan
    name = {suffix: cells[suffix][0] for suffix in needed}
    name["flop_0"] = flag_name
    new_nets = {
        "clip_n": "eco_rate_clipped_n",
        "hold_n": "eco_rate_clipped_hold_n",
        "flag_d": "eco_rate_clipped_d",
        "data": "eco_data_8",
        "flag": flag_net,
    }
    if valid_inverter:
        new_nets["valid_n"] = "eco_solve_valid_n"
        nets["solve_valid_n"] = new_nets["valid_n"]

    # The flag's next state is clip | (!solve_valid & flag), since clip holds
    # solve_valid in it, and the word-3 data bit is a select, since the old
    # data bit is 0 whenever the word is 3.
    connections = [
        ("aoi21_0", "A1", nets["load"]),
        ("aoi21_0", "A2", nets["load_low_or_idle"]),
        ("aoi21_0", "B1", nets["load_high"]),
        ("aoi21_0", "Y", new_nets["clip_n"]),
        ("nand2_0", "A", nets["solve_valid_n"]),
        ("nand2_0", "B", new_nets["flag"]),
        ("nand2_0", "Y", new_nets["hold_n"]),
        ("nand2_1", "A", new_nets["clip_n"]),
        ("nand2_1", "B", new_nets["hold_n"]),
        ("nand2_1", "Y", new_nets["flag_d"]),
        ("flop_0", "D", new_nets["flag_d"]),
        ("flop_0", "CLK", nets["clock"]),
        ("flop_0", "RESET_B", nets["reset"]),
        ("flop_0", "SCE", nets["scan_enable"]),
        ("flop_0", "SCD", nets["scan_in"]),
        ("flop_0", "Q", new_nets["flag"]),
        ("mux2_0", "A0", nets["data_8"]),
        ("mux2_0", "A1", new_nets["flag"]),
        ("mux2_0", "S", nets["word_3"]),
        ("mux2_0", "X", new_nets["data"]),
    ]
    if valid_inverter:
        connections += [("inv_0", "A", nets["solve_valid"]), ("inv_0", "Y", new_nets["valid_n"])]
    else:
        needed.remove("inv_0")
    moved = [(data_flop, "D", new_nets["data"]), (next_flop, "SCD", new_nets["flag"])]

    lines = [
        "# generated by flow/eco_plan.py from the base layout's netlist and DEF, do not edit",
        f"set eco_cluster {cluster}",
        f"set eco_new_nets {{{' '.join(sorted(set(new_nets.values())))}}}",
        f"set eco_renames {{{{{cells['flop_0'][0]}}} {{{flag_name}}}}}",
        "set eco_connections {",
    ]
    for suffix, pin, net in connections:
        lines.append(f"  {{{{{name[suffix]}}} {pin} {{{net}}}}}")
    for instance, pin, net in moved:
        lines.append(f"  {{{{{instance}}} {pin} {{{net}}}}}")
    lines.append("}")
    args.plan.parent.mkdir(parents=True, exist_ok=True)
    args.plan.write_text("\n".join(lines) + "\n")

    summary = {
        "cluster": cluster,
        "cells": {suffix: {"base": cells[suffix][0], "eco": name[suffix], "master": cells[suffix][3]}
                  for suffix in needed},
        "nets": nets,
        "solve_valid_inverted_in_cluster": bool(valid_inverter),
        "new_nets": new_nets,
        "chain": {"previous": previous_flop, "next": next_flop},
        "anchors_um": {"cluster_centre": [round(centre[0], 2), round(centre[1], 2)]},
        "moved_pins": [[instance, pin, net] for instance, pin, net in moved],
    }
    args.summary.write_text(json.dumps(summary, indent=2) + "\n")
    log(f"wrote {args.plan} with {len(connections) + len(moved)} connections")


if __name__ == "__main__":
    main()
