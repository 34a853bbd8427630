#!/usr/bin/env python3
"""Slope estimator bench against release 1.1"""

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
BENCH = "estimator_tb"
TESTS = ("random", "full", "weight", "denominator", "numerator", "absent", "degenerate", "reset")
LATENCY_LIMIT = 18
TIME_LIMIT = 300

# Solves that each test gives by construction. The random test gives one a
# symbol.
SOLVES = {"full": 6, "weight": 24, "denominator": 27, "numerator": 26, "absent": 16, "degenerate": 12, "reset": 6}

# Single-line changes of the estimator that the bench must catch: the line as
# it stands in rtl/slope_estimator.sv, without its indent, and its change.
FAULTS = (
    ("denominator minimum at 2**17",
     "denom_low   <= (denominator[51:16] == 36'd0);",
     "denom_low   <= (denominator[51:17] == 35'd0);"),
    ("rounding half of rnd() dropped",
     ": step[PASS_X1]                   ? 78'sd1 <<< (drift_shift - 6'd1)",
     ": step[PASS_X1]                   ? 78'sd0"),
    ("saturation values swapped",
     "solve_delta <= drift[76] ? 32'h80000000 : 32'h7fffffff;",
     "solve_delta <= drift[76] ? 32'h7fffffff : 32'h80000000;"),
    ("overflow mask without the output's sign bit",
     "above_output[bit_index] = (bit_index >= int'(drift_shift) + 31);",
     "above_output[bit_index] = (bit_index > int'(drift_shift) + 31);"),
    ("bit 3 of the shift stuck at 1 in the overflow mask",
     "above_output[bit_index] = (bit_index >= int'(drift_shift) + 31);",
     "above_output[bit_index] = (bit_index >= int'(drift_shift | 6'd8) + 31);"),
)


class BenchError(Exception):
    pass


def log(message):
    print(f"estimator: {message}", flush=True)


def kit_models():
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    cells = kit / "sky130_fd_sc_hd" / "verilog"
    models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for path in models:
        if not path.is_file():
            raise BenchError(f"no cell model {path}")
    return models


def estimator_sources(rtl, estimator):
    """The estimator and every module and package below it, from the RTL folder"""
    declared = {}
    for path in sorted(rtl.glob("*.sv")):
        for name in re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.MULTILINE):
            declared[name] = path
    declared["slope_estimator"] = estimator
    sources = []
    pending = ["slope_estimator"]
    while pending:
        path = declared[pending.pop()]
        if path in sources:
            continue
        sources.append(path)
        text = path.read_text()
        used = re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.MULTILINE) + re.findall(r"\b(\w+)::", text)
        pending += [name for name in used if name in declared and declared[name] not in sources]
    return sources


