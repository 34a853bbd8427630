#!/usr/bin/env python3
# Cells and power by unit

import argparse
import bisect
import fnmatch
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ESTIMATOR = "u_slope_estimator"

# Parts of the slope estimator by register name below the estimator, first
# match first. Registers that match no rule are control. The early slot's
# valid and last bits are listed first so that early_* does not take them.
PART_TABLES = {
    "1.1": [
        ("control", ["early_final", "early_taken"]),
        ("products", ["product_rr", "product_ii", "product_ir", "product_ri", "product_tag", "product_valid"]),
        ("CORDIC", ["u_cordic.*"]),
        ("index sums", ["early_*", "sum_w", "sum_k", "sum_kk"]),
        ("phase sums", ["sum_p", "sum_kp"]),
        ("solve datapath", ["a_high", "a_low", "b_high", "b_mid", "b_low", "combined", "pass"]),
        ("D normalization and reciprocal", ["mantissa", "drift_shift", "denominator_ready", "weight_low", "denom_low", "u_reciprocal.*"]),
        ("delta shift and saturation", ["solve_delta", "solve_valid"]),
    ],
    "1.2": [
        ("control", ["early_final", "early_taken"]),
        ("products", ["product_rr", "product_ii", "product_ir", "product_ri", "product_tag", "product_valid"]),
        ("CORDIC", ["u_cordic.*"]),
        ("index sums", ["early_*", "sum_w", "sum_k", "sum_kk"]),
        ("phase sums", ["sum_p", "sum_kp"]),
        ("solve datapath", ["product", "total"]),
        ("solve sequence", ["solve_state", "step"]),
        ("D normalization and reciprocal", ["mantissa", "drift_shift", "denominator_ready", "weight_low", "denom_low", "u_reciprocal.*"]),
        ("delta shift and saturation", ["solve_delta", "solve_valid"]),
    ],
}
REST_PART = "control"

# Cells that the layout adds, by instance name or by master
LAYOUT_CATEGORIES = [
    ("tap cells", "master", r"__tapvpwrvgnd_"),
    ("fill cells", "master", r"__fill_"),
    ("decap cells", "master", r"__(lpflow_)?decap"),
    ("antenna diodes", "master", r"__diode_"),
    ("clock-tree buffers", "name", r"clkbuf_|clk\d+_buf_"),
    ("hold buffers", "name", r"hold\d+$"),
    ("port buffers", "name", r"(input|output)\d+$"),
    ("antenna buffers", "name", r"ant(buf|load)\d+$"),
    ("repair buffers", "name", r"(rebuffer|load_slew)\d+$"),
]

TOP_GROUP = "top level (output ports)"

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])"
    r"|(?P<other>.)",
    re.S,
)


def progress(message):
    print(f"unit_breakdown: {message}", flush=True)


def fail(message):
    sys.exit(f"unit_breakdown: error: {message}")


class NetlistError(Exception):
    pass


# Liberty: pin directions, sequential cells, area

def read_liberty(paths):
    cells = {}
    group = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    for path in paths:
        progress(f"reading {path}")
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        position = 0
        for terminator in re.finditer(r"[{};]", text):
            end = terminator.start()
            chunk = text[position:end + 1]
            position = end + 1
            symbol = terminator.group()
            if symbol == "{":
                match = group.search(chunk)
                if not match:
                    raise NetlistError(f"{path}: a group that can't be read near '{chunk.strip()[:60]}'")
                kind = match.group(1)
                name = match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "sequential": False, "gate": False, "macro": False, "area": 0.0}
                    cells[name] = cell
                elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell["sequential"] = True
                elif cell is not None and kind == "memory":
                    cell["macro"] = True
            elif symbol == "}":
                if not stack:
                    raise NetlistError(f"{path}: a closing brace without a group")
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
            else:
                match = attribute.search(chunk)
                if not match or cell is None:
                    continue
                key, value = match.group(1), match.group(2).strip()
                owner_kind, owner_name = stack[-1]
                if key == "direction" and owner_kind in ("pin", "bus", "bundle") and len(stack) in (3, 4):
                    pin_name = re.sub(r"\[.*$", "", owner_name)
                    if owner_kind == "pin" and len(stack) == 4 and stack[2][0] == "bus":
                        pin_name = re.sub(r"\[.*$", "", stack[2][1])
                    cell["pins"][pin_name] = value
                elif key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["sequential"] = True
                    cell["gate"] = True
                elif key == "area" and len(stack) == 2:
                    cell["area"] = float(value)
                elif key == "is_macro_cell" and value == "true":
                    cell["macro"] = True
    return cells


