#!/usr/bin/env python3
# Floorplan check against bad layouts

import argparse
import math
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")
PIN_WRITER = Path(__file__).resolve().parent.parent / "flow" / "pin_positions.py"
sys.path.insert(0, str(CHECK.parent))
import check_floorplan  # noqa: E402

GIVEN = object()


def run_check(args, placed, final=None, config=GIVEN, pin_positions=GIVEN, macro_places=GIVEN):
    config = args.config if config is GIVEN else config
    pin_positions = args.pin_positions if pin_positions is GIVEN else pin_positions
    macro_places = args.macro_places if macro_places is GIVEN else macro_places
    command = [sys.executable, str(CHECK), "--placed", str(placed), "--floorplan", args.floorplan,
               "--config", str(config), "--layout", args.layout, "--lef", *args.lef]
    if final:
        command += ["--final", str(final)]
    if pin_positions:
        command += ["--pin-positions", str(pin_positions)]
    if macro_places:
        command += ["--macro-places", str(macro_places)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def faults(output):
    return {line for line in output.splitlines() if line.startswith("check_floorplan: FAIL ")}


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def statement_with(text, start, end, token):
    # The statement of the NETS section that holds the token.
    position = text.index(token, start, end)
    head = text.rindex("\n    - ", start, position) + 1
    tail = text.index(";", position) + 1
    return head, tail


def macro_in_keepout(text, args):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(1)), int(die.group(2))
    pattern = re.compile(r"(- \S+\.u_bits_sram_1\.u_macro \S+ \+ FIXED \( )(\d+) (\d+)( \) \w+ ;)")
    moved = (width - 400000, height - 500000)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{moved[0]} {moved[1]}{match.group(4)}", text)
    if count != 1:
        raise ValueError("macro u_bits_sram_1 not found")
    return text


def long_chain(text, args):
    # Join chain 2 behind chain 1, so that chain 1 holds both.
    start, end = nets_section(text)
    head, tail = statement_with(text, start, end, "( PIN scan_in[2] )")
    second = text[head:tail]
    loads = re.findall(r"\( (?!PIN )\S+ \S+ \)", second)
    text = text[:head] + "    - scan_in_2_open ( PIN scan_in[2] ) + USE SIGNAL ;" + text[tail:]
    start, end = nets_section(text)
    head, tail = statement_with(text, start, end, "( PIN scan_out[1] )")
    first = text[head:tail].replace("( PIN scan_out[1] )", " ".join(loads))
    return text[:head] + first + text[tail:]


def chain_ends_on_synchronizer(text, args):
    # Take the scan output of a chain from its last flop to the second stage
    # of the core reset synchronizer, which lies in that chain.
    design = check_floorplan.read_def_text(text)
    netlist = check_floorplan.Netlist(design, check_floorplan.read_lef(args.lef))
    stage = next(name for name in design["components"] if name.startswith("u_core_reset.stage_2"))
    count = len([port for port in design["pins"] if port.startswith("scan_in[")])
    chain = next(index for index in range(count)
                 if stage in check_floorplan.trace_chain(netlist, index, len(design["components"]))[0])
    token = f"( PIN scan_out[{chain}] )"
    start, end = nets_section(text)
    head, tail = statement_with(text, start, end, token)
    text = text[:head] + text[head:tail].replace(token, "") + text[tail:]
    start, end = nets_section(text)
    output = f"( {stage} Q )"
    head, tail = statement_with(text, start, end, output)
    return text[:head] + text[head:tail].replace(output, f"{output} {token}") + text[tail:]


def spare_in_use(text, args):
    # Move a spare flop's data pin from its tie net to a logic net, so that
    # it counts as a flop that no chain holds.
    match = re.search(r"\( (spare_(c\d+)_flop_\d+) D \)", text[text.index("\nNETS "):])
    if not match:
        raise ValueError("no spare flop found")
    pin = match.group(0)
    start, end = nets_section(text)
    head, tail = statement_with(text, start, end, pin)
    text = text[:head] + text[head:tail].replace(pin, "", 1) + text[tail:]
    start, end = nets_section(text)
    head, tail = statement_with(text, start, end, "( PIN scan_en )")
    return text[:head] + text[head:tail].replace("( PIN scan_en )", f"( PIN scan_en ) {pin}", 1) + text[tail:]


def keepout_unobstructed(text, args):
    # Drop the keep-out's routing obstructions, as the stock final DEF does.
    lines = [line for line in text.splitlines(keepends=True) if not line.startswith("    - LAYER ")]
    text = "".join(lines)
    count = len(re.findall(r"^    - (?:PLACEMENT|LAYER)", text[text.index("\nBLOCKAGES "):text.index("\nEND BLOCKAGES")], re.M))
    return re.sub(r"^BLOCKAGES \d+ ;", f"BLOCKAGES {count} ;", text, count=1, flags=re.M)


