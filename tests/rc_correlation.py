#!/usr/bin/env python3
# RC correlation check

import argparse
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"RC correlation: FAIL, {message}")
    sys.exit(1)


def read_slacks(path):
    """Worst setup slack and the slack of each endpoint from an endpoint slack report."""
    if not Path(path).is_file():
        fail(f"{path} missing")
    worst = None
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "wns":
            worst = float(words[1])
        elif words[0] == "endpoint":
            slacks[words[1]] = float(words[2])
    if worst is None or not slacks:
        fail(f"{path} holds no slacks")
    return worst, slacks


def write_scaled_table(source, target, factor):
    """A copy of an RC table with every capacitance multiplied, as a bad input for the check."""
    text = Path(source).read_text()
    if "-capacitance" not in text:
        fail(f"{source} sets no capacitance")
    scaled = re.sub(r"-capacitance (\S+)", lambda match: f"-capacitance {float(match[1]) * factor:.4e}", text)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(f"# capacitance of {source} times {factor}, a bad input for the RC correlation check\n" + scaled)
    print(f"RC correlation: wrote {target} with every capacitance times {factor}")


def main():
    parser = argparse.ArgumentParser(description="Compare setup slack after global route with extracted slack.")
    parser.add_argument("--estimate", help="endpoint slack report after global route")
    parser.add_argument("--extracted", help="endpoint slack report with the extracted parasitics")
    parser.add_argument("--endpoints", type=int, default=500, help="worst extracted endpoints compared")
    parser.add_argument("--period-ns", type=float, help="clock period that the limits are shares of")
    parser.add_argument("--worst-percent", type=float, help="limit on every endpoint's difference")
    parser.add_argument("--median-percent", type=float, help="limit on the median difference")
    parser.add_argument("--listed", type=int, default=10, help="worst endpoints listed")
    parser.add_argument("--exclude", nargs="*", default=[],
                        help="endpoints whose logic a metal-only ECO changed after global route")
    parser.add_argument("--scale-table", nargs=3, metavar=("SOURCE", "TARGET", "FACTOR"),
                        help="only write a copy of an RC table with its capacitance scaled")
    arguments = parser.parse_args()

    if arguments.scale_table:
        source, target, factor = arguments.scale_table
        write_scaled_table(source, target, float(factor))
        return
    for name in ("estimate", "extracted", "period_ns", "worst_percent", "median_percent"):
        if getattr(arguments, name) is None:
            fail(f"--{name.replace('_', '-')} not given")

    # worst endpoints of the extracted layout, found again after global route
    estimate_worst, estimate = read_slacks(arguments.estimate)
    extracted_worst, extracted = read_slacks(arguments.extracted)

    # An ECO's endpoints have no estimate of their new logic, so they are left
    # out by name; each must be an endpoint of the extracted layout.
    for name in arguments.exclude:
        if name not in extracted:
            fail(f"excluded endpoint {name} is not timed in the extracted layout")
        print(f"RC correlation: {name} left out, its logic changed after global route "
              f"(extracted {extracted[name]:.3f} ns)")
        del extracted[name]
    endpoints = sorted(extracted, key=extracted.get)[:arguments.endpoints]
    if len(endpoints) < arguments.endpoints:
        fail(f"only {len(endpoints)} extracted endpoints, {arguments.endpoints} needed")
    missing = [name for name in endpoints if name not in estimate]
    if missing:
        fail(f"{len(missing)} endpoints not timed after global route, first {missing[0]}")
    print(f"RC correlation: {len(endpoints)} worst extracted endpoints, slack {extracted[endpoints[0]]:.3f} "
          f"to {extracted[endpoints[-1]]:.3f} ns")

    # differences against the limits
    differences = {name: estimate[name] - extracted[name] for name in endpoints}
    worst_name = max(differences, key=lambda name: abs(differences[name]))
    worst = abs(differences[worst_name])
    median = statistics.median(abs(value) for value in differences.values())
    bias = statistics.median(differences.values())
    worst_limit = arguments.period_ns * arguments.worst_percent / 100
    median_limit = arguments.period_ns * arguments.median_percent / 100
    print(f"RC correlation: worst setup slack {estimate_worst:.3f} ns after global route, {extracted_worst:.3f} ns extracted")
    print(f"RC correlation: worst difference {worst:.3f} ns at {worst_name} "
          f"({estimate[worst_name]:.3f} against {extracted[worst_name]:.3f}), limit {worst_limit:.3f}")
    print(f"RC correlation: median difference {median:.3f} ns, limit {median_limit:.3f} "
          f"(median of global route less extracted {bias:+.3f})")
    over = sum(1 for value in differences.values() if abs(value) > worst_limit)
    print(f"RC correlation: {over} endpoints over {worst_limit:.3f} ns")

    # list the worst endpoints
    print(f"RC correlation: {'difference':>10} {'estimate':>9} {'extracted':>9}  endpoint")
    for name in sorted(differences, key=lambda name: -abs(differences[name]))[:arguments.listed]:
        print(f"RC correlation: {differences[name]:+10.3f} {estimate[name]:9.3f} {extracted[name]:9.3f}  {name}")
    if worst > worst_limit or median > median_limit:
        fail(f"{over} endpoints over {worst_limit:.3f} ns, median {median:.3f} ns against {median_limit:.3f}")
    print("RC correlation: pass")


if __name__ == "__main__":
    main()