# Verilog netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = {}


def expand(netlist, name, selection=None):
    if selection is None:
        if name not in netlist.vectors:
            return [(name, None)]
        selection = netlist.vectors[name]
    msb, lsb = selection
    step = -1 if msb >= lsb else 1
    return [(name, bit) for bit in range(msb, lsb + step, step)]


def tokenize(text, path):
    tokens = []
    newlines = [index for index, char in enumerate(text) if char == "\n"]
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = bisect.bisect_left(newlines, match.start()) + 1
            raise NetlistError(f"{path}:{line}: can't read '{match.group()}'")
        value = match.group()
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        tokens.append((kind, value, match.start()))
    return tokens, newlines


class Parser:
    def __init__(self, tokens, newlines, path):
        self.tokens = tokens
        self.newlines = newlines
        self.path = path
        self.index = 0

    def where(self):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return f"{self.path}:{bisect.bisect_left(self.newlines, offset) + 1}"

    def error(self, message):
        raise NetlistError(f"{self.where()}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", 0)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.error(f"expected a {kind}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def number(self):
        return int(self.take(kind="number"))

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.number()
                inner = self.expression(netlist)
                self.take("}")
                return inner * count
            result = []
            while True:
                result += self.expression(netlist)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if kind == "number":
            literal = self.take()
            width = int(literal.split("'")[0]) if "'" in literal and literal.split("'")[0] else 32
            return [None] * width
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.number()
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.number()
                self.take("]")
                return expand(netlist, name, (msb, lsb))
            return expand(netlist, name)
        self.error(f"can't read the connection '{value}'")

    def declaration(self, netlist, keyword):
        selection = None
        if self.peek()[1] == "[":
            selection = self.range()
        while True:
            name = self.take(kind="name")
            if selection is not None:
                netlist.vectors[name] = selection
            if keyword in ("input", "output", "inout"):
                netlist.ports[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, netlist, master):
        if self.peek()[1] == "#":
            self.error("parameterized instances are not supported")
        name = self.take(kind="name")
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"instance {name}: connections by position are not supported")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take(")")
            pins.append((pin, nets))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances.append((name, master, pins, self.where()))

    def module(self, top):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            name = self.take(kind="name")
            netlist = Netlist()
            modules[name] = netlist
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    token = self.take()
                    if token in ("input", "output", "inout"):
                        self.error("port declarations in the module header are not supported")
                self.take(")")
            self.take(";")
            while True:
                kind, value, _ = self.peek()
                if value == "endmodule":
                    self.take()
                    break
                if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    self.take()
                    self.declaration(netlist, value)
                elif value == "assign":
                    self.take()
                    left = self.expression(netlist)
                    self.take("=")
                    right = self.expression(netlist)
                    self.take(";")
                    if len(left) != len(right):
                        self.error("an assign with sides of different widths")
                    for target, source in zip(left, right):
                        netlist.aliases.setdefault(target, []).append(source)
                elif kind == "name":
                    master = self.take()
                    self.instance(netlist, master)
                else:
                    self.error(f"can't read '{value}'")
        if top not in modules:
            raise NetlistError(f"{self.path}: no module {top}")
        netlist = modules[top]
        for name, master, _, where in netlist.instances:
            if master in modules:
                raise NetlistError(f"{where}: instance {name} of module {master}; the netlist must be flat")
        return netlist


def read_netlist(path, top):
    progress(f"reading {path}")
    text = Path(path).read_text(errors="replace")
    tokens, newlines = tokenize(text, path)
    progress(f"{len(tokens)} tokens on {len(newlines)} lines")
    return Parser(tokens, newlines, path).module(top)


