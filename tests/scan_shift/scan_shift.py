#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import pathlib
import re
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))

import gate_simulation  # noqa: E402

CHAIN_LIMIT = 700
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"__s(df|edf)[a-z]+_\d+$")
EXTRA_CYCLES = 200
TIME_LIMIT = 900


def fail(message):
    print(f"scan_shift: FAIL {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"scan_shift: {message}", flush=True)


class Netlist:
    """Instances of a flat structural netlist, with the driver of each net"""

    def __init__(self, path):
        text = path.read_text()
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                self.ports[name.strip()] = (direction, width)
        self.cell = {}
        self.pins = {}
        self.driver = {}
        statement = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]+?)\s*\)")
        for cell, name, body in statement.findall(text):
            name = name.strip()
            pins = {pin: net.strip() for pin, net in connection.findall(body)}
            self.cell[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def source(self, net):
        """Follow a net back through buffers and inverters: (instance, pin, inverted) or the port."""
        inverted = False
        for _ in range(256):
            if net not in self.driver:
                return None, net, inverted
            name, pin = self.driver[net]
            cell = self.cell[name]
            if BUFFER.search(cell) or INVERTER.search(cell):
                inverted ^= bool(INVERTER.search(cell))
                net = self.pins[name].get("A")
                continue
            return name, pin, inverted
        return None, None, inverted


def unused_spare(netlist, name):
    """A spare flop of the pool, with every pin but Q on its cluster's tie net"""
    match = re.fullmatch(r"spare_(c\d+)_flop_\d+", name)
    if not match:
        return False
    nets = {net for pin, net in netlist.pins[name].items() if pin not in ("Q", "Q_N", "VPWR", "VGND", "VPB", "VNB")}
    return nets == {f"spare_{match.group(1)}_lo"}


def trace_chains(netlist, chains):
    """Walk each chain back from its scan output: its flops from the scan input on, its polarity and any fault."""
    flops = {name for name, cell in netlist.cell.items() if SCAN_FLOP.search(cell) and not unused_spare(netlist, name)}
    spares = [name for name, cell in netlist.cell.items() if SCAN_FLOP.search(cell) and unused_spare(netlist, name)]
    log(f"{len(spares)} unused spare flops, tied off and outside the chains")
    found = []
    owner = {}
    for index in range(chains):
        net = f"scan_out[{index}]"
        chain = []
        inverted = False
        fault = None
        while fault is None:
            name, pin, flipped = netlist.source(net)
            inverted ^= flipped
            if name is None:
                if pin != f"scan_in[{index}]":
                    fault = f"breaks {len(chain)} flops before its output, at net {pin}"
                break
            if name not in flops or pin != "Q":
                fault = f"reaches {netlist.cell[name]} {name} pin {pin}, not a scan flop's Q"
            elif name in owner:
                fault = f"takes {name} of chain {owner[name]}"
            else:
                owner[name] = index
                chain.append(name)
                net = netlist.pins[name].get("SCD")
        chain.reverse()
        found.append((chain, inverted, fault))
    missing = sorted(flops - set(owner))
    return found, missing


def clock_of(netlist, flop):
    """The clock port of a flop, through buffers, inverters and clock gates."""
    net = netlist.pins[flop].get("CLK")
    for _ in range(64):
        name, pin, _ = netlist.source(net)
        if name is None:
            return pin
        if "__sdlclkp_" not in netlist.cell[name]:
            return f"{netlist.cell[name]} {name}"
        net = netlist.pins[name].get("CLK")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {top} and {files}, which runs a bench from a file list")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.monotonic()

    # read and trace the netlist
    if not arguments.netlist.is_file():
        fail(f"netlist {arguments.netlist} is missing")
    netlist = Netlist(arguments.netlist)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        fail("the netlist has no scan_in or scan_out port")
    width = netlist.ports["scan_in"][1]
    chains = int(re.match(r"\[(\d+):0\]", width).group(1)) + 1 if width else 1
    traced, missing = trace_chains(netlist, chains)
    errors = 0
    log(f"{len(netlist.cell)} cells, {sum(len(chain) for chain, _, _ in traced)} scan flops in {chains} chains")
    for index, (chain, inverted, fault) in enumerate(traced):
        if fault:
            print(f"scan_shift: chain {index} {fault}", flush=True)
            errors += 1
            continue
        domains = sorted({clock_of(netlist, flop) for flop in chain})
        polarity = "inverting" if inverted else "true"
        log(f"chain {index}: {len(chain)} flops, {'/'.join(map(str, domains))}, {polarity}")
        if len(chain) > CHAIN_LIMIT:
            print(f"scan_shift: chain {index} holds {len(chain)} flops, over {CHAIN_LIMIT}", flush=True)
            errors += 1
        if len(domains) != 1 or domains[0] not in ("afe_clk", "core_clk"):
            print(f"scan_shift: chain {index} is clocked from {domains}", flush=True)
            errors += 1
        if index == 0 and domains != ["afe_clk"]:
            print("scan_shift: chain 0 is not the afe_clk chain", flush=True)
            errors += 1
    if missing:
        print(f"scan_shift: {len(missing)} scan flops are in no chain, such as {missing[0]}", flush=True)
        errors += 1
    longest = max([len(chain) for chain, _, fault in traced if not fault] + [CHAIN_LIMIT])

    # simulate the shift
    cycles = longest + EXTRA_CYCLES
    log(f"shifting {cycles} cycles through {chains} chains")
    try:
        status, output = gate_simulation.simulate(
            arguments.simulator, "scan_shift_tb", [arguments.netlist, HERE / "scan_shift_tb.sv"], arguments.work,
            defines=[f"SCAN_CHAINS={chains}"], plusargs=[f"+cycles={cycles}", f"+seed={arguments.seed}"],
            time_limit=TIME_LIMIT)
    except gate_simulation.SimulationError as problem:
        fail(str(problem))
    measured = {}
    for line in output.splitlines():
        if line.startswith("CHAIN "):
            print(f"  {line}", flush=True)
            fields = line.split()
            if fields[3] != "none":
                measured[int(fields[1])] = (int(fields[3]), fields[4] == "inverting")
    if status != 0 or "SHIFT DONE" not in output:
        print("\n".join(output.splitlines()[-20:]))
        fail(f"the simulation ended with status {status}, log in {arguments.work / 'simulation.log'}")

    # compare the simulated lengths with the netlist
    for index, (chain, inverted, fault) in enumerate(traced):
        if index not in measured:
            print(f"scan_shift: chain {index}: the pattern never came out", flush=True)
            errors += 1
        elif not fault and measured[index] != (len(chain), inverted):
            shifted = f"{measured[index][0]} cycles{', inverted' if measured[index][1] else ''}"
            expected = f"{len(chain)} flops{', inverting' if inverted else ''}"
            print(f"scan_shift: chain {index}: {shifted}, the netlist holds {expected}", flush=True)
            errors += 1
    seconds = time.monotonic() - started
    if errors:
        fail(f"{errors} of {chains} chains do not shift as the netlist says ({seconds:.0f} s)")
    log(f"PASS, every chain shifts its pattern out after exactly its length ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
