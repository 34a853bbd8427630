#!/usr/bin/env python3
# Metal-only ECO check

import argparse
import collections
import hashlib
import multiprocessing
import signal
import sys
import time
from pathlib import Path

# GDS layers as named in the kit's KLayout layer properties, by group.
# Boundary and text layers are not masks, but a metal ECO has no reason to
# touch them, so they are compared like the layers below mcon. Layers from
# mcon up may change and are only counted.
BELOW = "below mcon"
OUTLINE = "boundary and text"
METAL = "mcon and above"

LAYER_TABLE = """
pwell.drawing        64  44  below
pwell.pin           122  16  below
pwell.label          64  59  below
pwell.res            64  13  below
pwell.cut            64  14  below
pwelliso.pin         44  16  below
pwelliso.label       44   5  below
nwell.drawing        64  20  below
nwell.net            84  23  below
nwell.pin            64  16  below
nwell.label          64   5  below
dnwell.drawing       64  18  below
vhvi.drawing         74  21  below
diff.drawing         65  20  below
diff.res             65  13  below
diff.cut             65  14  below
diff.pin             65  16  below
diff.label           65   6  below
diff.net             65  23  below
diff.boundary        65   4  below
diff.hv              65   8  below
tap.drawing          65  44  below
tap.pin              65  48  below
tap.net              65  41  below
tap.boundary         65  60  below
tap.label            65   5  below
psdm.drawing         94  20  below
nsdm.drawing         93  44  below
poly.drawing         66  20  below
poly.pin             66  16  below
poly.res             66  13  below
poly.cut             66  14  below
poly.gate            66   9  below
poly.label           66   5  below
poly.boundary        66   4  below
poly.probe           66  25  below
poly.short           66  15  below
poly.net             66  23  below
poly.model           66  83  below
ldntm.drawing        11  44  below
lvtn.drawing        125  44  below
hvtp.drawing         78  44  below
hvtr.drawing         18  20  below
tunm.drawing         80  20  below
hvi.drawing          75  20  below
hvntm.drawing       125  20  below
npc.drawing          95  20  below
ncm.drawing          92  44  below
rpm.drawing          86  20  below
urpm                 79  20  below
npn.drawing          82  20  below
pnp.drawing          82  44  below
licon1.drawing       66  44  below
licon1.boundary      66  60  below
licon1.pin           66  58  below
licon1.net           66  41  below
li1.drawing          67  20  below
li1.pin              67  16  below
li1.res              67  13  below
li1.cut              67  14  below
li1.label            67   5  below
li1.net              67  23  below
li1.boundary         67   4  below
li1.blockage         67  10  below
li1.short            67  15  below
li1.probe            67  25  below
areaid.seal          81   1  below
areaid.core          81   2  below
areaid.frame         81   3  below
areaid.standardc     81   4  below
areaid.sigPadDiff    81   6  below
areaid.sigPadWell    81   7  below
areaid.sigPadMetNtr  81   8  below
areaid.moduleCut     81  10  below
areaid.dieCut        81  11  below
areaid.frameRect     81  12  below
areaid.waffleWindow  81  13  below
areaid.lowTapDensity 81  14  below
areaid.notCritSide   81  15  below
areaid.injection     81  17  below
areaid.esd           81  19  below
areaid.diode         81  23  below
areaid.rdlprobepad   81  27  below
areaid.deadZon       81  50  below
areaid.critCorner    81  51  below
areaid.critSid       81  52  below
areaid.substrateCut  81  53  below
areaid.opcDrop       81  54  below
areaid.extendedDrain 81  57  below
areaid.lvNative      81  60  below
areaid.hvnwell       81  63  below
areaid.analog        81  79  below
areaid.photo         81  81  below
areaid.etest         81 101  below
areaid.rfdiode       81 125  below
cfom.drawing         22  20  below
cfom.maskAdd         22  21  below
cfom.maskDrop        22  22  below
fom.dummy            22  23  below
cfom.waffleDrop      22  24  below
cfom.mask            23   0  below
cfom.fill            23  28  below
cp1m.drawing         33  44  below
cp1m.maskAdd         33  43  below
cp1m.maskDrop        33  42  below
cp1m.waffleDrop      33  24  below
cp1m.mask            28   0  below
cp1m.fill            28  28  below
cli1m.drawing       115  44  below
cli1m.maskAdd       115  43  below
cli1m.maskDrop      115  42  below
cli1m.mask           56   0  below
cli1m.fill           56  28  below
clicm1.drawing      106  44  below
clicm1.maskAdd      106  43  below
clicm1.maskDrop     106  42  below
clicm1.mask          43   0  below
prBoundary.boundary 235   4  outline
boundary            235   0  outline
boundary            236   0  outline
boundary            235 250  outline
boundary            235 252  outline
text.drawing         83  44  outline
mcon.drawing         67  44  metal
mcon.pin             67  48  metal
mcon.net             67  41  metal
mcon.boundary        67  60  metal
met1.drawing         68  20  metal
met1.pin             68  16  metal
met1.label           68   5  metal
met1.net             68  23  metal
met1.boundary        68   4  metal
met1.blockage        68  10  metal
met1.res             68  13  metal
met1.cut             68  14  metal
met1.short           68  15  metal
met1.probe           68  25  metal
via.drawing          68  44  metal
via.pin              68  58  metal
via.pin              68  48  metal
via.net              68  41  metal
via.boundary         68  60  metal
met2.drawing         69  20  metal
met2.pin             69  16  metal
met2.label           69   5  metal
met2.net             69  23  metal
met2.boundary        69   4  metal
met2.blockage        69  10  metal
met2.res             69  13  metal
met2.cut             69  14  metal
met2.short           69  15  metal
met2.probe           69  25  metal
via2.drawing         69  44  metal
via2.pin             69  58  metal
via2.pin             69  48  metal
via2.net             69  41  metal
via2.boundary        69  60  metal
met3.drawing         70  20  metal
met3.pin             70  16  metal
met3.label           70   5  metal
met3.net             70  23  metal
met3.boundary        70   4  metal
met3.blockage        70  10  metal
met3.res             70  13  metal
met3.cut             70  14  metal
met3.short           70  15  metal
met3.fuse            70  17  metal
met3.probe           70  25  metal
via3.drawing         70  44  metal
via3.pin             70  48  metal
via3.net             70  41  metal
via3.boundary        70  60  metal
capm.drawing         89  44  metal
met4.drawing         71  20  metal
met4.pin             71  16  metal
met4.label           71   5  metal
met4.net             71  23  metal
met4.boundary        71   4  metal
met4.blockage        71  10  metal
met4.res             71  13  metal
met4.cut             71  14  metal
met4.short           71  15  metal
met4.fuse            71  17  metal
met4.probe           71  25  metal
via4.drawing         71  44  metal
via4.pin             71  48  metal
via4.net             71  41  metal
via4.boundary        71  60  metal
capm2.drawing        97  44  metal
met5.drawing         72  20  metal
met5.pin             72  16  metal
met5.label           72   5  metal
met5.net             72  23  metal
met5.boundary        72   4  metal
met5.blockage        72  10  metal
met5.res             72  13  metal
met5.cut             72  14  metal
met5.short           72  15  metal
met5.fuse            72  17  metal
met5.probe           72  25  metal
"""