# Groups

def part_of(rules, local_name):
    base = re.sub(r"\$.*$", "", local_name)
    base = re.sub(r"\[\d+\]$", "", base)
    for part, patterns in rules:
        for pattern in patterns:
            if fnmatch.fnmatchcase(base, pattern):
                return part
    return REST_PART


def group_of(name, rules):
    if "." not in name:
        raise NetlistError(f"register or macro {name} names no unit")
    unit, local_name = name.split(".", 1)
    if unit == ESTIMATOR:
        return (unit, part_of(rules, local_name))
    return (unit, None)


def layout_category(name, master):
    for category, field, pattern in LAYOUT_CATEGORIES:
        if field == "master" and re.search(pattern, master):
            return category
        if field == "name" and re.match(pattern, name):
            return category
    return None


class Design:
    def __init__(self, netlist, library, rules):
        self.cells = []
        missing = set()
        for name, master, pins, where in netlist.instances:
            category = layout_category(name, master)
            if master not in library:
                if category in ("tap cells", "fill cells", "decap cells"):
                    self.cells.append({"name": name, "master": master, "kind": "physical", "category": category,
                                       "inputs": [], "outputs": [], "area": 0.0, "gate": False})
                    continue
                missing.add(master)
                continue
            cell = library[master]
            inputs = []
            outputs = []
            for pin, nets in pins:
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise NetlistError(f"{where}: {master} has no pin {pin}")
                nets = [net for net in nets if net is not None]
                if direction == "output":
                    outputs += nets
                elif direction == "input":
                    inputs += nets
                else:
                    raise NetlistError(f"{where}: pin {pin} of {master} is {direction}")
            if cell["macro"]:
                kind = "macro"
            elif cell["sequential"]:
                kind = "sequential"
            else:
                kind = "combinational"
            self.cells.append({"name": name, "master": master, "kind": kind, "category": category,
                               "inputs": inputs, "outputs": outputs, "area": cell["area"], "gate": cell["gate"]})
        if missing:
            raise NetlistError(f"no Liberty cell for {', '.join(sorted(missing))}")
        self.rules = rules
        self.netlist = netlist
        self.resolve_aliases()

    def resolve_aliases(self):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for target, sources in self.netlist.aliases.items():
            for source in sources:
                if source is None:
                    continue
                root_target, root_source = find(target), find(source)
                if root_target != root_source:
                    parent[root_target] = root_source
        self.find = find

    def output_port_bits(self):
        bits = []
        for name, direction in self.netlist.ports.items():
            if direction == "output":
                bits += [self.find(bit) for bit in expand(self.netlist, name)]
        return bits

    def attribute(self):
        find = self.find
        loads = {}
        for index, cell in enumerate(self.cells):
            for net in cell["inputs"]:
                loads.setdefault(find(net), []).append(index)
        port_loads = set(self.output_port_bits())

        # group of every sink
        sink_group = {}
        for index, cell in enumerate(self.cells):
            if cell["kind"] in ("sequential", "macro"):
                sink_group[index] = group_of(cell["name"], self.rules)

        # sinks reached forward through combinational cells
        interned = {}

        def intern(groups):
            key = frozenset(groups)
            return interned.setdefault(key, key)

        top_set = intern([(TOP_GROUP, None)])
        reach = {}
        state = {}
        for start, cell in enumerate(self.cells):
            if cell["kind"] != "combinational" or start in reach:
                continue
            stack = [(start, False)]
            while stack:
                index, expanded = stack.pop()
                if index in reach:
                    continue
                fanout = []
                for net in self.cells[index]["outputs"]:
                    fanout += loads.get(find(net), [])
                if not expanded:
                    if state.get(index) == "open":
                        raise NetlistError(f"a combinational loop through {self.cells[index]['name']}")
                    state[index] = "open"
                    stack.append((index, True))
                    for load in fanout:
                        if self.cells[load]["kind"] == "combinational" and load not in reach:
                            if state.get(load) == "open":
                                raise NetlistError(f"a combinational loop through {self.cells[load]['name']}")
                            stack.append((load, False))
                    continue
                groups = set()
                for net in self.cells[index]["outputs"]:
                    if find(net) in port_loads:
                        groups |= top_set
                for load in fanout:
                    if load in sink_group:
                        groups.add(sink_group[load])
                    elif self.cells[load]["kind"] == "combinational":
                        groups |= reach[load]
                reach[index] = intern(groups)
                state[index] = "done"
        self.reach = reach
        self.sink_group = sink_group

        # attribution
        unattributed = []
        for index, cell in enumerate(self.cells):
            if index in sink_group:
                groups = {sink_group[index]}
            elif cell["kind"] == "combinational":
                groups = reach[index]
            else:
                groups = set()
            cell["groups"] = groups
            if not groups and cell["category"] is None:
                unattributed.append(cell["name"])
        if unattributed:
            shown = ", ".join(unattributed[:10])
            raise NetlistError(f"{len(unattributed)} cells reach no register, macro or output port: {shown}")

    def check_parts(self):
        seen = {group[1] for group in self.sink_group.values() if group[0] == ESTIMATOR}
        if not seen:
            return
        for part, _ in self.rules:
            if part not in seen:
                raise NetlistError(f"part '{part}' matches no register of {ESTIMATOR}; is --parts right for this netlist?")


