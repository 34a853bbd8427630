#!/usr/bin/env python3
"""Mean and longest link wire length of each port group, from link reports"""

import argparse
import re
import statistics
import sys

GROUPS = [
    ("AFE samples", r"afe_(data|valid|ready)"),
    ("FFT samples", r"fft_smp_"),
    ("FFT tones", r"fft_tone_"),
    ("Demapper", r"dm_"),
    ("Scan", r"scan_"),
    ("Resets", r"(afe|core)_rst_n"),
]


def read(path):
    lengths = {}
    with open(path) as report:
        header = report.readline()
        if not header.startswith("port"):
            sys.exit(f"link_table: {path} is not a link report")
        for line in report:
            words = line.split()
            if len(words) != 4:
                sys.exit(f"link_table: unparsed line in {path}: {line.rstrip()}")
            lengths[words[0]] = float(words[2])
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs=2, action="append", metavar=("LAYOUT", "FILE"), required=True)
    args = parser.parse_args()

    layouts = [(name, read(path)) for name, path in args.report]
    print("link," + ",".join(f"{name} mean um,{name} longest um" for name, _ in layouts))
    for label, pattern in GROUPS:
        cells = []
        for name, lengths in layouts:
            values = [length for port, length in lengths.items() if re.match(pattern, port)]
            if not values:
                sys.exit(f"link_table: no {label} port in the report of {name}")
            cells += [f"{statistics.mean(values):.0f}", f"{max(values):.0f}"]
        print(f"{label}," + ",".join(cells))


if __name__ == "__main__":
    main()
