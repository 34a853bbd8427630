#!/usr/bin/env python3
# ECO check against bad layouts

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).with_name("eco_check.py")
PREFIX = "sky130_fd_sc_hd__"
LI1 = (67, 20)
LI1_PIN = (67, 16)
LI1_LABEL = (67, 5)
MCON = (67, 44)
MET1 = (68, 20)
MET2 = (69, 20)
CELL_AREA = (81, 4)
UNLISTED_LAYER = (76, 20)
ROW_HEIGHT = 2720
SITE = 460
NOT_LOGIC = re.compile(r"__(fill|decap|tap|diode|conb)\w*$")
COMPONENT = re.compile(r"^    - (\S+) (\S+) (?:.*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$", re.M)


def say(message):
    print(f"test_eco_check: {message}", flush=True)


# Edit layouts

def cell_box(layout, cell):
    area = layout.find_layer(*CELL_AREA)
    if area is None:
        raise ValueError(f"no layer {CELL_AREA} to size cells by")
    return cell.bbox(area)


def placement(box, orientation, x, y):
    """Transformation that puts a cell's area at a DEF location and orientation."""
    rotations = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}
    if orientation not in rotations:
        raise ValueError(f"orientation {orientation} is not a row orientation")
    turned = box.transformed(rotations[orientation])
    return db.Trans(x - turned.left, y - turned.bottom) * rotations[orientation]


def find_instance(layout, master, x, y):
    """The top-cell instance of a master whose cell area starts at (x, y)."""
    top = layout.top_cell()
    cell = layout.cell(master)
    if cell is None:
        raise ValueError(f"{master} is not in the GDS")
    box = cell_box(layout, cell)
    probe = db.Box(x, y, x + box.width(), y + box.height())
    area = layout.find_layer(*CELL_AREA)
    for instance in top.each_overlapping_inst(probe):
        if instance.cell_index == cell.cell_index() and instance.bbox_per_layer(area) == probe:
            return instance
    raise ValueError(f"no instance of {master} at ({x}, {y}) in the GDS")


def widen_li1(layout, instance):
    """Draw a copy of one li1 shape of an instance, 50 nm wider, in the top cell."""
    li1 = layout.find_layer(*LI1)
    shapes = db.Region(instance.cell.begin_shapes_rec(li1)).transformed(instance.cplx_trans)
    polygon = next(iter(shapes.each()))
    layout.top_cell().shapes(li1).insert(db.Region(polygon).sized(50))
    return polygon.bbox()


# Edit DEF text

def logic_components(text):
    for match in COMPONENT.finditer(text):
        name, master, status, x, y, orientation = match.groups()
        if master.startswith(PREFIX) and not NOT_LOGIC.search(master):
            yield match, name, master, int(x), int(y)


def replace_component(text, match, master=None, shift=0):
    line = match.group(0)
    name, old_master, x = match.group(1), match.group(2), match.group(4)
    new_line = line
    if master:
        new_line = new_line.replace(f"- {name} {old_master} ", f"- {name} {master} ", 1)
    if shift:
        new_line = new_line.replace(f"( {x} ", f"( {int(x) + shift} ", 1)
    return text[:match.start()] + new_line + text[match.end():]


def rename_component(text, old, new):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    line = text.index(f"\n    - {old} ", start, end)
    text = text[:line] + f"\n    - {new} " + text[line + len(old) + 8:]
    return text.replace(f"( {old} ", f"( {new} ")


def add_wires(text, layout):
    """Run a met1 and a met2 wire from the first point of the first routed net,
    in the DEF and in the GDS."""
    nets = text.index("\nNETS ")
    match = re.compile(r"\+ ROUTED met\d+ \( (\d+) (\d+) \)").search(text, nets)
    if not match:
        raise ValueError("no routed net found")
    x, y = int(match.group(1)), int(match.group(2))
    end = text.index(";", match.end())
    wires = f"\n      NEW met1 ( {x} {y} ) ( {x + 1000} * )\n      NEW met2 ( {x} {y} ) ( * {y + 1000} )"
    text = text[:end] + wires + " " + text[end:]
    top = layout.top_cell()
    top.shapes(layout.layer(*MET1)).insert(db.Box(x - 70, y - 70, x + 1070, y + 70))
    top.shapes(layout.layer(*MET2)).insert(db.Box(x - 70, y - 70, x + 70, y + 1070))
    net = text[text.rindex("\n    - ", 0, match.start()):].split()[1]
    return text, net


