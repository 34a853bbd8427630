#!/usr/bin/env python3
# Hold-fix list check against bad logs

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_hold_repair.py")
sys.path.insert(0, str(CHECK.parent))
import check_hold_repair  # noqa: E402


def run_check(platform, logs):
    command = [sys.executable, str(CHECK), "--platform", str(platform)]
    command += [f"--log={stage}={path}" for stage, path in logs]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def hold_barred(text, delay_cell):
    # The statement before hold repair names a delay cell barred.
    pattern = re.compile(r"^(Hold cells for hold repair: free \{)([^}]*)(\} barred \{)([^}]*)\}$", re.M)

    def bar(match):
        free = [cell for cell in match[2].split() if cell != delay_cell]
        return f"{match[1]}{' '.join(free)}{match[3]}{' '.join(match[4].split() + [delay_cell])}}}"
    return pattern.subn(bar, text)


def setup_free(text, delay_cell):
    # The statement before setup repair names a delay cell free.
    pattern = re.compile(r"^(Hold cells for setup repair: free \{)([^}]*)(\} barred \{)([^}]*)\}$", re.M)

    def free(match):
        barred = [cell for cell in match[4].split() if cell != delay_cell]
        return f"{match[1]}{' '.join(match[2].split() + [delay_cell])}{match[3]}{' '.join(barred)}}}"
    return pattern.subn(free, text)


def no_statements(text):
    # The log as a flow writes it that states nothing of the hold-fix list.
    return re.subn(r"^Hold cells .*\n", "", text, flags=re.M)


def joint_repair(text):
    # Setup and hold repaired in one command after the setup statement.
    text, count = re.subn(r"^(repair_timing .*) -setup( .*)$", r"\1\2", text, count=1, flags=re.M)
    return text, count


def other_buffer(text):
    # Hold repair adds a buffer that is not on the list.
    return re.subn(r"^(Hold repair: -?\d+ more \S+)$", r"\1\nHold repair: 3 more sky130_fd_sc_hd__clkbuf_1",
                   text, count=1, flags=re.M)


def no_repair(text):
    return re.subn(r"^repair_timing .*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--log", action="append", required=True, metavar="STAGE=PATH")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    logs = [item.split("=", 1) for item in args.log]
    hold_cells, dont_use = check_hold_repair.read_platform(args.platform)
    delay_cell = [cell for cell in hold_cells if cell in dont_use][-1]

    status, output = run_check(args.platform, logs)
    print(output, end="")
    if status != 0:
        print("test_check_hold_repair: FAIL, the check fails on the flow's own logs")
        sys.exit(1)

    cases = [
        ("hold_barred", lambda text: hold_barred(text, delay_cell), "repairs hold with"),
        ("setup_free", lambda text: setup_free(text, delay_cell), "repairs setup with"),
        ("no_statements", no_statements, "with no statement of the hold-fix list"),
        ("joint_repair", joint_repair, "repairs hold with"),
        ("other_buffer", other_buffer, "which is not on the hold-fix list"),
        ("no_repair", no_repair, "holds no hold repair"),
    ]
    missed = []
    for name, change, expected in cases:
        stage, path = logs[-1]
        text, count = change(Path(path).read_text())
        if count == 0:
            print(f"test_check_hold_repair: FAIL, case {name} found nothing to change in {path}")
            missed.append(name)
            continue
        bad = work / f"{name}.log"
        bad.write_text(text)
        status, output = run_check(args.platform, logs[:-1] + [(stage, bad)])
        caught = status != 0 and expected in output
        print(f"test_check_hold_repair: case {name}: {'fails as it should' if caught else 'MISSED'}")
        if not caught:
            print(output, end="")
            missed.append(name)

    status, output = run_check(args.platform, logs[:-1] + [(logs[-1][0], work / "absent.log")])
    caught = status != 0 and "missing" in output
    print(f"test_check_hold_repair: case absent_log: {'fails as it should' if caught else 'MISSED'}")
    if not caught:
        missed.append("absent_log")

    if missed:
        print(f"test_check_hold_repair: FAIL, {len(missed)} bad log(s) passed: {' '.join(missed)}")
        sys.exit(1)
    print(f"test_check_hold_repair: PASS, the check fails on all {len(cases) + 1} bad logs")


if __name__ == "__main__":
    main()
