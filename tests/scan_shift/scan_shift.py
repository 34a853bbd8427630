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


def chain_count(netlist):
    """Chains in the netlist, from the width of its scan_in port."""
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        return None
    width = netlist.ports["scan_in"][1]
    return int(re.match(r"\[(\d+):0\]", width).group(1)) + 1 if width else 1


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


class DescriptionError(Exception):
    pass


def plain(name):
    """An instance name without the netlist's escape character."""
    return name[1:] if name.startswith("\\") else name


def held_inverted(netlist, chain):
    """For each flop of a chain, whether it holds the complement of the bit shifted in at scan_in."""
    inverted = False
    polarity = []
    for name in chain:
        _, _, flipped = netlist.source(netlist.pins[name].get("SCD"))
        inverted ^= flipped
        polarity.append(inverted)
    return polarity


def describe_chains(netlist, traced):
    """Chains as the description gives them: index, clock, ports, polarity and flops in shift order."""
    chains = []
    for index, (chain, inverted, fault) in enumerate(traced):
        if fault:
            raise DescriptionError(f"chain {index} {fault}")
        domains = sorted({clock_of(netlist, flop) for flop in chain})
        if len(domains) != 1 or domains[0] not in ("afe_clk", "core_clk"):
            raise DescriptionError(f"chain {index} is clocked from {domains}")
        chains.append({"index": index, "clock": domains[0], "length": len(chain),
                       "ports": (f"scan_in[{index}]", f"scan_out[{index}]"), "inverted": inverted,
                       "flops": list(zip(map(plain, chain), held_inverted(netlist, chain)))})
    return chains


def netlist_chains(path):
    """Read a netlist and trace its chains for the description."""
    if not path.is_file():
        raise DescriptionError(f"netlist {path} is missing")
    netlist = Netlist(path)
    chains = chain_count(netlist)
    if chains is None:
        raise DescriptionError(f"netlist {path} has no scan_in or scan_out port")
    traced, _ = trace_chains(netlist, chains)
    return describe_chains(netlist, traced)


def write_chains(path, chains, source):
    lines = [f"# Scan chains in shift order, generated by tests/scan_shift/scan_shift.py from {source}"]
    for chain in chains:
        polarity = " inverting" if chain["inverted"] else ""
        lines.append("")
        lines.append(f"chain {chain['index']} {chain['clock']} {chain['length']} {' '.join(chain['ports'])}{polarity}")
        lines += [name + (" inverted" if inverted else "") for name, inverted in chain["flops"]]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def read_chains(path):
    """Chains of a description, which fails on any line that it cannot read."""
    if not path.is_file():
        raise DescriptionError(f"description {path} is missing")
    header = re.compile(r"chain (\d+) (\S+) (\d+) (scan_in\[\d+\]) (scan_out\[\d+\])( inverting)?")
    flop = re.compile(r"(\S+)( inverted)?")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not line or line.startswith("#"):
            continue
        match = header.fullmatch(line)
        if match:
            index = int(match.group(1))
            chains.append({"index": index, "clock": match.group(2), "length": int(match.group(3)),
                           "ports": (match.group(4), match.group(5)), "inverted": bool(match.group(6)),
                           "flops": [], "line": number})
            continue
        match = flop.fullmatch(line)
        if not match or not chains:
            raise DescriptionError(f"{path} line {number} is neither a chain nor a flop: {line!r}")
        chains[-1]["flops"].append((match.group(1), bool(match.group(2))))
    if not chains:
        raise DescriptionError(f"{path} describes no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise DescriptionError(f"{path} line {chain['line']} gives chain {chain['index']} {chain['length']} "
                                   f"flops but lists {len(chain['flops'])}")
    return chains


def compare_chains(traced, described):
    """The first difference between the netlist's chains and a description, or None."""
    described_by_index = {}
    for chain in described:
        if chain["index"] in described_by_index:
            return f"chain {chain['index']} is described twice"
        described_by_index[chain["index"]] = chain
    extra = sorted(set(described_by_index) - {chain["index"] for chain in traced})
    if [chain["index"] for chain in described] != sorted(described_by_index):
        return "the chains are not described in order of their index"
    for actual in traced:
        index = actual["index"]
        given = described_by_index.get(index)
        if given is None:
            return f"chain {index} is missing from the description"
        if given["clock"] != actual["clock"]:
            return (f"chain {index} is clocked by {given['clock']} in the description "
                    f"and {actual['clock']} in the netlist")
        if given["ports"] != actual["ports"]:
            return f"chain {index} runs from {' to '.join(given['ports'])} in the description"
        position = next((number for number, (first, second) in enumerate(zip(given["flops"], actual["flops"]), 1)
                         if first[0] != second[0]), None)
        if given["length"] != actual["length"]:
            where = ""
            if position is not None:
                where = (f", first differing at flop {position} ({given['flops'][position - 1][0]} "
                         f"in the description, {actual['flops'][position - 1][0]} in the netlist)")
            return (f"chain {index} holds {given['length']} flops in the description "
                    f"and {actual['length']} in the netlist{where}")
        if position is not None:
            return (f"chain {index} flop {position} is {given['flops'][position - 1][0]} in the description "
                    f"and {actual['flops'][position - 1][0]} in the netlist")
        position = next((number for number, (first, second) in enumerate(zip(given["flops"], actual["flops"]), 1)
                         if first[1] != second[1]), None)
        if position is not None:
            return f"chain {index} flop {position} has the wrong polarity in the description"
        if given["inverted"] != actual["inverted"]:
            return f"chain {index} has the wrong polarity in the description"
    if extra:
        return f"chain {extra[0]} is in the description but not in the netlist"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, help="folder of the simulation")
    parser.add_argument("--simulator",
                        help="command with {top} and {files}, which runs a bench from a file list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--write-chains", type=pathlib.Path, metavar="FILE",
                        help="write the chains in shift order as traced, instead of simulating")
    parser.add_argument("--check-chains", type=pathlib.Path, metavar="FILE",
                        help="compare a chain description with the traced chains, instead of simulating")
    arguments = parser.parse_args()
    describing = arguments.write_chains or arguments.check_chains
    if not describing and (arguments.work is None or arguments.simulator is None):
        parser.error("the shift simulation needs --work and --simulator")
    started = time.monotonic()

    # read and trace the netlist
    if not arguments.netlist.is_file():
        fail(f"netlist {arguments.netlist} is missing")
    netlist = Netlist(arguments.netlist)
    chains = chain_count(netlist)
    if chains is None:
        fail("the netlist has no scan_in or scan_out port")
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

    # write or compare the description
    if describing:
        if errors:
            fail(f"{errors} faults in the chains, so no description is written or compared")
        try:
            found = describe_chains(netlist, traced)
            if arguments.write_chains:
                write_chains(arguments.write_chains, found, arguments.netlist)
                log(f"wrote {len(found)} chains, {sum(chain['length'] for chain in found)} flops in shift order, "
                    f"to {arguments.write_chains}")
            if arguments.check_chains:
                log(f"comparing {arguments.check_chains} with the netlist")
                difference = compare_chains(found, read_chains(arguments.check_chains))
                if difference:
                    fail(f"the description differs from the netlist: {difference}")
                log("PASS, the description gives every chain's clock, length, polarity and flops in shift order")
        except DescriptionError as problem:
            fail(str(problem))
        return 0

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