def wire_in_keepout(text, args):
    # Run one routed net's first segment into the middle of the keep-out.
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    inside = (int(die.group(1)) - 85000, int(die.group(2)) - 85000)
    match = re.search(r"(\+ ROUTED met\d )\( (\d+) (\d+) \) \( (\S+) (\S+) \)", text[text.index("\nNETS "):])
    if not match:
        raise ValueError("no routed segment found")
    start = text.index("\nNETS ") + match.start()
    old = match.group(0)
    new = f"{match.group(1)}( {match.group(2)} {match.group(3)} ) ( {inside[0]} * ) ( * {inside[1]} )"
    return text[:start] + new + text[start + len(old):]


def pin_moved(text, args):
    # Move the first signal pin 0.46 um along its edge.
    pins = text.index("\nPINS ")
    signal = pins + text[pins:].index("+ USE SIGNAL")
    match = re.search(r"\+ (PLACED|FIXED) \( (\d+) (\d+) \)", text[signal:])
    start = signal + match.start()
    old = match.group(0)
    new = f"+ {match.group(1)} ( {int(match.group(2)) + 460} {match.group(3)} )"
    return text[:start] + new + text[start + len(old):]


def die_too_wide(text, args):
    # Widen the die to the west, to 2,101 um, and leave the keep-out corner where it is.
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    west = int(die.group(1)) - round(2101.0 * args.design["scale"])
    return text.replace(die.group(0), f"DIEAREA ( {west} 0 ) ( {die.group(1)} {die.group(2)} )", 1)


def utilization_high(text, args):
    # Add decap cells at the centre until the utilization is three points over the target.
    design, masters = args.design, args.masters
    core = check_floorplan.core_box(design)
    keepout = check_floorplan.keepout_box(design)
    free = (core[2] - core[0]) * (core[3] - core[1]) - \
        max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    used = sum(masters[master]["size"][0] * masters[master]["size"][1]
               for master, place in design["components"].values())
    master = "sky130_fd_sc_hd__decap_12"
    width, height = masters[master]["size"]
    target = check_floorplan.PLANS[args.layout]["utilization"] + 2 * check_floorplan.UTILIZATION_TOLERANCE
    count = max(1, math.ceil((target / 100 * free - used) / (width * height)))
    scale = design["scale"]
    x = round((core[0] + core[2]) / 2 / 0.46) * round(0.46 * scale)
    y = round((core[1] + core[3]) / 2 / 2.72) * round(2.72 * scale)
    cells = "".join(f"    - extra_decap_{index} {master} + PLACED ( {x} {y} ) N ;\n" for index in range(count))
    end = text.index("END COMPONENTS")
    return text[:end] + cells + text[end:]


def macro_statement(text, wrapper):
    pattern = re.compile(rf"(- \S+\.{wrapper}\.u_macro \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+) \) (\w+) ;")
    match = pattern.search(text)
    if not match:
        raise ValueError(f"macro {wrapper} not found")
    return match


def move_macro(text, wrapper, x=None, y=None, orient=None):
    match = macro_statement(text, wrapper)
    x = match.group(2) if x is None else x
    y = match.group(3) if y is None else y
    orient = match.group(4) if orient is None else orient
    return text[:match.start()] + f"{match.group(1)}{x} {y} ) {orient} ;" + text[match.end():]


def macro_box(args, wrapper):
    name = next(name for name in args.design["components"] if name.endswith(f".{wrapper}.u_macro"))
    return check_floorplan.component_box(args.design, args.masters, name)


def to_grid(args, x=None, y=None):
    # Snap a place in um to the site grid, in database units.
    core = check_floorplan.core_box(args.design)
    scale = args.design["scale"]
    if x is not None:
        return round((core[0] + round((x - core[0]) / 0.46) * 0.46) * scale)
    return round((core[1] + round((y - core[1]) / 2.72) * 2.72) * scale)


def macro_moved(text, args):
    # Move one macro by one site, still on the grid and clear of the others.
    match = macro_statement(text, "u_coef_sram_0")
    return move_macro(text, "u_coef_sram_0", x=int(match.group(2)) + round(0.46 * args.design["scale"]))


def macro_off_grid(text, args):
    match = macro_statement(text, "u_coef_sram_0")
    return move_macro(text, "u_coef_sram_0", x=int(match.group(2)) + 100)


def macro_flipped(text, args):
    return move_macro(text, "u_coef_sram_0", orient="S")


def macro_near_edge(text, args):
    return move_macro(text, "u_coef_sram_0", x=to_grid(args, x=30.0))


def macro_outside_core(text, args):
    core = check_floorplan.core_box(args.design)
    return move_macro(text, "u_coef_sram_0", x=to_grid(args, x=core[0] - 0.92))