def partner_master(layout, master):
    """Another logic cell in the GDS with the same cell area size."""
    box = cell_box(layout, layout.cell(master))
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        if cell.name != master and cell.name.startswith(PREFIX) and not NOT_LOGIC.search(cell.name):
            other = cell_box(layout, cell)
            if other.width() == box.width() and other.height() == box.height():
                return cell.name
    return None


def pick_component(text, layout):
    for match, name, master, x, y in logic_components(text):
        partner = partner_master(layout, master)
        if partner:
            return match, name, master, x, y, partner
    raise ValueError("no logic component with a master of the same size in the GDS")


# Write the cases

def write_pair(folder, name, text, layout):
    def_path = folder / f"{name}.def"
    gds_path = folder / f"{name}.gds"
    def_path.write_text(text)
    layout.write(str(gds_path))
    return def_path, gds_path


def make_faults(eco_def, eco_gds, folder):
    """Good and bad copies of an ECO pair, with what the check must print."""
    say(f"reading {eco_def} and {eco_gds}")
    text = Path(eco_def).read_text()
    layout = db.Layout()
    layout.read(str(eco_gds))
    match, name, master, x, y, partner = pick_component(text, layout)
    say(f"faults use {name} ({master} at {x / 1000:g}, {y / 1000:g} um), swapped for {partner}")
    cases = []

    # Rename one instance and add a met1 and a met2 wire
    good = layout.dup()
    new_name = "eco_renamed_0"
    good_text, net = add_wires(rename_component(text, name, new_name), good)
    paths = write_pair(folder, "good", good_text, good)
    cases.append(("good copy", paths, 0, [f"renamed {name} -> {new_name}", "PASS components",
                                          "PASS GDS", f"nets wiring {net}\n"]))
    say(f"good copy: {name} renamed, wires added to net {net}")

    # Move one cell by two sites
    moved = layout.dup()
    instance = find_instance(moved, master, x, y)
    instance.transform(db.Trans(2 * SITE, 0))
    paths = write_pair(folder, "moved", replace_component(text, match, shift=2 * SITE), moved)
    cases.append(("moved cell", paths, 1, [f"{name} changed location", "FAIL components", "FAIL GDS"]))

    # Swap one cell for another master of the same size
    swapped = layout.dup()
    instance = find_instance(swapped, master, x, y)
    instance.cell_index = swapped.cell(partner).cell_index()
    paths = write_pair(folder, "swapped", replace_component(text, match, master=partner), swapped)
    cases.append(("swapped cell", paths, 1, [f"{name} changed master", "FAIL components", "FAIL GDS"]))

    # Widen one li1 shape in the GDS alone
    widened = layout.dup()
    box = widen_li1(widened, find_instance(widened, master, x, y))
    paths = write_pair(folder, "li1", text, widened)
    cases.append(("li1 shape", paths, 1, ["FAIL layer 67/20 li1.drawing", "PASS components", "FAIL GDS"]))
    say(f"li1 shape at {box} widened")
    return cases


