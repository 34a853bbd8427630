#!/usr/bin/env python3
"""Scan shift simulation on bad netlists"""

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import scan_shift  # noqa: E402


def rewire(text, instance, pin, net):
    """Connect one pin of one instance to another net."""
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not start:
        sys.exit(f"test_scan_shift: {instance} not found")
    end = text.index(");", start.end())
    body, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s|[^()]+?)\s*\)", f".{pin}({net})", text[start.end():end])
    if count != 1:
        sys.exit(f"test_scan_shift: {instance} has no single pin {pin}")
    return text[:start.end()] + body + text[end:]


def expect_failure(name, command, expected):
    print(f"test_scan_shift: case {name}", flush=True)
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    found = [text for text in expected if text not in run.stdout]
    if run.returncode == 0 or found:
        print(run.stdout)
        print(f"test_scan_shift: case {name} was not failed as expected (status {run.returncode}, missing {found})")
        return False
    print(f"test_scan_shift: case {name} failed as expected: {run.stdout.strip().splitlines()[-1]}", flush=True)
    return True


def expect_success(name, command):
    print(f"test_scan_shift: case {name}", flush=True)
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        print(run.stdout)
        print(f"test_scan_shift: case {name} failed (status {run.returncode})")
        return False
    print(f"test_scan_shift: case {name} passed: {run.stdout.strip().splitlines()[-1]}", flush=True)
    return True


def swap_flops(text, chain, position):
    """Swap one flop of a chain description with the next one."""
    lines = text.splitlines()
    header = next((number for number, line in enumerate(lines) if line.startswith(f"chain {chain} ")), None)
    if header is None:
        sys.exit(f"test_scan_shift: the description has no chain {chain}")
    first = header + position
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--simulator", required=True)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    if not arguments.netlist.is_file():
        sys.exit(f"test_scan_shift: netlist {arguments.netlist} is missing")

    # pick a flop in the middle of two chains
    text = arguments.netlist.read_text()
    netlist = scan_shift.Netlist(arguments.netlist)
    traced, _ = scan_shift.trace_chains(netlist, 11)
    cut_flop = traced[3][0][len(traced[3][0]) // 2]
    held_flop = traced[5][0][len(traced[5][0]) // 3]
    spare_flop = next((name for name in sorted(netlist.cell) if scan_shift.unused_spare(netlist, name)), None)
    if spare_flop is None:
        sys.exit("test_scan_shift: the netlist has no unused spare flop")

    def run(name, netlist_path, expected):
        command = [sys.executable, str(HERE / "scan_shift.py"), "--netlist", str(netlist_path),
                   "--work", str(arguments.work / name), "--simulator", arguments.simulator]
        return expect_failure(name, command, expected)

    # write the bad netlists
    cut = arguments.work / "cut.v"
    cut.write_text(rewire(text, cut_flop, "SCD", "1'b0"))
    held = arguments.work / "held.v"
    held.write_text(rewire(text, held_flop, "SCE", "1'b0"))
    spare = arguments.work / "spare.v"
    spare.write_text(rewire(text, spare_flop, "D", netlist.pins[cut_flop]["SCE"]))

    results = [
        run("missing", arguments.work / "no_such_netlist.v", ["is missing"]),
        run("cut", cut, ["chain 3 breaks", "chain 3: the pattern never came out"]),
        # The held flop loads its functional input, which may come from
        # another flop of the chain, so the pattern either never comes out
        # or comes out after the wrong count.
        run("held", held, ["chain 5:", "chains do not shift as the netlist says"]),
        run("spare", spare, ["scan flops are in no chain"]),
    ]

    # write the chain description and compare it with the netlist unchanged
    description = arguments.work / "chains.txt"
    describe = [sys.executable, str(HERE / "scan_shift.py"), "--netlist", str(arguments.netlist)]
    if not (expect_success("write-chains", describe + ["--write-chains", str(description)])
            and expect_success("check-chains", describe + ["--check-chains", str(description)])):
        print("test_scan_shift: FAIL, the chain description of the netlist as it stands was refused")
        return 1

    # swap two flops in the middle of chain 7
    position = len(traced[7][0]) // 2
    swapped = arguments.work / "chains_swapped.txt"
    swapped.write_text(swap_flops(description.read_text(), 7, position))
    results.append(expect_failure("swapped", describe + ["--check-chains", str(swapped)],
                                  [f"chain 7 flop {position} is {scan_shift.plain(traced[7][0][position])}"]))

    if not all(results):
        print(f"test_scan_shift: FAIL, {results.count(False)} of {len(results)} bad cases passed")
        return 1
    print(f"test_scan_shift: PASS, all {len(results)} bad cases failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