def macro_near_macro(text, args):
    # Leave 40 um between the first two coefficient macros.
    west = macro_box(args, "u_coef_sram_0")
    return move_macro(text, "u_coef_sram_1", x=to_grid(args, x=west[2] + 40.0))


def macro_near_keepout(text, args):
    # Hang the north bit-load macro 40 um under the keep-out, reaching 100 um under it.
    keepout = check_floorplan.keepout_box(args.design)
    box = macro_box(args, "u_bits_sram_1")
    core = check_floorplan.core_box(args.design)
    y = core[1] + int((keepout[1] - 40.0 - (box[3] - box[1]) - core[1]) / 2.72) * 2.72
    return move_macro(text, "u_bits_sram_1", x=to_grid(args, x=keepout[0] + 100.0 - (box[2] - box[0])),
                      y=to_grid(args, y=y))


def macro_renamed(text, args):
    # Rename a macro everywhere, so that the netlist still reads.
    match = macro_statement(text, "u_err_sram_1")
    name = match.group(1).split()[1]
    return text.replace(f"{name} ", f"{name}_renamed ")


def macro_added(text, args):
    match = macro_statement(text, "u_err_sram_1")
    master = match.group(1).split()[2]
    x, y = to_grid(args, x=1000.0), to_grid(args, y=1000.0)
    end = text.index("END COMPONENTS")
    return text[:end] + f"    - extra_macro {master} + FIXED ( {x} {y} ) N ;\n" + text[end:]


def unchanged(text, args):
    return text


FINAL_CASES = [
    ("keepout_unobstructed", keepout_unobstructed, ["no routing blockage over the keep-out"]),
    ("wire_in_keepout", wire_in_keepout, ["signal wires in the keep-out"]),
]

BOTH = ("base", "compact")
COMPACT = ("compact",)

# name, bad layout, faults that it must add, layouts, options of the check
CASES = [
    ("macro_in_keepout", macro_in_keepout, [r"u_bits_sram_1\.u_macro reaches into the keep-out"], BOTH, {}),
    ("long_chain", long_chain, ["over 700"], BOTH, {}),
    ("chain_ends_on_synchronizer", chain_ends_on_synchronizer, ["ends on synchronizer stage"], BOTH, {}),
    ("spare_in_use", spare_in_use, ["flops in no chain"], BOTH, {}),
    ("pin_moved", pin_moved, ["is not at its recorded position"], BOTH, {"pin_positions": "recorded"}),
    ("die_too_wide", die_too_wide, [r"die width 2101\.00 um, over the side limit of 2100\.0 um"], COMPACT, {}),
    ("utilization_high", utilization_high, [r"utilization [\d.]+%, target 61\.0%"], COMPACT, {}),
    ("macro_moved", macro_moved, [r"u_coef_sram_0\.u_macro is not at its recorded place in the placed"],
     COMPACT, {}),
    ("macro_off_grid", macro_off_grid, [r"u_coef_sram_0\.u_macro is off the placement grid"], COMPACT, {}),
    ("macro_flipped", macro_flipped, [r"u_coef_sram_0\.u_macro is S, not N or FS"], COMPACT, {}),
    ("macro_near_edge", macro_near_edge, [r"u_coef_sram_0\.u_macro is [\d.]+ um from the die edge"], COMPACT, {}),
    ("macro_outside_core", macro_outside_core, [r"u_coef_sram_0\.u_macro reaches outside the core"], COMPACT, {}),
    ("macro_near_macro", macro_near_macro,
     [r"u_coef_sram_0\.u_macro is 40\.\d+ um from \S+\.u_coef_sram_1\.u_macro"], COMPACT, {}),
    ("macro_near_keepout", macro_near_keepout, [r"u_bits_sram_1\.u_macro is [\d.]+ um from the keep-out"],
     COMPACT, {}),
    ("macro_renamed", macro_renamed,
     [r"u_err_sram_1\.u_macro of the recorded places is not in the placed", r"placed design holds macros without a recorded place: \[\S+u_err_sram_1\.u_macro_renamed"],
     COMPACT, {}),
    ("macro_added", macro_added, [r"9 macros, not 8", r"without a recorded place: \['extra_macro'\]"], COMPACT, {}),
    ("macro_places_absent", unchanged, [r"recorded macro places were not given"], COMPACT, {"macro_places": None}),
    ("settings_overridden", unchanged,
     [r"config: MACRO_CHANNEL is '40', not '60'", r"config: FLOORPLAN_UTILIZATION is '50'"], BOTH,
     {"config": "overridden"}),
]