def build_fixture(cell_gds, folder):
    """A small base layout of kit cells and its ECO, which adds met1 and a
    contact to a spare input and renames the spare flop."""
    kit = db.Layout()
    kit.read(str(cell_gds))
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("eco_fixture")
    rows = [
        [("TAP_0", "tapvpwrvgnd_1"), ("u_logic_nand", "nand2_1"), ("u_logic_nor", "nor2_1"),
         ("u_logic_inv", "inv_1"), ("DECAP_0", "decap_4"), ("TAP_1", "tapvpwrvgnd_1")],
        [("TAP_2", "tapvpwrvgnd_1"), ("spare_c00_tie", "conb_1"), ("spare_c00_nand2_0", "nand2_1"),
         ("spare_c00_inv_0", "inv_1"), ("spare_c00_flop_0", "dfxtp_1"), ("TAP_3", "tapvpwrvgnd_1")],
    ]
    copies = {}
    components = []
    origins = {}
    for row, cells in enumerate(rows):
        orientation = "N" if row % 2 == 0 else "FS"
        x, y = 5 * SITE, ROW_HEIGHT * (row + 1)
        for name, short in cells:
            master = PREFIX + short
            if master not in copies:
                source = kit.cell(master)
                if source is None:
                    raise ValueError(f"{master} is not in {cell_gds}")
                copy = layout.create_cell(master)
                copy.copy_tree(source)
                copies[master] = copy
            box = cell_box(layout, copies[master])
            top.insert(db.CellInstArray(copies[master].cell_index(), placement(box, orientation, x, y)))
            components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;")
            origins[name] = (x, y, orientation, box)
            x += box.width()
    width = x + 5 * SITE
    height = ROW_HEIGHT * 4

    # Route two nets on met1 in both views
    met1 = layout.layer(*MET1)
    wires = {"n1": (origins["u_logic_nand"][0] + 700, 4100, origins["u_logic_inv"][0] + 700),
             "spare_c00_lo": (origins["spare_c00_tie"][0] + 700, 6700, origins["spare_c00_flop_0"][0] + 700)}
    for net, (x1, y1, x2) in wires.items():
        top.shapes(met1).insert(db.Box(x1 - 70, y1 - 70, x2 + 70, y1 + 70))
    nets = {
        "n1": ["( u_logic_nand Y )", "( u_logic_nor A )", "( u_logic_inv A )"],
        "spare_c00_lo": ["( spare_c00_tie LO )", "( spare_c00_nand2_0 A )", "( spare_c00_nand2_0 B )",
                         "( spare_c00_inv_0 A )", "( spare_c00_flop_0 D )", "( spare_c00_flop_0 CLK )"],
    }

    def write_def(nets, wires, renamed=None):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_fixture ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
                 f"COMPONENTS {len(components)} ;"]
        lines += [line.replace("spare_c00_flop_0 ", f"{renamed} ") if renamed else line for line in components]
        lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
        for net, pins in nets.items():
            pins = [pin.replace("spare_c00_flop_0 ", f"{renamed} ") if renamed else pin for pin in pins]
            lines.append(f"    - {net} {' '.join(pins)} + USE SIGNAL")
            segments = wires[net]
            lines.append(f"      + ROUTED {segments[0]}")
            lines += [f"      NEW {segment}" for segment in segments[1:]]
            lines[-1] += " ;"
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)

    routes = {net: [f"met1 ( {x1} {y1} ) ( {x2} * )"] for net, (x1, y1, x2) in wires.items()}
    base = write_pair(folder, "base", write_def(nets, routes), layout)

    # Move the spare NAND's A input from the tie net to n1, through a
    # contact on its li1 pin, which leaves li1 as it was.
    x, y, orientation, box = origins["spare_c00_nand2_0"]
    cell = copies[PREFIX + "nand2_1"]
    labels = [shape for shape in cell.shapes(layout.layer(*LI1_LABEL)).each(db.Shapes.STexts)
              if shape.text_string == "A"]
    pins = db.Region(cell.shapes(layout.layer(*LI1_PIN)))
    pin = next((polygon.bbox() for polygon in pins.each()
                if labels and polygon.bbox().contains(labels[0].text_trans.disp.to_p())), None)
    if pin is None:
        raise ValueError("no li1 pin A in nand2_1")
    contact = pin.transformed(placement(box, orientation, x, y))
    top.shapes(layout.layer(*LI1)).insert(contact)
    top.shapes(layout.layer(*MCON)).insert(contact)
    top.shapes(met1).insert(contact.enlarged(60, 30))
    center = contact.center()
    top.shapes(met1).insert(db.Box(center.x - 70, center.y - 70, center.x + 70, wires["n1"][1] + 70))
    nets["spare_c00_lo"].remove("( spare_c00_nand2_0 A )")
    nets["n1"].append("( spare_c00_nand2_0 A )")
    routes["n1"] += [f"met1 ( {center.x} {center.y} ) ( * {wires['n1'][1]} )",
                     f"li1 ( {center.x} {center.y} ) L1M1_PR"]
    eco = write_pair(folder, "eco", write_def(nets, routes, renamed="eco_flag_flop"), layout)
    say(f"fixture: {len(components)} cells of the kit, base and ECO in {folder}")
    return base, eco


