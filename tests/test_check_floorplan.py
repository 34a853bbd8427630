#!/usr/bin/env python3
# Floorplan check against bad layouts

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")
sys.path.insert(0, str(CHECK.parent))
import check_floorplan  # noqa: E402


def run_check(placed, args, final=None):
    command = [sys.executable, str(CHECK), "--placed", str(placed), "--floorplan", args.floorplan,
               "--config", args.config, "--lef", *args.lef]
    if final:
        command += ["--final", str(final)]
    if args.pin_positions:
        command += ["--pin-positions", args.pin_positions]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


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
    if not args.pin_positions:
        raise ValueError("no recorded pin positions to hold the layout to")
    pins = text.index("\nPINS ")
    signal = pins + text[pins:].index("+ USE SIGNAL")
    match = re.search(r"\+ (PLACED|FIXED) \( (\d+) (\d+) \)", text[signal:])
    start = signal + match.start()
    old = match.group(0)
    new = f"+ {match.group(1)} ( {int(match.group(2)) + 460} {match.group(3)} )"
    return text[:start] + new + text[start + len(old):]


FINAL_CASES = [
    ("keepout_unobstructed", keepout_unobstructed, "no routing blockage over the keep-out"),
    ("wire_in_keepout", wire_in_keepout, "signal wires in the keep-out"),
]

CASES = [
    ("macro_in_keepout", macro_in_keepout, "reaches into the keep-out"),
    ("long_chain", long_chain, "over 700"),
    ("chain_ends_on_synchronizer", chain_ends_on_synchronizer, "ends on synchronizer stage"),
    ("spare_in_use", spare_in_use, "flops in no chain"),
    ("pin_moved", pin_moved, "is not at its recorded position"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final", help="DEF of the final routed design, for its own bad cases")
    parser.add_argument("--pin-positions", help="pin shapes that every layout must keep")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.placed).read_text()
    failed = 0

    # Each bad layout must fail with its own fault named.
    for name, mutate, expected in CASES:
        placed = work / f"{name}.def"
        placed.write_text(mutate(text, args))
        status, output = run_check(placed, args)
        if status == 1 and expected in output:
            print(f"test_check_floorplan: {name}: fails as it should ({expected})")
        else:
            print(f"test_check_floorplan: FAIL {name}: exit {status}, '{expected}' not reported")
            failed += 1

    # Each bad final layout must fail with its own fault named.
    if args.final:
        final_text = Path(args.final).read_text()
        for name, mutate, expected in FINAL_CASES:
            final = work / f"{name}.def"
            final.write_text(mutate(final_text, args))
            status, output = run_check(args.placed, args, final)
            if status == 1 and expected in output:
                print(f"test_check_floorplan: {name}: fails as it should ({expected})")
            else:
                print(f"test_check_floorplan: FAIL {name}: exit {status}, '{expected}' not reported")
                failed += 1

    # A missing input is a failure, never a pass.
    status, output = run_check(work / "missing.def", args)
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
