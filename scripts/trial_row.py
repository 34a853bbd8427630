#!/usr/bin/env python3
"""One row of the speed grade's trial table, from a trial's global route

Reads the layout log of the global route (worst setup slack, total negative
slack and utilization after repair), the tree report at global route (hold
buffers, cells below the pin, mean arrival at the registers), the worst
paths table at global route (the unit of the worst endpoint), and the cell
count of synthesis, and prints the row as CSV: trial, WNS, TNS, worst unit,
cells after synthesis, utilization, hold buffers, cells below the pin, mean
arrival at ss.
"""

import argparse
import re
import sys


def last(pattern, text, what, path):
    found = re.findall(pattern, text, re.M)
    if not found:
        sys.exit(f"trial_row: no {what} in {path}")
    return found[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trial", required=True)
    parser.add_argument("--grt-log", required=True, help="the layout log of the global route step")
    parser.add_argument("--tree", required=True, help="the clock tree report at global route")
    parser.add_argument("--paths", required=True, help="the worst paths table at global route (--detail)")
    parser.add_argument("--synth-results", required=True, help="synthesis results with its cell count")
    args = parser.parse_args()

    grt = open(args.grt_log).read()
    wns = float(last(r"^worst slack max (-?[\d.]+)$", grt, "worst setup slack", args.grt_log))
    tns = float(last(r"^tns max (-?[\d.]+)$", grt, "total negative slack", args.grt_log))
    utilization = float(last(r"DPL-0009\] Utilization:\s+([\d.]+) ?%", grt, "utilization", args.grt_log))

    tree = open(args.tree).read()
    hold = int(last(r"hold buffers (\d+)$", tree, "hold buffer count", args.tree))
    depth = last(r"^cells below the pin (\d+ to \d+)$", tree, "tree depth", args.tree)
    arrival = float(last(r"^mean late arrival at the registers ([\d.]+) ns", tree, "mean arrival", args.tree))

    paths = open(args.paths).read()
    rows = paths.split("\n   * - ")[2:]
    if not rows:
        sys.exit(f"trial_row: no path in {args.paths}")
    fields = [field.strip() for field in rows[0].split("\n     - ")]
    if len(fields) < 9:
        sys.exit(f"trial_row: {args.paths} has no unit column (written without --detail)")
    unit = fields[6].strip("`")
    endpoint = fields[2].strip("`")

    cells = int(last(r"^cells (\d+)$", open(args.synth_results).read(), "cell count", args.synth_results))
    print(f"{args.trial},{wns:+.3f},{tns:.3f},{unit} ({endpoint}),{cells},{utilization:.1f},{hold},{depth},{arrival:.3f}")


if __name__ == "__main__":
    main()