def run_case(args, work, name, mutate, patterns, options, baseline, text, final=None):
    # A bad layout must fail with new faults that match every pattern.
    if final is None:
        placed = work / f"{name}.def"
        placed.write_text(mutate(text, args))
    else:
        placed = args.placed
        final = work / f"{name}.def"
        final.write_text(mutate(text, args))
    status, output = run_check(args, placed, final, **options)
    added = faults(output) - baseline
    found = [next((line for line in sorted(added) if re.search(pattern, line)), None) for pattern in patterns]
    missing = [pattern for pattern, line in zip(patterns, found) if line is None]
    if status == 1 and not missing:
        shown = found[0].removeprefix("check_floorplan: FAIL ")
        return f"test_check_floorplan: {name}: fails as it should ({shown[:140]})", 0
    return f"test_check_floorplan: FAIL {name}: exit {status}, not reported: {'; '.join(missing) or 'none'}", 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layout", required=True, choices=sorted(check_floorplan.PLANS))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final", help="DEF of the final routed design, for its own bad cases")
    parser.add_argument("--pin-positions", help="pin shapes that every layout must keep")
    parser.add_argument("--macro-places", help="recorded macro places")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.placed).read_text()
    args.design = check_floorplan.read_def_text(text, args.placed)
    args.masters = check_floorplan.read_lef(args.lef)
    failed = 0

    # Record the good layout's own faults, so that each case must add its own.
    status, output = run_check(args, args.placed, args.final)
    baseline = faults(output)
    print(f"test_check_floorplan: {args.layout} layout as given: exit {status}, {len(baseline)} faults")
    if status == 2:
        print("test_check_floorplan: FAIL, the check cannot read the good layout")
        return 1

    # Pins written from the good DEF stand in for a missing record.
    recorded_pins = args.pin_positions
    if not recorded_pins:
        recorded_pins = work / "pins_of_placed.txt"
        subprocess.run([sys.executable, str(PIN_WRITER), "--def", args.placed, "--title", "the placed DEF under test",
                        "--output", str(recorded_pins)], check=True, capture_output=True)
        print(f"test_check_floorplan: no recorded pin file, {recorded_pins} written from {args.placed}")

    # Settings that include the layout's own and then override two values
    overridden = work / "overridden.mk"
    overridden.write_text(f"include {Path(args.config).resolve()}\n"
                          "export MACRO_CHANNEL = 40\nexport FLOORPLAN_UTILIZATION = 50\n")

    jobs = []
    for name, mutate, patterns, layouts, options in CASES:
        if args.layout not in layouts:
            continue
        options = dict(options)
        if options.get("pin_positions") == "recorded":
            options["pin_positions"] = recorded_pins
        if options.get("config") == "overridden":
            options["config"] = overridden
        case_baseline = baseline if options.get("pin_positions", args.pin_positions) == args.pin_positions else set()
        jobs.append((name, mutate, patterns, options, case_baseline, text, None))
    if args.final:
        final_text = Path(args.final).read_text()
        for name, mutate, patterns in FINAL_CASES:
            jobs.append((name, mutate, patterns, {}, baseline, final_text, args.final))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda job: run_case(args, work, *job), jobs)
        for line, fault in results:
            print(line, flush=True)
            failed += fault

    # A settings file whose include is missing cannot be read.
    broken = work / "broken.mk"
    broken.write_text(f"include {work / 'missing.mk'}\n")
    status, output = run_check(args, args.placed, config=broken)
    if status == 2 and "cannot find the included" in output:
        print("test_check_floorplan: settings_include_missing: fails as it should")
    else:
        print(f"test_check_floorplan: FAIL settings_include_missing gave exit {status}")
        failed += 1

    # A settings line that is not understood stops the check.
    unparsed = work / "unparsed.mk"
    unparsed.write_text(f"include {Path(args.config).resolve()}\nifeq ($(MACRO_CHANNEL),60)\n"
                        "export MACRO_CHANNEL = 40\nendif\n")
    status, output = run_check(args, args.placed, config=unparsed)
    if status == 2 and "cannot parse 'ifeq" in output:
        print("test_check_floorplan: settings_unparsed: fails as it should")
    else:
        print(f"test_check_floorplan: FAIL settings_unparsed gave exit {status}")
        failed += 1

    # Without a pin file the check must say that pins were not compared.
    status, output = run_check(args, args.placed, pin_positions=None)
    if "pin positions were not compared" in output:
        print("test_check_floorplan: pin_positions_absent: says that pins were not compared")
    else:
        print(f"test_check_floorplan: FAIL pin_positions_absent: exit {status}, no notice")
        failed += 1

    # A missing input is a failure, never a pass.
    status, output = run_check(args, work / "missing.def")
    if status != 0 and "cannot read" in output:
        print("test_check_floorplan: missing input: fails as it should")
    else:
        print(f"test_check_floorplan: FAIL missing input gave exit {status}")
        failed += 1

    if failed:
        print(f"test_check_floorplan: FAIL, {failed} cases")
        return 1
    print("test_check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