GROUPS = {"below": BELOW, "outline": OUTLINE, "metal": METAL}
WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENT_KEYS = {"PLACED", "FIXED", "COVER"}

# Layouts read by the parent before the workers fork, so that every worker
# shares them without reading the GDS again. Each worker keeps one shape
# store, which reuses the hierarchy that it built for the first layer.
LAYOUTS = {}
STORE = []


class CheckError(Exception):
    pass


def say(message):
    print(f"eco_check: {message}", flush=True)


def layer_table():
    layers = {}
    for line in LAYER_TABLE.strip().splitlines():
        name, layer, datatype, group = line.split()
        layers[(int(layer), int(datatype))] = (name, GROUPS[group])
    return layers


# DEF reading

def statements(lines, first_line):
    """Tokens of each statement of a section, up to its END line."""
    tokens = []
    for line in lines:
        if line.startswith("END "):
            if tokens:
                raise CheckError(f"unterminated statement before line: {line.strip()}")
            return
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    raise CheckError(f"no END for the section opened by '{first_line.strip()}'")


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CheckError(f"cannot parse component: {' '.join(tokens[:8])}")
    name, master = tokens[1], tokens[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    index = 3
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in PLACEMENT_KEYS:
            fields = tokens[index + 1:index + 7]
            if len(fields) < 6 or fields[1] != "(" or fields[4] != ")" or fields[5] not in ORIENTATIONS:
                raise CheckError(f"cannot parse placement of {name}: {' '.join(fields)}")
            status, x, y, orientation = fields[0], int(fields[2]), int(fields[3]), fields[5]
            index += 7
        else:
            index += 1
    return name, (master, status, x, y, orientation)


def parse_net(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"cannot parse net: {' '.join(tokens[:8])}")
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if end - index < 3:
            raise CheckError(f"cannot parse a connection of net {name}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1

    # Split the wiring into its segments, each with the status it runs
    # under, and sort them so that a rewrite in another order is no change.
    segments = []
    segment = None
    status = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING_KEYS:
            status = tokens[index + 1]
            segment = [status]
            segments.append(segment)
            index += 2
            continue
        if token == "+" and segment is not None and index + 1 < len(tokens) \
                and tokens[index + 1] not in ("SHAPE", "MASK", "RECT", "VIRTUAL", "STYLE"):
            segment = None
        elif token == "NEW" and segment is not None:
            segment = [status]
            segments.append(segment)
        elif segment is not None:
            segment.append(token)
        index += 1
    wiring = hashlib.sha1("\n".join(sorted(" ".join(part) for part in segments)).encode()).hexdigest()
    return name, connections, wiring


def read_def(path):
    design = {"units": None, "components": {}, "nets": {}, "special": {}}
    counts = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = int(words[3])
            elif words[0] == "COMPONENTS":
                counts["COMPONENTS"] = int(words[1])
                for tokens in statements(lines, line):
                    name, placement = parse_component(tokens)
                    if name in design["components"]:
                        raise CheckError(f"component {name} appears twice in {path}")
                    design["components"][name] = placement
            elif words[0] in ("NETS", "SPECIALNETS"):
                kind = "nets" if words[0] == "NETS" else "special"
                counts[words[0]] = int(words[1])
                for tokens in statements(lines, line):
                    name, connections, wiring = parse_net(tokens)
                    design[kind][name] = (frozenset(connections), wiring)
    if design["units"] is None:
        raise CheckError(f"no UNITS line in {path}")
    if "COMPONENTS" not in counts:
        raise CheckError(f"no COMPONENTS section in {path}")
    found = {"COMPONENTS": len(design["components"]), "NETS": len(design["nets"]),
             "SPECIALNETS": len(design["special"])}
    for section, count in counts.items():
        if found[section] != count:
            raise CheckError(f"{path}: {section} declares {count} but holds {found[section]}")
    return design


# DEF comparison

def describe(placement, units):
    master, status, x, y, orientation = placement
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ({x / units:g}, {y / units:g}) {orientation}"


def compare_components(base, eco, units):
    """Match components by master, status, location and orientation."""
    base_at = collections.defaultdict(set)
    eco_at = collections.defaultdict(set)
    for name, placement in base.items():
        base_at[placement].add(name)
    for name, placement in eco.items():
        eco_at[placement].add(name)

    renamed = []
    lost = []
    new = []
    for placement in set(base_at) | set(eco_at):
        base_names = base_at.get(placement, set())
        eco_names = eco_at.get(placement, set())
        old_names = sorted(base_names - eco_names)
        new_names = sorted(eco_names - base_names)
        pairs = min(len(old_names), len(new_names))
        renamed += list(zip(old_names[:pairs], new_names[:pairs]))
        lost += [(name, placement) for name in old_names[pairs:]]
        new += [(name, placement) for name in new_names[pairs:]]

    # Name each fault by what changed, where the name is kept.
    faults = []
    for name, placement in sorted(lost):
        if name in eco:
            other = eco[name]
            changes = []
            if other[0] != placement[0]:
                changes.append("master")
            if other[2:4] != placement[2:4]:
                changes.append("location")
            if other[4] != placement[4]:
                changes.append("orientation")
            if other[1] != placement[1]:
                changes.append("status")
            faults.append(f"{name} changed {' and '.join(changes)}: "
                          f"{describe(placement, units)} -> {describe(other, units)}")
        else:
            faults.append(f"{name} removed: {describe(placement, units)}")
    for name, placement in sorted(new):
        if name not in base:
            faults.append(f"{name} added: {describe(placement, units)}")
    return sorted(renamed), faults


def compare_nets(base, eco, renamed):
    eco_to_base = {new: old for old, new in renamed}
    counts = {"added": [], "removed": [], "wiring": [], "connections": []}
    for name in base.keys() - eco.keys():
        counts["removed"].append(name)
    for name in eco.keys() - base.keys():
        counts["added"].append(name)
    for name in base.keys() & eco.keys():
        base_connections, base_wiring = base[name]
        eco_connections, eco_wiring = eco[name]
        if base_wiring != eco_wiring:
            counts["wiring"].append(name)
        mapped = frozenset((eco_to_base.get(instance, instance), pin) for instance, pin in eco_connections)
        if mapped != base_connections:
            counts["connections"].append(name)
    return {key: sorted(names) for key, names in counts.items()}


def def_job(base_path, eco_path):
    started = time.time()
    base = read_def(base_path)
    eco = read_def(eco_path)
    if base["units"] != eco["units"]:
        raise CheckError(f"DEF units differ: {base['units']} in base, {eco['units']} in ECO")
    units = base["units"]
    renamed, faults = compare_components(base["components"], eco["components"], units)
    nets = {kind: compare_nets(base[kind], eco[kind], renamed) for kind in ("nets", "special")}
    return {
        "components": (len(base["components"]), len(eco["components"])),
        "net_counts": {kind: (len(base[kind]), len(eco[kind])) for kind in ("nets", "special")},
        "renamed": renamed,
        "faults": faults,
        "nets": nets,
        "seconds": time.time() - started,
    }


# GDS comparison

def read_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    return layout


def layer_cost(layout, index):
    return sum(cell.shapes(index).size() for cell in layout.each_cell())


def text_contents(layout, keys):
    """Own labels of each cell on each layer, as sorted (string, x, y)."""
    import klayout.db as db

    contents = {}
    for key in keys:
        index = layout.find_layer(*key)
        if index is None:
            continue
        for cell in layout.each_cell():
            texts = tuple(sorted((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                                 for shape in cell.shapes(index).each(db.Shapes.STexts)))
            if texts:
                contents[(cell.name, key)] = texts
    return contents


def placements(layout, names):
    """Flat placements of the named cells, counted by cell name and transformation."""
    import klayout.db as db

    counter = collections.Counter()
    top = layout.top_cell()
    if top.name in names:
        counter[(top.name, (0.0, False, 1.0, 0, 0))] += 1
    targets = [layout.cell(name).cell_index() for name in names if layout.has_cell(name)]
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = targets
    while targets and not iterator.at_end():
        full = iterator.trans() * iterator.inst_trans()
        counter[(iterator.inst_cell().name, (full.angle, full.is_mirror(), full.mag, full.disp.x, full.disp.y))] += 1
        iterator.next()
    return counter


def flatten(items, contents, key):
    import klayout.db as db

    texts = collections.Counter()
    for (name, trans), count in items:
        own = contents.get((name, key))
        if not own:
            continue
        angle, mirror, magnification, x, y = trans
        transformation = db.ICplxTrans(magnification, angle, mirror, db.Vector(x, y))
        for string, text_x, text_y in own:
            point = transformation * db.Point(text_x, text_y)
            texts[(string, point.x, point.y)] += count
    return texts


# Compare labels through the placements of the cells that hold them, because
# listing millions of flat labels takes minutes. A placement found in both
# layouts, of a cell with the same own labels in both, adds the same flat
# labels to each side, so only the other placements are flattened.
def compare_texts(base, eco, keys):
    base_contents = text_contents(base, keys)
    eco_contents = text_contents(eco, keys)
    names = {name for name, _ in base_contents} | {name for name, _ in eco_contents}
    base_places = placements(base, names)
    eco_places = placements(eco, names)
    base_only = list((base_places - eco_places).items())
    eco_only = list((eco_places - base_places).items())
    common = collections.defaultdict(list)
    for item, count in (base_places & eco_places).items():
        common[item[0]].append((item, count))

    differences = {}
    for key in keys:
        changed = [name for name in names if base_contents.get((name, key)) != eco_contents.get((name, key))]
        shared = [entry for name in changed for entry in common[name]]
        base_texts = flatten(base_only + shared, base_contents, key)
        eco_texts = flatten(eco_only + shared, eco_contents, key)
        differences[key] = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    return differences


def layer_job(key):
    import klayout.db as db

    started = time.time()
    base, eco = LAYOUTS["base"], LAYOUTS["eco"]
    base_index = base.find_layer(*key)
    eco_index = eco.find_layer(*key)
    if not STORE:
        STORE.append(db.DeepShapeStore())
        STORE[0].threads = 1
    store = STORE[0]
    regions = []
    for layout, index in ((base, base_index), (eco, eco_index)):
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    boxes = []
    polygons = 0
    if not difference.is_empty():
        for polygon in difference.each():
            polygons += 1
            if len(boxes) < 3:
                box = polygon.bbox()
                boxes.append(f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) "
                             f"to ({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f})")
    return {"key": key, "polygons": polygons, "boxes": boxes, "seconds": time.time() - started}


def run_job(job):
    kind, argument = job
    if kind == "def":
        return kind, def_job(*argument)
    if kind == "labels":
        started = time.time()
        differences = compare_texts(LAYOUTS["base"], LAYOUTS["eco"], argument)
        return kind, {"differences": differences, "seconds": time.time() - started}
    return kind, layer_job(argument)


# Report

def report_layers(results, layers, present):
    failed = False
    unclassified = sorted(key for key in present if key not in layers)
    for key in unclassified:
        say(f"FAIL layer {key[0]}/{key[1]} is in no group of the layer table")
    if unclassified:
        failed = True

    summary = collections.defaultdict(lambda: [0, 0])
    for key in sorted(results):
        result = results[key]
        name, group = layers[key]
        differs = result["polygons"] or result["texts"]
        summary[group][0] += 1
        summary[group][1] += bool(differs)
        label = f"{key[0]}/{key[1]} {name}"
        if not differs:
            say(f"layer {label}: same ({result['seconds']:.1f} s)")
            continue
        detail = f"{result['polygons']} polygons and {result['texts']} labels differ"
        if group == METAL:
            say(f"layer {label}: changed, {detail}")
        else:
            say(f"FAIL layer {label}: {detail}")
            for box in result["boxes"]:
                say(f"  difference at {box} um")
            failed = True
    return failed, summary, unclassified


def shown(lines, limit=50):
    """Print a list in full up to the limit, and its length past it."""
    for line in lines[:limit]:
        say(line)
    if len(lines) > limit:
        say(f"... and {len(lines) - limit} more")


def report_def(result):
    shown([f"renamed {old} -> {new}" for old, new in result["renamed"]])
    shown([f"FAIL component {fault}" for fault in result["faults"]])
    for kind, title in (("nets", "nets"), ("special", "special nets")):
        for key in ("added", "removed", "wiring", "connections"):
            names = result["nets"][kind][key]
            if names:
                listed = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
                say(f"{title} with {key} changed: {listed}" if key in ("wiring", "connections")
                    else f"{title} {key}: {listed}")


def write_report(path, results, layers, def_result):
    lines = ["# layer name group polygons labels"]
    for key in sorted(results):
        name, group = layers[key]
        lines.append(f"layer {key[0]}/{key[1]} {name} {group.replace(' ', '_')} "
                     f"{results[key]['polygons']} {results[key]['texts']}")
    lines += [f"renamed {old} {new}" for old, new in def_result["renamed"]]
    lines += [f"component {fault}" for fault in def_result["faults"]]
    for kind in ("nets", "special"):
        for key, names in def_result["nets"][kind].items():
            lines += [f"{kind} {key} {name}" for name in names]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO layout changes nothing below mcon "
                                     "and keeps every component in place")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--work", help="folder for the full list of differences")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds before the check gives up and fails")
    args = parser.parse_args()
    started = time.time()

    # Fail on a time-out rather than hang the caller.
    def expire(number, frame):
        raise CheckError(f"no result after {args.timeout} s")
    signal.signal(signal.SIGALRM, expire)
    signal.alarm(args.timeout)

    try:
        for path in (args.base_def, args.base_gds, args.eco_def, args.eco_gds):
            if not Path(path).is_file():
                raise CheckError(f"cannot read {path}")
        if args.work:
            Path(args.work).mkdir(parents=True, exist_ok=True)

        # Read both streams once, in the parent.
        say(f"reading {args.base_gds} and {args.eco_gds}")
        LAYOUTS["base"] = read_gds(args.base_gds)
        LAYOUTS["eco"] = read_gds(args.eco_gds)
        if abs(LAYOUTS["base"].dbu - LAYOUTS["eco"].dbu) > 1e-12:
            raise CheckError(f"database units differ: {LAYOUTS['base'].dbu} and {LAYOUTS['eco'].dbu}")
        say(f"GDS read in {time.time() - started:.1f} s")

        # Collect every layer that either stream holds.
        layers = layer_table()
        present = set()
        cost = collections.Counter()
        for layout in LAYOUTS.values():
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                present.add(key)
                cost[key] += layer_cost(layout, index)
        compared = sorted((key for key in present if key in layers), key=lambda key: -cost[key])

        # Compare the DEFs, the labels and each layer on forked workers,
        # the longest jobs first.
        jobs = [("def", (args.base_def, args.eco_def)), ("labels", compared)] + [("layer", key) for key in compared]
        workers = max(1, args.threads)
        say(f"comparing the DEFs, the labels and {len(compared)} layers on {workers} workers")
        results = {}
        def_result = None
        labels = None
        context = multiprocessing.get_context("fork")
        with context.Pool(workers) as pool:
            for kind, result in pool.imap_unordered(run_job, jobs):
                if kind == "def":
                    def_result = result
                    say(f"DEFs compared in {result['seconds']:.1f} s")
                elif kind == "labels":
                    labels = result
                    say(f"labels compared in {result['seconds']:.1f} s")
                else:
                    results[result["key"]] = result
        for key, result in results.items():
            result["texts"] = labels["differences"][key]
        signal.alarm(0)
    except Exception as error:
        say(f"ERROR {type(error).__name__}: {error}")
        say("FAIL, the check could not run")
        return 2

    # Judge the layers
    layers_failed, summary, unclassified = report_layers(results, layers, present)
    below = summary[BELOW]
    outline = summary[OUTLINE]
    metal = summary[METAL]

    # Judge the components
    report_def(def_result)
    base_count, eco_count = def_result["components"]
    components_failed = bool(def_result["faults"])

    say(f"{'FAIL' if layers_failed else 'PASS'} GDS: {below[1]} of {below[0]} layers below mcon differ, "
        f"{outline[1]} of {outline[0]} boundary and text layers differ, {len(unclassified)} unclassified")
    say(f"INFO GDS: {metal[1]} of {metal[0]} layers from mcon up differ")
    say(f"{'FAIL' if components_failed else 'PASS'} components: {base_count} in base, {eco_count} in ECO, "
        f"{len(def_result['renamed'])} renamed, {len(def_result['faults'])} added, removed or changed")
    for kind, title in (("nets", "nets"), ("special", "special nets")):
        changes = def_result["nets"][kind]
        base_nets, eco_nets = def_result["net_counts"][kind]
        say(f"INFO {title}: {base_nets} in base, {eco_nets} in ECO, {len(changes['added'])} added, "
            f"{len(changes['removed'])} removed, {len(changes['wiring'])} with changed wiring, "
            f"{len(changes['connections'])} with changed connections")
    if args.work:
        report = Path(args.work) / "eco_check.txt"
        write_report(report, results, layers, def_result)
        say(f"full list in {report}")
    failed = layers_failed or components_failed
    say(f"{'FAIL' if failed else 'PASS'} in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