def fixture_extras(eco, folder):
    """Inputs that the check cannot judge, or a layer that it does not know."""
    eco_def, eco_gds = eco
    cases = []
    layout = db.Layout()
    layout.read(str(eco_gds))
    layout.top_cell().shapes(layout.layer(*UNLISTED_LAYER)).insert(db.Box(0, 0, 1000, 1000))
    paths = write_pair(folder, "unlisted", Path(eco_def).read_text(), layout)
    cases.append(("unlisted layer", paths, 1, ["76/20 is in no group", "FAIL GDS"]))
    cases.append(("missing GDS", (eco_def, folder / "missing.gds"), 2, ["cannot read"]))
    corrupt = folder / "corrupt.gds"
    corrupt.write_bytes(Path(eco_gds).read_bytes()[:2000])
    cases.append(("cut GDS", (eco_def, corrupt), 2, ["could not run"]))
    text = Path(eco_def).read_text()
    broken = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", text,
                    count=1, flags=re.M)
    path = folder / "short.def"
    path.write_text(broken)
    cases.append(("short COMPONENTS section", (path, eco_gds), 2, ["declares"]))
    return cases


def run_case(name, base, eco, status, expected, args, folder):
    slug = re.sub(r"\W+", "_", name)
    command = [sys.executable, str(CHECK), "--base-def", str(base[0]), "--base-gds", str(base[1]),
               "--eco-def", str(eco[0]), "--eco-gds", str(eco[1]), "--threads", str(args.threads),
               "--work", str(folder / slug)]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        say(f"FAIL {name}: no result in {args.timeout} s")
        return False
    seconds = time.time() - started
    output = result.stdout + result.stderr
    log = folder / f"{slug}.log"
    log.write_text(output)

    # Look for each expected line in the output and in the full list.
    report = folder / slug / "eco_check.txt"
    if report.is_file():
        output += report.read_text()
        report.unlink()
    missing = [text for text in expected if text not in output]
    if result.returncode == status and not missing:
        verdict = "passes" if status == 0 else "fails as it should"
        say(f"{name}: {verdict}, exit {status} in {seconds:.0f} s")
        return True
    say(f"FAIL {name}: exit {result.returncode}, expected {status}, missing {missing}, log in {log}")
    return False


def make_cases(args, parser, folder):
    """The base pair first, then each ECO pair with its expected exit and output."""
    if args.real:
        given = [args.base_def, args.base_gds, args.eco_def, args.eco_gds]
        if not all(given):
            parser.error("--real needs --base-def, --base-gds, --eco-def and --eco-gds")
        missing = [path for path in given if not Path(path).is_file()]
        if missing:
            raise ValueError(f"cannot read {', '.join(missing)}")
        base = (args.base_def, args.base_gds)
        eco = (args.eco_def, args.eco_gds)
        cases = [("ECO pair", eco, 0, ["PASS components", "PASS GDS"])]
        cases += make_faults(args.eco_def, args.eco_gds, folder)
    else:
        if not args.cell_gds or not Path(args.cell_gds).is_file():
            raise ValueError(f"cannot read the kit's cell GDS {args.cell_gds}")
        base, eco = build_fixture(args.cell_gds, folder)
        expected = ["renamed spare_c00_flop_0 -> eco_flag_flop", "PASS components", "PASS GDS", "INFO GDS: 2 of",
                    "1 with changed wiring", "2 with changed connections"]
        cases = [("ECO pair", eco, 0, expected)]
        cases += make_faults(*eco, folder)
        cases += fixture_extras(eco, folder)
    return [base] + cases


def main():
    parser = argparse.ArgumentParser(description="Run the ECO check on good and bad layouts")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--real", action="store_true", help="bad copies of a given ECO pair")
    mode.add_argument("--fixture", action="store_true", help="a small layout of kit cells built here")
    parser.add_argument("--base-def")
    parser.add_argument("--base-gds")
    parser.add_argument("--eco-def")
    parser.add_argument("--eco-gds")
    parser.add_argument("--cell-gds", help="the kit's standard cell GDS, for the fixture")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.time()
    folder = Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)

    try:
        cases = make_cases(args, parser, folder)
    except (OSError, ValueError, RuntimeError) as error:
        say(f"FAIL the cases could not be written: {error}")
        return 1
    base = cases.pop(0)

    passed = 0
    for name, paths, status, expected in cases:
        passed += run_case(name, base, paths, status, expected, args, folder)
    failed = len(cases) - passed
    say(f"{passed} passed, {failed} failed in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