def check_reference(work):
    """The committed release 1.1 copy must be what its script writes."""
    fresh = work / "reference"
    run = subprocess.run([str(HERE / "make_reference.sh"), str(fresh)], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        raise BenchError(f"make_reference.sh failed: {run.stdout.strip()}")
    references = sorted((HERE / "reference").glob("*_1_1.sv"))
    if len(references) != 3:
        raise BenchError(f"{len(references)} reference files in {HERE / 'reference'}, 3 expected")
    for path in references:
        if path.read_text() != (fresh / path.name).read_text():
            raise BenchError(f"{path} differs from what make_reference.sh writes")
    return references


def simulate(simulator, work, sources, seed, tests, symbols, echo=True, time_limit=TIME_LIMIT):
    """Run the bench once and return its own lines."""
    work.mkdir(parents=True, exist_ok=True)
    lines = [str(HERE / "estimator_tb.sv")] + [str(path) for path in sources]
    lines += ["+define+FUNCTIONAL", "+define+UNIT_DELAY="] + [f"-v {path}" for path in kit_models()]
    lines += [f"+seed={seed}", f"+test={','.join(tests)}", f"+symbols={symbols}"]
    file_list = work / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    command = [word.format(files=file_list, top=BENCH, seed=seed) for word in shlex.split(simulator)]
    log(f"seed {seed}: {' '.join(command)}")
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as problem:
        raise BenchError(f"seed {seed}: the simulator could not run: {problem}") from problem

    # show the bench's own lines as they come
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(time_limit, stop)
    timer.start()
    output = []
    for line in process.stdout:
        output.append(line)
        if echo and line.startswith(("estimator: test", "MISMATCH", "  ", "ERROR")):
            print(f"  {line.rstrip()}", flush=True)
    status = process.wait()
    timer.cancel()
    (work / "simulation.log").write_text("".join(output))
    if expired.is_set():
        raise BenchError(f"seed {seed}: no end after {time_limit} s")
    return status, "".join(output)


def judge(status, output, seed, tests, symbols):
    """Solve counts and latency figures of one passing run"""
    counts = {name: int(count) for name, count in re.findall(r"^SOLVES (\w+) (\d+)$", output, re.MULTILINE)}
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", output, re.MULTILINE))
    if status != 0 or not re.search(r"^ESTIMATOR PASS", output, re.MULTILINE):
        summary = re.search(r"^ESTIMATOR FAIL.*$", output, re.MULTILINE)
        raise BenchError(f"seed {seed}: status {status}, {summary.group(0) if summary else 'no PASS summary'}")
    for name in tests:
        expected = symbols if name == "random" else SOLVES[name]
        if counts.get(name, 0) < expected:
            raise BenchError(f"seed {seed}: test {name} gave {counts.get(name, 0)} solves, {expected} expected")
    if "solve_latency" not in figures or "solve_latency_1_1" not in figures:
        raise BenchError(f"seed {seed}: no latency figures")
    if int(figures["solve_latency"]) > LATENCY_LIMIT:
        raise BenchError(f"seed {seed}: solve latency {figures['solve_latency']} cycles, limit {LATENCY_LIMIT}")
    return sum(counts.values()), figures


def run_bench(arguments, sources):
    total = 0
    seen = None
    failed = []
    for seed in arguments.seeds:
        started = time.monotonic()
        work = arguments.work / f"seed_{seed}"
        try:
            status, output = simulate(arguments.simulator, work, sources, seed, arguments.tests, arguments.symbols,
                                      time_limit=arguments.time_limit)
            solves, figures = judge(status, output, seed, arguments.tests, arguments.symbols)
            if seen is not None and figures != seen:
                raise BenchError(f"seed {seed}: latency figures {figures} differ from {seen}")
        except BenchError as problem:
            log(f"FAIL {problem} ({time.monotonic() - started:.0f} s)")
            failed.append(seed)
            continue
        if seen is None:
            for name, value in sorted(figures.items()):
                print(f"FIGURE {name} {value}", flush=True)
        seen = figures
        total += solves
        log(f"seed {seed}: PASS, {solves} solves compared ({time.monotonic() - started:.0f} s)")
    if failed:
        raise BenchError(f"{len(failed)} of {len(arguments.seeds)} runs failed (seeds {', '.join(map(str, failed))})")
    return total


def run_faults(arguments, sources):
    """Each changed copy of the estimator must make the bench fail."""
    estimator = sources[0]
    lines = estimator.read_text().splitlines(keepends=True)
    seed = arguments.seeds[0]

    # The unchanged estimator must pass, or a failing change proves nothing.
    started = time.monotonic()
    status, output = simulate(arguments.simulator, arguments.work / "unchanged", sources, seed, arguments.tests,
                              arguments.symbols, echo=False, time_limit=arguments.time_limit)
    try:
        judge(status, output, seed, arguments.tests, arguments.symbols)
    except BenchError as problem:
        raise BenchError(f"the unchanged estimator fails the bench, so no change can be judged: {problem}") from problem
    log(f"unchanged estimator: PASS ({time.monotonic() - started:.0f} s)")

    for number, (name, original, changed) in enumerate(FAULTS, 1):
        started = time.monotonic()
        matches = [position for position, line in enumerate(lines) if line.strip() == original]
        if len(matches) != 1:
            raise BenchError(f"fault {number} ({name}): its line is found {len(matches)} times in {estimator}")
        work = arguments.work / f"fault_{number}"
        work.mkdir(parents=True, exist_ok=True)
        copy = list(lines)
        indent = copy[matches[0]][:len(copy[matches[0]]) - len(copy[matches[0]].lstrip())]
        copy[matches[0]] = indent + changed + "\n"
        faulty = work / "slope_estimator.sv"
        faulty.write_text("".join(copy))
        log(f"fault {number} ({name}): line {matches[0] + 1} of {estimator.name} changed")
        status, output = simulate(arguments.simulator, work, [faulty] + sources[1:], seed, arguments.tests,
                                  arguments.symbols, echo=False, time_limit=arguments.time_limit)
        verdict = re.search(r"^ESTIMATOR (PASS|FAIL).*$", output, re.MULTILINE)
        first = re.search(r"^MISMATCH.*$", output, re.MULTILINE)
        if status == 0 or verdict is None or verdict.group(1) != "FAIL":
            raise BenchError(f"fault {number} ({name}): the bench did not fail on it (status {status}, "
                             f"{verdict.group(0) if verdict else 'no summary'})")
        log(f"fault {number} ({name}): caught ({time.monotonic() - started:.0f} s)")
        print(f"  {verdict.group(0)}", flush=True)
        if first:
            print(f"  first: {first.group(0)}", flush=True)
    return len(FAULTS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {seed}, which compiles and runs a bench from a file list")
    parser.add_argument("--work", type=pathlib.Path, default=TOP / "build" / "estimator")
    parser.add_argument("--rtl", type=pathlib.Path, default=TOP / "rtl",
                        help="folder of the estimator under test and the modules below it")
    parser.add_argument("--seeds", type=lambda text: [int(word) for word in text.split(",")],
                        default=[1, 2, 3, 4, 5, 6])
    parser.add_argument("--tests", type=lambda text: text.split(","), default=list(TESTS))
    parser.add_argument("--symbols", type=int, default=500, help="symbols of the random test")
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT, help="seconds for one simulator run")
    parser.add_argument("--fault", action="store_true", help="run the bench on each changed copy of the estimator")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        unknown = [name for name in arguments.tests if name not in TESTS]
        if unknown:
            raise BenchError(f"no test {', '.join(unknown)}")
        if not arguments.simulator.strip():
            raise BenchError("no simulator command given")
        estimator = arguments.rtl.resolve() / "slope_estimator.sv"
        if not estimator.is_file():
            raise BenchError(f"no estimator {estimator}")
        arguments.work = arguments.work.resolve()
        arguments.work.mkdir(parents=True, exist_ok=True)
        references = check_reference(arguments.work)
        sources = estimator_sources(arguments.rtl.resolve(), estimator)
        log(f"release 1.1 from {references[0].parent}, estimator from {' '.join(path.name for path in sources)}")
        if arguments.fault:
            count = run_faults(arguments, sources + references)
            seconds = time.monotonic() - started
            log(f"PASS, all {count} changed copies of the estimator fail the bench ({seconds:.0f} s)")
        else:
            total = run_bench(arguments, sources + references)
            log(f"PASS, {len(arguments.seeds)} runs, {total} solves compared ({time.monotonic() - started:.0f} s)")
    except BenchError as problem:
        log(f"FAIL {problem} ({time.monotonic() - started:.0f} s)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
