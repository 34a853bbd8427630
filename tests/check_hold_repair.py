#!/usr/bin/env python3
# Hold-fix list check

import argparse
import re
import sys
from pathlib import Path

STATE = re.compile(r"^Hold cells (.*): free \{([^}]*)\} barred \{([^}]*)\}$")
INSERTED = re.compile(r"^Hold repair: (-?\d+) more (\S+)$")


class Failures:
    def __init__(self):
        self.messages = []

    def check(self, condition, message):
        if not condition:
            self.messages.append(message)
            print(f"check_hold_repair: FAIL {message}")


def read_platform(path):
    """HOLD_CELLS and DONT_USE_CELLS of the platform set-up."""
    if not Path(path).is_file():
        print(f"check_hold_repair: FAIL {path} missing")
        sys.exit(1)
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export (HOLD_CELLS|DONT_USE_CELLS) = (.*)$", line)
        if match:
            settings[match[1]] = match[2].split()
    for name in ("HOLD_CELLS", "DONT_USE_CELLS"):
        if not settings.get(name):
            print(f"check_hold_repair: FAIL {path} sets no {name}")
            sys.exit(1)
    return settings["HOLD_CELLS"], settings["DONT_USE_CELLS"]


def repair_kinds(words):
    """What a repair_timing command repairs: setup, hold or both."""
    if "-recover_power" in words:
        return set()
    kinds = {kind for kind in ("setup", "hold") if f"-{kind}" in words}
    return kinds or {"setup", "hold"}


def check_log(stage, path, hold_cells, delay_cells, failures):
    """Every repair in a stage's log runs with the hold-fix list as the platform set-up says."""
    if not Path(path).is_file():
        failures.check(False, f"{stage}: log {path} missing")
        return {}
    state = None
    hold_repairs = 0
    inserted = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = STATE.match(line)
        if match:
            free, barred = set(match[2].split()), set(match[3].split())
            failures.check(free | barred == set(hold_cells),
                           f"{stage}: line {number} states {sorted(free | barred)}, not the hold-fix list")
            state = (number, free, barred)
            continue
        match = INSERTED.match(line)
        if match:
            inserted[match[2]] = inserted.get(match[2], 0) + int(match[1])
            failures.check(int(match[1]) <= 0 or match[2] in hold_cells,
                           f"{stage}: line {number} says hold repair added {match[1]} {match[2]}, "
                           "which is not on the hold-fix list")
            continue
        words = line.split()
        if not words or words[0] != "repair_timing":
            continue
        kinds = repair_kinds(words[1:])
        if not kinds:
            continue
        hold_repairs += "hold" in kinds
        if state is None:
            failures.check(False, f"{stage}: line {number} repairs {' and '.join(sorted(kinds))}"
                           " with no statement of the hold-fix list before it")
            continue
        _, free, barred = state
        if "hold" in kinds:
            failures.check(not barred, f"{stage}: line {number} repairs hold with {' '.join(sorted(barred))} barred")
        if "setup" in kinds:
            failures.check(not (set(delay_cells) & free),
                           f"{stage}: line {number} repairs setup with {' '.join(sorted(set(delay_cells) & free))} free")
        state = None
    failures.check(hold_repairs > 0, f"{stage}: {path} holds no hold repair")
    failures.check(state is not None and not (set(delay_cells) & state[1]),
                   f"{stage}: the delay cells are not stated barred again after the last repair")
    print(f"check_hold_repair: {stage}: {hold_repairs} hold repair(s), inserted "
          + ", ".join(f"{inserted.get(cell, 0)} {cell}" for cell in hold_cells))
    return inserted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="platform.mk of the set-up")
    parser.add_argument("--log", action="append", required=True, metavar="STAGE=PATH")
    args = parser.parse_args()

    hold_cells, dont_use = read_platform(args.platform)
    delay_cells = [cell for cell in hold_cells if cell in dont_use]
    print(f"check_hold_repair: hold-fix list {' '.join(hold_cells)}, "
          f"of which {' '.join(delay_cells) or 'none'} on the don't-use list")
    failures = Failures()
    for item in args.log:
        stage, _, path = item.partition("=")
        check_log(stage, path, hold_cells, delay_cells, failures)
    if failures.messages:
        print(f"check_hold_repair: FAIL, {len(failures.messages)} fault(s)")
        sys.exit(1)
    print("check_hold_repair: PASS, every hold repair ran with the hold-fix list free and added no other "
          "buffer, and every setup repair ran with the list's delay cells barred")


if __name__ == "__main__":
    main()
