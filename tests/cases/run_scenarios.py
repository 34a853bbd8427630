#!/usr/bin/env python3
"""Block bench on standalone vector sets"""

import argparse
import json
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
TOP = HERE.parent.parent
STREAMS = ("tone", "dm", "afe", "smp", "seg", "info")
SRAM_MODELS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")

sys.path.insert(0, str(HERE))
from generate import SCENARIO_FOLDER, SCENARIOS  # noqa: E402


class RunError(Exception):
    pass


def log(message):
    print(f"scenarios: {message}", flush=True)


def design_settings():
    path = TOP / "design.json"
    try:
        design = json.loads(path.read_text())
        return design["files"], design["bench"], design["bench"].get("timescale", "1ns/1ps")
    except (OSError, ValueError, KeyError) as problem:
        raise RunError(f"cannot read the design's files from {path}: {problem}") from problem


def kit_models(work):
    """Cell models from the kit, and run-time copies of the SRAM models that
    print nothing on each access."""
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    cells = kit / "sky130_fd_sc_hd" / "verilog"
    models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    folder = work / "models"
    folder.mkdir(parents=True, exist_ok=True)
    for name in SRAM_MODELS:
        source = kit / "sky130_sram_macros" / "verilog" / f"{name}.v"
        if not source.is_file():
            raise RunError(f"no SRAM model {source}")
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1\s*;", "parameter VERBOSE = 0 ;", source.read_text())
        if count != 1:
            raise RunError(f"{source}: no VERBOSE parameter to turn off")
        copy = folder / source.name
        copy.write_text(text)
        models.append(copy)
    for path in models:
        if not path.is_file():
            raise RunError(f"no cell model {path}")
    return models


def rtl_sources(rtl, files):
    """The design's RTL files, taken from the given folder by name."""
    sources = []
    for name in files:
        path = rtl / pathlib.Path(name).name
        if not path.is_file():
            raise RunError(f"{path} is missing (listed in design.json as {name})")
        sources.append(path.resolve())
    return sources


def stage_vectors(scratch, source_folder, source_name, host):
    """Copy one vector set into scratch/tests/cases under the host case's name."""
    cases = scratch / "tests" / "cases"
    if cases.exists():
        shutil.rmtree(cases)
    cases.mkdir(parents=True)
    staged = 0
    for stream in STREAMS:
        source = source_folder / f"{source_name}.{stream}.hex"
        if source.is_file():
            shutil.copyfile(source, cases / f"{host}.{stream}.hex")
            staged += 1
    if not (cases / f"{host}.info.hex").is_file():
        raise RunError(f"no {source_name}.info.hex in {source_folder}")
    return staged


