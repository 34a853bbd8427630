#!/usr/bin/env python3
# Spare cell table

import argparse
import collections
import hashlib
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
SPARE = re.compile(r"^spare_c(\d+)_")
TIE_MASTER = re.compile(r"^conb_")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class TableError(Exception):
    pass


def say(message):
    print(f"spare_table: {message}", flush=True)


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                                       "pins": pins}
    if not masters:
        raise TableError(f"no MACRO in {' '.join(paths)}")
    return masters


def statements(lines):
    tokens = []
    for line in lines:
        if line.startswith("END "):
            return
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    raise TableError("a section has no END line")


def read_def(path):
    """Components with their placement, and the regular nets on each pin."""
    units = None
    components = {}
    pins = collections.defaultdict(dict)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                for tokens in statements(lines):
                    if len(tokens) < 3 or tokens[0] != "-":
                        raise TableError(f"cannot parse component in {path}: {' '.join(tokens[:6])}")
                    placed = None
                    for index, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                            x, y, orientation = tokens[index + 2], tokens[index + 3], tokens[index + 5]
                            if orientation not in ORIENTATIONS:
                                raise TableError(f"cannot parse placement of {tokens[1]} in {path}")
                            placed = (int(x), int(y), orientation)
                    components[tokens[1]] = (tokens[2], placed)
            elif words[:1] == ["NETS"]:
                for tokens in statements(lines):
                    if len(tokens) < 2 or tokens[0] != "-":
                        raise TableError(f"cannot parse net in {path}: {' '.join(tokens[:6])}")
                    index = 2
                    while index + 3 < len(tokens) and tokens[index] == "(":
                        pins[tokens[index + 1]][tokens[index + 2]] = tokens[1]
                        index = tokens.index(")", index) + 1
    if units is None:
        raise TableError(f"no UNITS in {path}")
    if not components:
        raise TableError(f"no COMPONENTS in {path}")
    return units, components, pins


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def short(master):
    return master[len(PREFIX):] if master.startswith(PREFIX) else master


def spares_of(units, components, masters):
    spares = []
    for name, (master, placed) in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        cluster = SPARE.match(name)
        if not cluster:
            raise TableError(f"{name} has no cluster (spare_cNN_) in its name")
        if placed is None:
            raise TableError(f"{name} is not placed")
        if master not in masters:
            raise TableError(f"{name}: master {master} is not in the LEF")
        x, y, orientation = placed
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        spares.append({"name": name, "master": master, "x": x / units, "y": y / units,
                       "orientation": orientation, "cluster": f"c{cluster.group(1)}",
                       "width": width, "height": height})
    return spares


def mark_use(spares, units, eco_components, eco_pins, masters):
    """Find each spare in the ECO by master and location, and decide whether it is used."""
    at = {}
    for name, (master, placed) in eco_components.items():
        if placed:
            at[(master, placed[0], placed[1])] = name
    for spare in spares:
        key = (spare["master"], round(spare["x"] * units), round(spare["y"] * units))
        if key not in at:
            raise TableError(f"{spare['name']} ({short(spare['master'])} at {spare['x']:g}, {spare['y']:g}) "
                             "has no component in the ECO DEF")
        eco_name = at[key]
        tie_nets = {f"spare_{spare['cluster']}_lo", f"spare_{spare['cluster']}_hi"}
        directions = masters[spare["master"]]["pins"]
        is_tie = bool(TIE_MASTER.match(short(spare["master"])))
        used = False
        driven = []
        for pin, net in sorted(eco_pins.get(eco_name, {}).items()):
            output = directions.get(pin, "INOUT") != "INPUT"
            if output:
                driven.append(net)

            # The tie cell's own outputs drive the tie nets while it is
            # spare, so only another net counts for it.
            if net not in tie_nets or (output and not is_tie):
                used = True
        spare.update({"eco_name": eco_name, "used": used, "driven": driven if used else []})


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_table(path, def_path, eco_path, spares):
    lines = ["Spare cells", "===========", ""]
    source = f"Generated by scripts/spare_table.py from ``{def_path}`` (sha256 ``{sha256(def_path)}``)"
    if eco_path:
        source += f", marked against the ECO DEF ``{eco_path}`` (sha256 ``{sha256(eco_path)}``)"
    lines += [source + ".", ""]

    # Count the spares of each master
    lines += ["By master", "---------", ""]
    by_master = collections.defaultdict(list)
    for spare in spares:
        by_master[short(spare["master"])].append(spare)
    if eco_path:
        rows = [[master, len(group), sum(spare["used"] for spare in group), sum(not spare["used"] for spare in group)]
                for master, group in sorted(by_master.items())]
        lines += table(["Master", "Spares", "Used", "Left"], rows)
    else:
        lines += table(["Master", "Spares"], [[master, len(group)] for master, group in sorted(by_master.items())])

    # Count and centre each cluster
    lines += ["By cluster", "----------", ""]
    by_cluster = collections.defaultdict(list)
    for spare in spares:
        by_cluster[spare["cluster"]].append(spare)
    rows = []
    for cluster, group in sorted(by_cluster.items()):
        left = min(spare["x"] for spare in group)
        bottom = min(spare["y"] for spare in group)
        right = max(spare["x"] + spare["width"] for spare in group)
        top = max(spare["y"] + spare["height"] for spare in group)
        rows.append([cluster, len(group), f"{(left + right) / 2:.3f}", f"{(bottom + top) / 2:.3f}"])
    lines += table(["Cluster", "Spares", "Centre x (um)", "Centre y (um)"], rows)

    # List every spare
    lines += ["Cells", "-----", ""]
    header = ["Name", "Master", "x (um)", "y (um)", "Orientation", "Cluster"]
    if eco_path:
        header += ["State", "ECO name", "Output nets"]
    rows = []
    for spare in spares:
        row = [spare["name"], short(spare["master"]), f"{spare['x']:.3f}", f"{spare['y']:.3f}",
               spare["orientation"], spare["cluster"]]
        if eco_path:
            row += ["used" if spare["used"] else "free", spare["eco_name"] if spare["used"] else "",
                    ", ".join(spare["driven"])]
        rows.append(row)
    lines += table(header, rows)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines).replace("     - \n", "     -\n"))


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cells of a DEF, and their use in an ECO")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that holds the spare cells")
    parser.add_argument("--eco-def", help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for sizes and pin directions")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.eco_def, *args.lef]:
            if path and not Path(path).is_file():
                raise TableError(f"cannot read {path}")
        masters = read_lef(args.lef)
        units, components, _ = read_def(args.def_file)
        say(f"{len(components)} components in {args.def_file}")
        spares = spares_of(units, components, masters)
        if not spares:
            raise TableError(f"no instance named spare_* in {args.def_file}")
        clusters = len({spare["cluster"] for spare in spares})
        say(f"{len(spares)} spare cells in {clusters} clusters")

        if args.eco_def:
            eco_units, eco_components, eco_pins = read_def(args.eco_def)
            if eco_units != units:
                raise TableError(f"DEF units differ: {units} and {eco_units}")
            mark_use(spares, units, eco_components, eco_pins, masters)
            used = [spare for spare in spares if spare["used"]]
            say(f"{len(used)} used and {len(spares) - len(used)} free after the ECO in {args.eco_def}")
            for spare in used:
                say(f"used {spare['name']} as {spare['eco_name']}, driving {', '.join(spare['driven']) or 'no net'}")

        write_table(args.output, args.def_file, args.eco_def, spares)
    except (TableError, OSError, ValueError, IndexError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
