#!/usr/bin/env python3
"""SRAM wrapper clock gate bench"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import threading
import time

HERE = pathlib.Path(__file__).resolve().parent
TOP = HERE.parent.parent
BENCH = "macro_gate_tb"
TIME_LIMIT = 120

# wrapper, its define in the bench, and its macro
WRAPPERS = {
    "sram_512x32": ("SRAM_512X32", "sky130_sram_2kbyte_1rw1r_32x512_8"),
    "sram_1024x8": ("SRAM_1024X8", "sky130_sram_1kbyte_1rw1r_8x1024_8"),
}

# Changes of the wrappers that the bench must catch: the wrappers changed,
# the line after which the change is looked for (or None for the whole
# file), the line as it stands without its indent, and its change.
BOTH = tuple(WRAPPERS)
FAULTS = (
    ("write gate enable tied high", BOTH,
     "clock_gate u_write_gate (", ".enable      (!write_select_n),", ".enable      (1'b1),"),
    ("read gate enable tied high (sign-off's mutant 16 of the default draw)", BOTH,
     "clock_gate u_read_gate (", ".enable      (!read_select_n),", ".enable      (1'b1),"),
    ("read gate enabled by write_enable", BOTH,
     "clock_gate u_read_gate (", ".enable      (!read_select_n),", ".enable      (write_enable),"),
    ("write gate test enable tied low", BOTH,
     "clock_gate u_write_gate (", ".test_enable (scan_en),", ".test_enable (1'b0),"),
    ("read gate test enable tied low", BOTH,
     "clock_gate u_read_gate (", ".test_enable (scan_en),", ".test_enable (1'b0),"),
    ("clk1 from the ungated clock", BOTH,
     None, ".clk1   (read_clk),", ".clk1   (clk),"),
    ("write port selected in scan mode", BOTH,
     None, ".csb0   (write_select_n),", ".csb0   (!write_enable),"),
    ("read data captured at the falling edge", BOTH,
     None, "always_ff @(posedge clk) begin", "always_ff @(negedge clk) begin"),
    ("read port selected in every cycle (sign-off's mutants 12 of the default draw and 103 of seed 2)", BOTH,
     None, "assign read_select_n  = !read_enable || scan_mode;", "assign read_select_n  = !1'b1 || scan_mode;"),
    ("write mask tied to all bytes", ("sram_512x32",),
     None, ".wmask0 (write_mask),", ".wmask0 (4'b1111),"),
)


class BenchError(Exception):
    pass


def log(message):
    print(f"macro_gate: {message}", flush=True)


def kit_models(wrapper):
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    cells = kit / "sky130_fd_sc_hd" / "verilog"
    macro = kit / "sky130_sram_macros" / "verilog" / f"{WRAPPERS[wrapper][1]}.v"
    models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v", macro]
    for path in models:
        if not path.is_file():
            raise BenchError(f"no kit model {path}")
    return models


def simulate(simulator, work, wrapper, source, seed, cycles, echo=True):
    """Run the bench on one wrapper and return its status and output."""
    work.mkdir(parents=True, exist_ok=True)
    lines = [str(HERE / "macro_gate_tb.sv"), str(TOP / "rtl" / "clock_gate.sv"), str(source)]
    lines += ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+define+{WRAPPERS[wrapper][0]}"]
    lines += [f"-v {path}" for path in kit_models(wrapper)]
    lines += [f"+seed={seed}", f"+cycles={cycles}"]
    file_list = work / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    command = [word.format(files=file_list, top=BENCH, seed=seed) for word in shlex.split(simulator)]
    log(f"{wrapper} seed {seed}: {' '.join(command)}")
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as problem:
        raise BenchError(f"{wrapper} seed {seed}: the simulator could not run: {problem}") from problem

    # show the bench's own lines as they come
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(TIME_LIMIT, stop)
    timer.start()
    output = []
    for line in process.stdout:
        output.append(line)
        if echo and line.startswith(("macro_gate:", "MISMATCH", "MACRO GATE")):
            print(f"  {line.rstrip()}", flush=True)
    status = process.wait()
    timer.cancel()
    (work / "simulation.log").write_text("".join(output))
    if expired.is_set():
        raise BenchError(f"{wrapper} seed {seed}: no end after {TIME_LIMIT} s")
    return status, "".join(output)


def verdict(status, output):
    """PASS only on a zero exit with the bench's PASS line and no FAIL line"""
    passed = re.search(r"^MACRO GATE PASS.*$", output, re.MULTILINE)
    failed = re.search(r"^MACRO GATE FAIL.*$", output, re.MULTILINE)
    if status == 0 and passed and not failed:
        return True, passed.group(0)
    return False, failed.group(0) if failed else f"status {status}, no verdict line"