def unit_label(groups):
    units = sorted({group[0] for group in groups})
    if len(units) == 1:
        return units[0]
    return "shared: " + " + ".join(units)


def part_label(groups):
    units = {group[0] for group in groups}
    if units != {ESTIMATOR}:
        return None
    parts = sorted({group[1] for group in groups})
    if len(parts) == 1:
        return parts[0]
    return "shared: " + " + ".join(parts)


# Tables

def format_table(headers, rows, numeric_from=1):
    texts = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[column])] + [len(row[column]) for row in texts]) for column in range(len(headers))]
    lines = []
    for row in [headers] + texts:
        cells = []
        for column, value in enumerate(row):
            cells.append(value.rjust(widths[column]) if column >= numeric_from else value.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if row is headers:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def empty_row():
    return {"cells": 0, "sequential": 0, "gates": 0, "macros": 0, "physical": 0, "area": 0.0,
            "internal": 0.0, "switching": 0.0, "leakage": 0.0, "registers_mw": 0.0}


def count_rows(cells, label_of, power=None, limit=None):
    rows = {}
    for cell in cells:
        label = label_of(cell)
        if label is None:
            continue
        row = rows.setdefault(label, empty_row())
        row["cells"] += 1
        row["area"] += cell["area"]
        if cell["gate"]:
            row["gates"] += 1
        elif cell["kind"] == "sequential":
            row["sequential"] += 1
        elif cell["kind"] == "macro":
            row["macros"] += 1
        elif cell["kind"] == "physical":
            row["physical"] += 1
        if power is not None:
            internal, switching, leakage = power.get(cell["name"], (0.0, 0.0, 0.0))
            row["internal"] += internal
            row["switching"] += switching
            row["leakage"] += leakage
            if cell["kind"] == "sequential":
                row["registers_mw"] += internal + switching + leakage
    own = sorted((label for label in rows if not label.startswith("shared")), key=lambda label: -rows[label]["cells"])
    shared = sorted((label for label in rows if label.startswith("shared")), key=lambda label: -rows[label]["cells"])
    if limit is not None and len(shared) > limit:
        rest = empty_row()
        for label in shared[limit:]:
            for key in rest:
                rest[key] += rows[label][key]
        extra = len(shared) - limit
        rows[f"shared: {extra} other sets"] = rest
        shared = shared[:limit] + [f"shared: {extra} other sets"]
    return [(label, rows[label]) for label in own + shared]


def render(title, rows, power):
    headers = ["group", "cells", "registers", "clock gates", "macros", "area um2"]
    if power:
        headers += ["internal mW", "switching mW", "leakage mW", "total mW", "of it registers mW"]
    body = []
    total = empty_row()
    for label, row in rows:
        area = "-" if row["physical"] == row["cells"] else f"{row['area']:.0f}"
        line = [label, row["cells"], row["sequential"], row["gates"], row["macros"], area]
        if power:
            line += [f"{row['internal']:.3f}", f"{row['switching']:.3f}", f"{row['leakage']:.4f}",
                     f"{row['internal'] + row['switching'] + row['leakage']:.3f}", f"{row['registers_mw']:.3f}"]
        body.append(line)
        for key in total:
            total[key] += row[key]
    line = ["total", total["cells"], total["sequential"], total["gates"], total["macros"], f"{total['area']:.0f}"]
    if power:
        line += [f"{total['internal']:.3f}", f"{total['switching']:.3f}", f"{total['leakage']:.4f}",
                 f"{total['internal'] + total['switching'] + total['leakage']:.3f}", f"{total['registers_mw']:.3f}"]
    body.append(line)
    return f"{title}\n\n{format_table(headers, body)}\n"


def render_buffers(cells, label_of, power):
    kinds = [category for category, _, _ in LAYOUT_CATEGORIES if category.endswith("buffers")]
    rows = {}
    for cell in cells:
        if cell["category"] not in kinds:
            continue
        label = label_of(cell) if cell["groups"] else "none (output unloaded)"
        row = rows.setdefault(label, {kind: [0, 0.0] for kind in kinds})
        row[cell["category"]][0] += 1
        if power is not None:
            row[cell["category"]][1] += sum(power.get(cell["name"], (0.0, 0.0, 0.0)))
    headers = ["unit fed"] + kinds
    if power is not None:
        headers += ["total mW"]
    order = sorted(rows, key=lambda label: (label.startswith(("shared", "none")), -sum(count for count, _ in rows[label].values())))
    body = []
    for label in order + ["total"]:
        if label == "total":
            row = {kind: [sum(rows[other][kind][0] for other in rows), sum(rows[other][kind][1] for other in rows)] for kind in kinds}
        else:
            row = rows[label]
        line = [label] + [row[kind][0] for kind in kinds]
        if power is not None:
            line += [f"{sum(value for _, value in row.values()):.3f}"]
        body.append(line)
    note = "Layout buffers (cells) by the unit whose inputs they reach"
    return f"{note}\n\n{format_table(headers, body)}\n"


# Physical cells of a DEF that the netlist leaves out

def read_def_components(path, listed):
    progress(f"reading components of {path}")
    cells = []
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = component.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in listed:
                continue
            category = layout_category(name, match.group(2))
            if category not in ("tap cells", "fill cells", "decap cells"):
                raise NetlistError(f"{path}: {name} ({match.group(2)}) is in the DEF but not in the netlist")
            cells.append({"name": name, "master": match.group(2), "kind": "physical", "category": category,
                          "inputs": [], "outputs": [], "area": 0.0, "gate": False, "groups": set()})
    if not inside:
        raise NetlistError(f"{path}: no COMPONENTS section")
    return cells


# Workload power

def power_inputs(build, top, corner):
    base = Path(build) / "signoff" / top
    inputs = {
        "macro libraries": sorted((base / "power").glob("macro*.lib")),
        "port loads": base / "power" / "ports.sdc",
        "activity": base / "activity" / "activity.tcl",
        "parasitics": base / "parasitics" / f"{corner}.spef",
        "sign-off instances": base / "power" / "instances.tsv",
    }
    for label, value in inputs.items():
        paths = value if isinstance(value, list) else [value]
        if not paths:
            raise NetlistError(f"no {label} in {base}")
        for path in paths:
            if not path.is_file():
                raise NetlistError(f"no {label}: {path} is missing")
    return inputs


def run_power(args, cell_library, inputs):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = work / "instances.rpt"
    summary = work / "summary.rpt"
    log = work / "power.log"
    script = work / "power.tcl"
    libraries = [cell_library] + [str(path) for path in inputs["macro libraries"]]
    with open(inputs["parasitics"]) as spef:
        divider = next((line.split()[1] for line in spef if line.startswith("*DIVIDER")), None)
    if divider != "/":
        raise NetlistError(f"{inputs['parasitics']}: the divider is {divider}, and only / is read")

    # The activity file fills an array in sign-off's own namespace, which
    # must exist before it is sourced.
    lines = [f"read_liberty {{{Path(library).resolve()}}}" for library in libraries]
    lines += [
        f"read_verilog {{{Path(args.netlist).resolve()}}}",
        f"link_design {args.top}",
        f"read_spef {{{inputs['parasitics'].resolve()}}}",
        f"source {{{inputs['port loads'].resolve()}}}",
        "namespace eval ::so {}",
        f"source {{{inputs['activity'].resolve()}}}",
        "set unannotated 0",
        "set annotated 0",
        "foreach pin [get_pins -hierarchical *] {",
        "    if {[get_property $pin direction] eq \"internal\" || [get_nets -quiet -of_objects $pin] eq \"\"} continue",
        "    if {[lindex [get_property $pin activity] 2] ne \"user\"} { incr unannotated } else { incr annotated }",
        "}",
        'puts "ANNOTATED PINS $annotated"',
        'puts "UNANNOTATED PINS $unannotated"',
        f"report_power -digits 6 > {{{summary.resolve()}}}",
        f"report_power -instances [get_cells *] -digits 9 > {{{report.resolve()}}}",
        'puts "POWER REPORTS WRITTEN"',
    ]
    script.write_text("\n".join(lines) + "\n")
    # run the timer
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
    progress(f"running {' '.join(command)} (log {log})")
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except FileNotFoundError:
            raise NetlistError(f"no timer named {args.sta}")
        except subprocess.TimeoutExpired:
            raise NetlistError(f"the timer ran past {args.timeout} s; see {log}")
    elapsed = time.time() - started
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "POWER REPORTS WRITTEN" not in text:
        raise NetlistError(f"the timer failed (exit {result.returncode}); see {log}")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise NetlistError(f"the timer reported {errors[0]}; see {log}")
    progress(f"timer finished in {elapsed:.0f} s")

    # check the activity and the totals
    match = re.search(r"^UNANNOTATED PINS (\d+)$", text, re.M)
    if not match:
        raise NetlistError(f"the timer gave no count of pins without activity; see {log}")
    if int(match.group(1)) > 0:
        raise NetlistError(f"{match.group(1)} pins have no activity from {inputs['activity']}; see {log}")
    instance_power = read_instance_power(report)
    totals = read_summary(summary)
    instance_sum = sum(sum(values) for values in instance_power.values())
    if abs(instance_sum - totals["Total"][3]) > 1e-3 * totals["Total"][3]:
        raise NetlistError(f"instances add up to {instance_sum:.3f} mW, the timer's total is {totals['Total'][3]:.3f} mW")
    return instance_power, totals, elapsed


def read_instance_power(path):
    power = {}
    number = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
    row = re.compile(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S+)\s*$")
    header_done = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("---"):
            header_done = True
            continue
        if not header_done or not line.strip():
            continue
        match = row.match(line)
        if not match:
            raise NetlistError(f"{path}: can't read the power line '{line.strip()}'")
        internal, switching, leakage, _ = (float(match.group(index)) * 1e3 for index in range(1, 5))
        power[match.group(5).replace("\\", "")] = (internal, switching, leakage)
    if not power:
        raise NetlistError(f"{path}: no instance power")
    return power


def read_summary(path):
    totals = {}
    number = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
    row = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{number}\s+{number}\s+{number}\s+{number}")
    for line in Path(path).read_text().splitlines():
        match = row.match(line)
        if match:
            totals[match.group(1)] = tuple(float(match.group(index)) * 1e3 for index in range(2, 6))
    if "Total" not in totals:
        raise NetlistError(f"{path}: no total power")
    return totals


def read_signoff_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = tuple(float(value) * 1e3 for value in fields[2:5])
    return power


# Report

def main():
    parser = argparse.ArgumentParser(description="Cells and workload power of each unit of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--parts", required=True, choices=sorted(PART_TABLES))
    parser.add_argument("--build", help="build folder holding signoff/TOP with the power run's activity, parasitics and loads")
    parser.add_argument("--def", dest="layout", help="routed DEF, for the tap, fill and decap cells")
    parser.add_argument("--liberty", action="append", help="Liberty files for pin directions (default: the typical cell library and the SRAM views)")
    parser.add_argument("--corner", default="tt_025C_1v80")
    parser.add_argument("--signoff-mw", type=float, help="sign-off's power figure, to compare with")
    parser.add_argument("--limits", help="sign-off limits, whose power.macro_mw sign-off adds to each macro over Liberty's power")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", help="folder for the timer's script and reports (default: next to --out)")
    parser.add_argument("--shared-rows", type=int, default=12, help="shared sets listed one by one; the rest share a row")
    args = parser.parse_args()
    if args.work is None:
        args.work = str(Path(args.out).resolve().parent / "power")
    started = time.time()

    # read the Liberty views
    try:
        cell_library = str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
                           / f"sky130_fd_sc_hd__{args.corner}.lib")
        inputs = power_inputs(args.build, args.top, args.corner) if args.build else None
        libraries = args.liberty
        if libraries is None:
            if inputs is not None:
                macro_libraries = [str(path) for path in inputs["macro libraries"]]
            else:
                platform = Path(__file__).resolve().parent.parent / "build" / "platform"
                macro_libraries = [str(path) for path in sorted(platform.glob("*.lib"))]
                if not macro_libraries:
                    raise NetlistError(f"no SRAM views in {platform}; give them with --liberty")
            libraries = [cell_library] + macro_libraries
        for library in libraries:
            if not Path(library).is_file():
                raise NetlistError(f"no Liberty file {library}")
        library = read_liberty(libraries)
        progress(f"{len(library)} Liberty cells")

        # attribute every cell
        netlist = read_netlist(args.netlist, args.top)
        progress(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")
        design = Design(netlist, library, PART_TABLES[args.parts])
        design.attribute()
        design.check_parts()
        cells = design.cells
        if args.layout:
            cells = cells + read_def_components(args.layout, {cell["name"] for cell in cells})
        progress(f"attributed {len(cells)} cells")

        # run the timer and match its instances
        power = None
        summary = None
        elapsed = None
        signoff_power = None
        if inputs is not None:
            power, summary, elapsed = run_power(args, cell_library, inputs)
            names = {cell["name"] for cell in cells if cell["kind"] != "physical"}
            missing = names - set(power)
            extra = set(power) - names
            if missing or extra:
                example = sorted(missing or extra)[0]
                raise NetlistError(f"{len(missing)} cells without power and {len(extra)} unknown instances in the power report, such as {example}")
            signoff_power = read_signoff_instances(inputs["sign-off instances"])

        # add what sign-off adds to the macros
        macro_added = {}
        if args.limits:
            with open(args.limits, "rb") as limits:
                macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
            for cell in cells:
                if cell["kind"] == "macro":
                    if cell["master"] not in macro_mw:
                        raise NetlistError(f"{args.limits} gives no power.macro_mw for {cell['master']}")
                    macro_added[cell["master"]] = macro_added.get(cell["master"], 0.0) + macro_mw[cell["master"]]
    except NetlistError as error:
        fail(str(error))

    # write the tables
    routed = any(cell["category"] for cell in cells)

    def unit_of(cell):
        if cell["category"]:
            return cell["category"]
        return unit_label(cell["groups"])

    def part_of_cell(cell):
        if cell["category"]:
            return None
        return part_label(cell["groups"])

    def fed_unit(cell):
        label = unit_label(cell["groups"])
        return "shared by several units" if label.startswith("shared") else label

    sections = []
    heading = (f"Netlist {args.netlist}, top {args.top}, estimator parts {args.parts}\n"
               "A combinational cell belongs to the unit or part whose register, clock gate, macro or output-port\n"
               "inputs it reaches through combinational cells alone. A cell that reaches those of several is\n"
               "counted once, in a shared row that names them all.")
    if routed:
        heading += ("\nCells that the layout added are counted by kind. Clock-tree and repair buffers are\n"
                    "also given by the units they feed in the last table.")
    sections.append(heading)
    with_power = power is not None
    sections.append(render("Cells by unit", count_rows(cells, unit_of, power, args.shared_rows), with_power))
    sections.append(render(f"Cells of {ESTIMATOR} by part", count_rows(cells, part_of_cell, power, args.shared_rows), with_power))
    if routed:
        sections.append(render_buffers(cells, fed_unit, power))

    macros = sum(1 for cell in cells if cell["kind"] == "macro")
    physical = sum(1 for cell in cells if cell["kind"] == "physical")
    counted = len(cells) - physical
    sections.append(f"Cells in the netlist: {counted}, of which {macros} macros ({counted - macros} without them)"
                    + (f"; {physical} tap, fill and decap cells from the DEF" if physical else ""))

    if with_power:
        total = sum(sum(values) for values in power.values())
        lines = ["Workload power", ""]
        rows = []
        for label in ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total"):
            if label in summary:
                internal, switching, leakage, row_total = summary[label]
                rows.append([label.lower(), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{row_total:.3f}"])
        lines.append(format_table(["group", "internal mW", "switching mW", "leakage mW", "total mW"], rows))
        lines.append("No clock is defined for the power run, so the timer counts the clock tree as combinational.")
        lines.append("")
        signoff_total = sum(sum(values) for values in signoff_power.values())
        common = set(power) & set(signoff_power)
        worst = max(common, key=lambda name: abs(sum(power[name]) - sum(signoff_power[name])))
        lines.append(f"Sum over instances: {total:.3f} mW (timer's total {summary['Total'][3]:.3f} mW)")
        lines.append(f"Sign-off's instance table: {signoff_total:.3f} mW over {len(signoff_power)} instances, "
                     f"{sum(sum(signoff_power[name]) for name in common):.3f} mW of it on the {len(common)} instances here")
        lines.append(f"Largest difference on one instance: {abs(sum(power[worst]) - sum(signoff_power[worst])):.2e} mW ({worst})")
        added = sum(macro_added.values())
        if macro_added:
            terms = ", ".join(f"{value:.2f} mW on {name}" for name, value in sorted(macro_added.items()))
            lines.append(f"power.macro_mw of the limits: {terms}")
            lines.append(f"Sum with power.macro_mw added: {total + added:.3f} mW")
        if args.signoff_mw is not None:
            difference = total + added - args.signoff_mw
            lines.append(f"Sign-off's figure: {args.signoff_mw:.2f} mW, difference {difference:+.3f} mW ({100 * difference / args.signoff_mw:+.2f}%)")
        clock_cells = [cell for cell in cells if cell["category"] == "clock-tree buffers" or cell["gate"]]
        clock_power = sum(sum(power[cell["name"]]) for cell in clock_cells)
        lines.append(f"Clock-tree buffers and clock gates: {len(clock_cells)} cells, {clock_power:.3f} mW")
        lines.append(f"Timer run: {elapsed:.0f} s")

        # macros, Liberty's power and what the limits add
        macro_rows = {}
        for cell in cells:
            if cell["kind"] != "macro":
                continue
            row = macro_rows.setdefault(cell["master"], [0, 0.0, 0.0, 0.0])
            row[0] += 1
            for index, value in enumerate(power[cell["name"]]):
                row[index + 1] += value
        body = []
        for master, (count, internal, switching, leakage) in sorted(macro_rows.items()):
            extra = macro_added.get(master, 0.0)
            body.append([master, count, f"{internal:.3f}", f"{switching:.4f}", f"{leakage:.4f}", f"{extra:.2f}",
                         f"{internal + switching + leakage + extra:.3f}"])
        lines += ["", "Macro power", "",
                  format_table(["macro", "count", "internal mW", "switching mW", "leakage mW", "power.macro_mw", "total mW"], body)]
        sections.append("\n".join(lines))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n\n".join(sections) + "\n")
    progress(f"wrote {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