def simulate(arguments, scratch, sources, bench, timescale, plusargs):
    """Run the bench in scratch and return its verdict, the first error and the time."""
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    lines += [f"-v {path}" for path in arguments.models]
    lines += [str(path) for path in sources]
    lines += [str((TOP / name).resolve()) for name in bench["files"]]
    lines += [str(path.resolve()) for path in arguments.extra]
    lines += plusargs
    file_list = scratch / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    command = [word.format(files=file_list, top=bench["top"], timescale=timescale)
               for word in shlex.split(arguments.simulator)]
    started = time.monotonic()
    try:
        process = subprocess.Popen(command, cwd=scratch, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
    except OSError as problem:
        raise RunError(f"the simulator could not run: {problem}") from problem
    try:
        output, _ = process.communicate(timeout=arguments.time_limit)
    except subprocess.TimeoutExpired as expired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise RunError(f"no end after {arguments.time_limit:g} s") from expired
    seconds = time.monotonic() - started
    (scratch / "simulation.log").write_text(output)

    # the bench's own verdict must agree with the exit status
    status = process.returncode
    passed = re.search(r"^BENCH PASS$", output, re.MULTILINE)
    failed = re.search(r"^BENCH FAIL.*$", output, re.MULTILINE)
    first_error = re.search(r"^ERROR .*$", output, re.MULTILINE)
    checker = re.search(r"^CHECK FAIL.*$", output, re.MULTILINE)
    if checker and status != 0:
        return "fail", checker.group(0), seconds
    if passed and not failed and status == 0:
        return "pass", None, seconds
    if failed and not passed and status != 0:
        return "fail", first_error.group(0) if first_error else failed.group(0), seconds
    tail = output.strip().splitlines()[-3:]
    raise RunError(f"exit status {status} with no matching verdict of the bench: {' | '.join(tail)}")


def jobs_of(arguments, bench):
    """(name, folder of its vectors, name of its files, bench case, plusargs)"""
    if arguments.cases:
        jobs = []
        for plusarg in bench["plusargs"]:
            words = plusarg.split()
            host = next((word[len("+test="):] for word in words if word.startswith("+test=")), None)
            if host is None:
                raise RunError(f"design.json plusargs '{plusarg}' name no case")
            jobs.append((host, arguments.vectors or HERE, host, host, words))
        known = [job[0] for job in jobs]
    else:
        jobs = [(name, arguments.vectors or HERE / SCENARIO_FOLDER, name, host, [f"+test={host}"])
                for name, (host, _) in SCENARIOS.items()]
        known = list(SCENARIOS)
    unknown = [name for name in arguments.names if name not in known]
    if unknown:
        raise RunError(f"unknown {'case' if arguments.cases else 'scenario'} {', '.join(unknown)}; "
                       f"known: {', '.join(known)}")
    return [job for job in jobs if not arguments.names or job[0] in arguments.names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {timescale} to fill in")
    parser.add_argument("--rtl", type=pathlib.Path, default=TOP / "rtl", help="folder of the RTL files")
    parser.add_argument("--work", type=pathlib.Path, default=TOP / "build" / "clip_cases")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass",
                        help="the bench's verdict that every run must give")
    parser.add_argument("--cases", action="store_true",
                        help="run the cases of design.json's bench instead of the standalone scenarios")
    parser.add_argument("--vectors", type=pathlib.Path,
                        help=f"folder of the vector sets (tests/cases/{SCENARIO_FOLDER}, or tests/cases with --cases)")
    parser.add_argument("--time-limit", type=float, default=600.0, help="seconds for one run")
    parser.add_argument("--extra", type=pathlib.Path, nargs="*", default=[],
                        help="more files for the simulator, such as checkers bound into the design")
    parser.add_argument("names", nargs="*", help="scenarios (or cases with --cases) to run, all by default")
    arguments = parser.parse_args()

    try:
        files, bench, timescale = design_settings()
        arguments.work = arguments.work.resolve()
        arguments.models = kit_models(arguments.work)
        sources = rtl_sources(arguments.rtl, files)
        jobs = jobs_of(arguments, bench)
    except RunError as problem:
        log(f"ERROR {problem}")
        return 1
    log(f"{len(jobs)} runs on {arguments.rtl}, each expected to {arguments.expect}")

    # one scratch folder a run, with the vectors under the bench case's name
    results = []
    for name, folder, file_name, host, plusargs in jobs:
        scratch = arguments.work / name
        scratch.mkdir(parents=True, exist_ok=True)
        log(f"{name}: bench case {host}, {' '.join(plusargs)}, in {scratch}")
        try:
            streams = stage_vectors(scratch, folder, file_name, host)
            verdict, first_error, seconds = simulate(arguments, scratch, sources, bench, timescale, plusargs)
        except RunError as problem:
            log(f"{name}: ERROR {problem}")
            results.append((name, "error", False))
            continue
        met = verdict == arguments.expect
        line = f"{name}: {verdict.upper()} ({streams} streams, {seconds:.1f} s)"
        if first_error:
            line += f", first error: {first_error}"
        log(line + ("" if met else f", expected {arguments.expect.upper()}"))
        results.append((name, verdict, met))

    missed = [name for name, _, met in results if not met]
    passed = sum(verdict == "pass" for _, verdict, _ in results)
    failed = sum(verdict == "fail" for _, verdict, _ in results)
    errors = sum(verdict == "error" for _, verdict, _ in results)
    log(f"{passed} passed, {failed} failed, {errors} could not run; "
        f"{len(results) - len(missed)} of {len(results)} as expected ({arguments.expect})")
    if missed:
        log(f"not as expected: {', '.join(missed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