def run_bench(arguments):
    failed = []
    for wrapper in arguments.wrappers:
        for seed in arguments.seeds:
            started = time.monotonic()
            status, output = simulate(arguments.simulator, arguments.work / wrapper / f"seed_{seed}", wrapper,
                                      TOP / "rtl" / f"{wrapper}.sv", seed, arguments.cycles)
            passed, line = verdict(status, output)
            seconds = time.monotonic() - started
            if passed:
                log(f"{wrapper} seed {seed}: PASS ({seconds:.0f} s)")
            else:
                log(f"{wrapper} seed {seed}: FAIL, {line} ({seconds:.0f} s)")
                failed.append(f"{wrapper} seed {seed}")
    runs = len(arguments.wrappers) * len(arguments.seeds)
    if failed:
        raise BenchError(f"{len(failed)} of {runs} runs failed ({', '.join(failed)})")
    return runs


def changed_copy(source, anchor, original, changed):
    """The wrapper's text with one line changed, and that line's number"""
    lines = source.read_text().splitlines(keepends=True)
    start = 0
    if anchor is not None:
        anchors = [position for position, line in enumerate(lines) if line.strip() == anchor]
        if len(anchors) != 1:
            raise BenchError(f"'{anchor}' is found {len(anchors)} times in {source}")
        start = anchors[0] + 1
    matches = [position for position in range(start, len(lines)) if lines[position].strip() == original]
    if not matches or (anchor is None and len(matches) != 1):
        raise BenchError(f"'{original}' is found {len(matches)} times in {source}")
    position = matches[0]
    indent = lines[position][:len(lines[position]) - len(lines[position].lstrip())]
    lines[position] = indent + changed + "\n"
    return "".join(lines), position + 1


def run_faults(arguments):
    """Each changed copy of a wrapper must make the bench fail."""
    seed = arguments.seeds[0]

    # The unchanged wrappers must pass, or a failing change proves nothing.
    for wrapper in arguments.wrappers:
        started = time.monotonic()
        status, output = simulate(arguments.simulator, arguments.work / "unchanged" / wrapper, wrapper,
                                  TOP / "rtl" / f"{wrapper}.sv", seed, arguments.cycles, echo=False)
        passed, line = verdict(status, output)
        if not passed:
            raise BenchError(f"the unchanged {wrapper} fails the bench, so no change can be judged: {line}")
        log(f"unchanged {wrapper}: PASS ({time.monotonic() - started:.0f} s)")

    survivors = []
    copies = 0
    for number, (name, wrappers, anchor, original, changed) in enumerate(FAULTS, 1):
        for wrapper in wrappers:
            if wrapper not in arguments.wrappers:
                continue
            started = time.monotonic()
            work = arguments.work / f"fault_{number}" / wrapper
            work.mkdir(parents=True, exist_ok=True)
            text, line_number = changed_copy(TOP / "rtl" / f"{wrapper}.sv", anchor, original, changed)
            faulty = work / f"{wrapper}.sv"
            faulty.write_text(text)
            log(f"fault {number} ({name}): line {line_number} of {wrapper}.sv changed")
            status, output = simulate(arguments.simulator, work, wrapper, faulty, seed, arguments.cycles,
                                      echo=False)
            passed, line = verdict(status, output)
            first = re.search(r"^MISMATCH.*$", output, re.MULTILINE)
            copies += 1
            if passed or status == 0:
                log(f"fault {number} ({name}) in {wrapper}: NOT caught, the bench passed it")
                survivors.append(f"{number} in {wrapper}")
                continue

            # A copy that does not build proves nothing about the checks.
            if not line.startswith("MACRO GATE FAIL"):
                raise BenchError(f"fault {number} ({name}) in {wrapper}: the bench did not run to its end ({line}), "
                                 f"see {work / 'simulation.log'}")
            log(f"fault {number} ({name}) in {wrapper}: caught ({time.monotonic() - started:.0f} s)")
            print(f"  {line}", flush=True)
            if first:
                print(f"  first: {first.group(0)}", flush=True)
    if survivors:
        raise BenchError(f"{len(survivors)} of {copies} changed copies pass the bench (faults {', '.join(survivors)})")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {seed}, which compiles and runs a bench from a file list")
    parser.add_argument("--work", type=pathlib.Path, default=TOP / "build" / "macro_gate")
    parser.add_argument("--wrappers", type=lambda text: text.split(","), default=list(WRAPPERS))
    parser.add_argument("--seeds", type=lambda text: [int(word) for word in text.split(",")], default=[1, 2, 3])
    parser.add_argument("--cycles", type=int, default=3000, help="random cycles after the fill")
    parser.add_argument("--fault", action="store_true", help="run the bench on each changed copy of the wrappers")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        unknown = [name for name in arguments.wrappers if name not in WRAPPERS]
        if unknown:
            raise BenchError(f"no wrapper {', '.join(unknown)}")
        if not arguments.simulator.strip():
            raise BenchError("no simulator command given")
        arguments.work = arguments.work.resolve()
        arguments.work.mkdir(parents=True, exist_ok=True)
        if arguments.fault:
            count = run_faults(arguments)
            log(f"PASS, all {count} changed copies of the wrappers fail the bench "
                f"({time.monotonic() - started:.0f} s)")
        else:
            runs = run_bench(arguments)
            log(f"PASS, {runs} runs on {len(arguments.wrappers)} wrappers ({time.monotonic() - started:.0f} s)")
    except BenchError as problem:
        log(f"FAIL {problem} ({time.monotonic() - started:.0f} s)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
