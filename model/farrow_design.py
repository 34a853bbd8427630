#!/usr/bin/env python3
"""Farrow branch coefficients.

The branch polynomials are designed directly for the interpolation error:
the worst complex error over the design band and the fractional delay is
minimized by a linear program, with the interpolator kept exact at the
sample instants and exact for every cubic polynomial input, so that the
error falls with the fourth power of frequency toward DC. The rounding to
integers keeps both exactness at the sample instants and the symmetry.

The released design of the earlier tables (a Kaiser-windowed sinc fitted by
cubics, s14.12) is kept as released_table() for the comparison in the
specification, section Farrow resampler.

Run it to write rtl/farrow_coeffs_pkg.sv; --table prints the error table."""

import argparse
import itertools
import pathlib
import sys

import numpy as np
from scipy.optimize import linprog

FRACTION_BITS = 10
COEFFICIENT_BITS = 12
ORDERS = 4
SUPPORTED_TAPS = (4, 6, 8)

# design band and grid
BAND_EDGE = 0.3            # cycles per sample
REPRODUCED_DEGREE = 3      # polynomial inputs of this degree and below are exact
BAND_POINTS = 120
DELAY_POINTS = 33
ANGLES = 8                 # |e| <= s by its projections on these directions
OPTIMUM_TOLERANCE = 1e-9   # the second program keeps the worst error within this of the optimum
ROUNDING_DECIMALS = 6      # scaled values are rounded to this many decimals before the
                           # floor, so that an exact integer computed as n - 1e-13 floors to n

# earlier design, kept for comparison
RELEASED_BETA = 5.0
RELEASED_FIT_POINTS = 4096
RELEASED_FRACTION_BITS = 12

TABLE_FREQUENCIES = (1 / 32, 1 / 16, 1 / 8, 1 / 4, 3 / 8)

# word width study: the rounded table must keep the band's worst error within
# this much of the unrounded design, and the error at and below fs/32 under
# the rounding error of the 14-bit input (2**-14 of full scale)
WIDTH_TOLERANCE_DB = 0.5
INPUT_FLOOR_DB = 20 * np.log10(2.0 ** -14)
WIDTHS_TRIED = range(8, 14)

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "farrow_coeffs_pkg.sv"


# ---------------------------------------------------------------- design

def response_row(taps, frequency, mu):
    """Complex response of every table entry [order][tap] at one point, and the wanted value."""
    t = 2.0 * mu - 1.0
    delays = np.exp(-2j * np.pi * frequency * np.arange(taps))
    row = np.concatenate([t ** order * delays for order in range(ORDERS)])
    wanted = np.exp(-2j * np.pi * frequency * (taps / 2 - 1 + mu))
    return row, wanted


def equality_constraints(taps):
    """Symmetry, exactness at mu = 0 and 1, and exact cubic polynomials."""
    rows = []
    values = []

    def entry(order, tap):
        return order * taps + tap

    for order in range(ORDERS):
        sign = 1 if order % 2 == 0 else -1
        for tap in range(taps // 2):
            row = np.zeros(ORDERS * taps)
            row[entry(order, tap)] = 1.0
            row[entry(order, taps - 1 - tap)] = -sign
            rows.append(row)
            values.append(0.0)
    for tap in range(taps):
        at_zero = np.zeros(ORDERS * taps)
        at_one = np.zeros(ORDERS * taps)
        for order in range(ORDERS):
            at_zero[entry(order, tap)] = (-1.0) ** order
            at_one[entry(order, tap)] = 1.0
        rows += [at_zero, at_one]
        values += [1.0 if tap == taps // 2 - 1 else 0.0, 1.0 if tap == taps // 2 else 0.0]
    # sum_k h_k(t) k^p equals the wanted position ((T-1)/2 + t/2)^p for every t
    for degree in range(REPRODUCED_DEGREE + 1):
        wanted = np.polynomial.polynomial.polypow([(taps - 1) / 2, 0.5], degree)
        wanted = np.concatenate([wanted, np.zeros(ORDERS)])[:ORDERS]
        for order in range(ORDERS):
            row = np.zeros(ORDERS * taps)
            row[order * taps:(order + 1) * taps] = np.arange(taps, dtype=float) ** degree
            rows.append(row)
            values.append(wanted[order])
    return np.array(rows), np.array(values)


def real_table(taps):
    """Minimax coefficients before rounding, indexed [order][tap].

    The linear program runs over the table's entries themselves, with the
    symmetry and exactness as equality rows of small integers, so that its
    input doesn't hang on a numerical basis of their null space (the
    singular value decomposition gives a different one on different hosts).

    The minimax optimum is not a single table at six and eight taps: the
    worst error lies at mu = 1/2, where the odd orders don't count, so the
    first- and third-order branches can move along a segment without
    raising it. A second program takes the end of that segment with the
    smallest first-order coefficient of the outer tap, whose rounding is
    the table that the package holds; the first program alone left the
    choice to the solver, and it chose differently on different hosts."""
    if taps not in SUPPORTED_TAPS:
        raise ValueError(f"taps must be one of {SUPPORTED_TAPS}, not {taps}")
    matrix, values = equality_constraints(taps)
    count = ORDERS * taps

    points = [response_row(taps, f, mu)
              for f in np.linspace(0.0, BAND_EDGE, BAND_POINTS)
              for mu in np.linspace(0.0, 1.0, DELAY_POINTS)]
    rows = np.array([row for row, _ in points])
    wanted = np.array([value for _, value in points])

    # minimize s subject to Re(e^{ja} (rows x - wanted)) <= s for every a
    blocks = []
    bounds = []
    for angle in np.arange(ANGLES) * 2.0 * np.pi / ANGLES:
        turn = np.exp(1j * angle)
        blocks.append(np.hstack([(turn * rows).real, -np.ones((len(rows), 1))]))
        bounds.append((turn * wanted).real)
    upper = np.vstack(blocks)
    upper_bounds = np.concatenate(bounds)
    equal = np.hstack([matrix, np.zeros((len(matrix), 1))])

    def solve(cost, error_bound):
        result = linprog(cost, A_ub=upper, b_ub=upper_bounds, A_eq=equal, b_eq=values,
                         bounds=[(None, None)] * count + [(0.0, error_bound)], method="highs")
        if result.status != 0:
            raise AssertionError(f"T={taps}: the linear program failed: {result.message}")
        return result.x

    cost = np.zeros(count + 1)
    cost[-1] = 1.0
    optimum = solve(cost, None)
    if not np.allclose(matrix @ optimum[:count], values, atol=1e-9):
        raise AssertionError(f"T={taps}: the constraints can't all hold")
    worst = optimum[-1]

    # the end of the optimal segment: smallest first-order outer coefficient
    cost = np.zeros(count + 1)
    cost[1 * taps + 0] = 1.0
    chosen = solve(cost, worst * (1.0 + OPTIMUM_TOLERANCE))
    return chosen[:count].reshape(ORDERS, taps)


def full_from_half(half):
    """Full table from its half [order][tap < T/2] by the branch symmetry."""
    rows = []
    for order, row in enumerate(half):
        sign = 1 if order % 2 == 0 else -1
        values = [int(value) for value in row]
        rows.append(values + [sign * value for value in reversed(values)])
    return rows


def round_table(real, fraction_bits=FRACTION_BITS):
    """Integer table, exact at mu = 0 and 1 and symmetric.

    Orders 0 and 1 of the half table are rounded down or up, each choice
    tried, and orders 2 and 3 follow from the exactness at mu = 0 and 1. The
    choice kept has the smallest worst ratio of rounded to unrounded error
    over the band."""
    taps = real.shape[1]
    half = taps // 2
    unity = 1 << fraction_bits
    at_zero = np.array([unity if tap == half - 1 else 0 for tap in range(half)])
    scaled = real[:, :half] * unity
    floors = np.floor(np.round(scaled[:2], ROUNDING_DECIMALS))
    grid = np.linspace(1.0 / 128, BAND_EDGE, 24)
    reference = np.array([sine_error(real, f, fraction_bits=0) for f in grid])
    best = None
    for choice in itertools.product((0, 1), repeat=2 * half):
        lower = floors + np.array(choice).reshape(2, half)
        # c0 + c2 = (v(0) + v(1)) / 2 and c1 + c3 = (v(1) - v(0)) / 2, v(1) = 0 on the half
        order2 = at_zero // 2 - lower[0]
        order3 = -(at_zero // 2) - lower[1]
        table = full_from_half(np.vstack([lower, order2, order3]).astype(np.int64))
        ratio = max(sine_error(table, f, fraction_bits=fraction_bits) / wanted
                    for f, wanted in zip(grid, reference))
        if best is None or ratio < best[0]:
            best = (ratio, table)
    return best[1]


_TABLES = {}


def coefficients(taps):
    """Full integer table: 4 lists (order m = 0..3) of taps integers, value h / 2**FRACTION_BITS."""
    if taps not in _TABLES:
        _TABLES[taps] = round_table(real_table(taps))
    return [list(row) for row in _TABLES[taps]]


def half_table(taps):
    return [row[:taps // 2] for row in coefficients(taps)]


# ------------------------------------------------------- released design

def released_kernel(x, taps):
    """Kaiser-windowed sinc of half-width taps/2."""
    half_width = taps / 2
    ratio = np.clip(x / half_width, -1.0, 1.0)
    window = np.i0(RELEASED_BETA * np.sqrt(1.0 - ratio * ratio)) / np.i0(RELEASED_BETA)
    window = np.where(np.abs(x) <= half_width, window, 0.0)
    return np.sinc(x) * window


def released_fit(tap, taps):
    """Cubic in t fitted to one kernel segment, exact at mu = 0 and 1."""
    mu = np.arange(RELEASED_FIT_POINTS) / RELEASED_FIT_POINTS
    t = 2.0 * mu - 1.0
    basis = np.vander(t, ORDERS, increasing=True)
    target = released_kernel(tap - taps / 2 + 1 - mu, taps)
    constraint = np.array([[(-1.0) ** m for m in range(ORDERS)], [1.0] * ORDERS])
    bound = np.array([1.0 if tap == taps // 2 - 1 else 0.0, 1.0 if tap == taps // 2 else 0.0])
    system = np.zeros((ORDERS + 2, ORDERS + 2))
    system[:ORDERS, :ORDERS] = 2.0 * basis.T @ basis
    system[:ORDERS, ORDERS:] = constraint.T
    system[ORDERS:, :ORDERS] = constraint
    right = np.concatenate([2.0 * basis.T @ target, bound])
    return np.linalg.solve(system, right)[:ORDERS]


def released_table(taps):
    """Integer table of the earlier design, s14.12, value h / 4096."""
    real = np.array([released_fit(tap, taps) for tap in range(taps)]).T
    rounded = np.floor(real[:, :taps // 2] * (1 << RELEASED_FRACTION_BITS) + 0.5).astype(np.int64)
    return full_from_half(rounded)


# --------------------------------------------------------------- checks

def check_symmetry(table):
    """Even orders symmetric and odd orders antisymmetric about the centre."""
    taps = len(table[0])
    for order, row in enumerate(table):
        sign = 1 if order % 2 == 0 else -1
        for tap in range(taps):
            if row[tap] != sign * row[taps - 1 - tap]:
                raise AssertionError(f"T={taps} m={order} tap {tap} breaks the symmetry")


def check_exactness(table, fraction_bits=FRACTION_BITS):
    """Interpolated value at mu = 0 is d[T/2-1] alone, at mu = 1 d[T/2] alone."""
    taps = len(table[0])
    unity = 1 << fraction_bits
    for tap in range(taps):
        at_zero = sum(table[order][tap] * (-1) ** order for order in range(ORDERS))
        at_one = sum(table[order][tap] for order in range(ORDERS))
        if at_zero != (unity if tap == taps // 2 - 1 else 0):
            raise AssertionError(f"T={taps} tap {tap} is {at_zero} at mu = 0")
        if at_one != (unity if tap == taps // 2 else 0):
            raise AssertionError(f"T={taps} tap {tap} is {at_one} at mu = 1")


def check_range(table):
    limit = 1 << (COEFFICIENT_BITS - 1)
    for row in table:
        for value in row:
            if not -limit <= value < limit:
                raise AssertionError(f"coefficient {value} does not fit s{COEFFICIENT_BITS}.{FRACTION_BITS}")


def sine_error(table, frequency=0.25, points=1024, phases=16, fraction_bits=FRACTION_BITS):
    """Worst error interpolating a unit sine at frequency (cycles per sample).

    table holds integers of fraction_bits fraction bits (0 for real values)."""
    taps = len(table[0])
    weights = np.array(table, dtype=float) / (1 << fraction_bits)
    mu = np.arange(points) / points
    powers = np.vander(2.0 * mu - 1.0, ORDERS, increasing=True)
    tap_gain = powers @ weights
    worst = 0.0
    for phase in np.arange(phases) * 2.0 * np.pi / phases:
        samples = np.sin(phase - 2.0 * np.pi * frequency * np.arange(taps))
        wanted = np.sin(phase - 2.0 * np.pi * frequency * (taps / 2 - 1 + mu))
        worst = max(worst, float(np.max(np.abs(tap_gain @ samples - wanted))))
    return worst


def output_peak(taps):
    """Bound on |y| in s16.14 steps over every input and delay, rounding included."""
    table = np.array(coefficients(taps), dtype=np.int64)
    scale = 1 << 15
    steps = np.arange(-scale, scale, dtype=np.int64)

    # 2**FRACTION_BITS * 2**45 * P_i(t), exact for every t = k / 2**15
    powers = np.stack([steps ** order * scale ** (ORDERS - 1 - order) for order in range(ORDERS)])
    gain = np.abs(table.T @ powers).sum(axis=0).max()

    # Full-scale samples give at most 2**15 * sum|P_i| in s.15 steps, and the
    # four branch and three Horner roundings add at most 3.5 more.
    largest = int(gain) * scale / ((1 << FRACTION_BITS) * scale ** (ORDERS - 1))
    return int(np.ceil((largest + 3.5 + 1.0) / 2.0))


def band_worst(table, fraction_bits=FRACTION_BITS):
    """Worst error over 0 to BAND_EDGE and the frequency where it lies."""
    grid = np.linspace(0.0, BAND_EDGE, 121)
    errors = [sine_error(table, f, fraction_bits=fraction_bits) for f in grid]
    worst = int(np.argmax(errors))
    return 20 * np.log10(errors[worst]), grid[worst]


def low_worst(table, fraction_bits=FRACTION_BITS):
    """Worst error at and below fs/32."""
    grid = np.geomspace(1.0 / 512, 1.0 / 32, 9)
    return 20 * np.log10(max(sine_error(table, f, fraction_bits=fraction_bits) for f in grid))


def width_rows(taps=6):
    """Band and low-frequency worst error of the table rounded to each width tried."""
    real = real_table(taps)
    reference, _ = band_worst(real, fraction_bits=0)
    rows = []
    for fraction_bits in WIDTHS_TRIED:
        table = round_table(real, fraction_bits)
        band, _ = band_worst(table, fraction_bits)
        low = low_worst(table, fraction_bits)
        fits = band <= reference + WIDTH_TOLERANCE_DB and low <= INPUT_FLOOR_DB
        rows.append((fraction_bits, band, low, fits))
    return reference, rows


def error_rows():
    """Worst error in dB at TABLE_FREQUENCIES and over the band: released four and six taps, and the new tables."""
    rows = []
    for taps in (4, 6):
        table = released_table(taps)
        rows.append((f"{taps} taps, released design (s14.12)",
                     [20 * np.log10(sine_error(table, f, fraction_bits=RELEASED_FRACTION_BITS))
                      for f in TABLE_FREQUENCIES],
                     band_worst(table, RELEASED_FRACTION_BITS)))
    for taps in SUPPORTED_TAPS:
        table = coefficients(taps)
        rows.append((f"{taps} taps, minimax design (s{COEFFICIENT_BITS}.{FRACTION_BITS})",
                     [20 * np.log10(sine_error(table, f)) for f in TABLE_FREQUENCIES],
                     band_worst(table)))
    return rows


# --------------------------------------------------------------- output

def package_text():
    lines = [
        "// Farrow coefficients, generated by model/farrow_design.py (do not edit)",
        "",
        "package farrow_coeffs_pkg;",
        "",
        "  // value of a coefficient: h / 2**FRACTION_BITS",
        f"  localparam int FRACTION_BITS = {FRACTION_BITS};",
        f"  localparam int COEFFICIENT_BITS = {COEFFICIENT_BITS};",
        "",
    ]
    for taps in SUPPORTED_TAPS:
        half = taps // 2
        lines.append(f"  // half table for {taps} taps, [order][tap], s{COEFFICIENT_BITS}.{FRACTION_BITS}")
        lines.append(f"  localparam int HALF_{taps} [{ORDERS}][{half}] = '{{")
        rows = half_table(taps)
        for order, row in enumerate(rows):
            values = ", ".join(f"{value:6d}" for value in row)
            ending = "," if order < ORDERS - 1 else ""
            lines.append(f"    '{{{values}}}{ending}")
        lines.append("  };")
        lines.append("")
    lines += [
        "  // pick the table entry for a tap count",
        "  function automatic int coefficient(input int taps, input logic [1:0] order, input logic [1:0] tap);",
        "    case (taps)",
    ]
    for taps in SUPPORTED_TAPS:
        index_bits = max(1, (taps // 2 - 1).bit_length())
        tap_index = "tap[0]" if index_bits == 1 else f"tap[{index_bits - 1}:0]"
        lines.append(f"      {taps}: return HALF_{taps}[order][{tap_index}];")
    lines += [
        "      default: return 0;",
        "    endcase",
        "  endfunction",
        "",
        "  // bound on the output magnitude in s16.14 steps, rounding included",
        "  function automatic int output_peak(input int taps);",
        "    case (taps)",
    ]
    for taps in SUPPORTED_TAPS:
        lines.append(f"      {taps}: return {output_peak(taps)};")
    lines += [
        "      default: return 0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", action="store_true", help="print the error table only")
    parser.add_argument("--widths", action="store_true", help="print the coefficient width study only")
    parser.add_argument("--check", action="store_true",
                        help="fail if rtl/farrow_coeffs_pkg.sv differs from what this writes")
    arguments = parser.parse_args(argv)

    if arguments.widths:
        reference, rows = width_rows()
        print(f"six taps, worst error from 0 to {BAND_EDGE} fs unrounded: {reference:.1f} dB; "
              f"a width fits within {WIDTH_TOLERANCE_DB} dB of it and under {INPUT_FLOOR_DB:.1f} dB at and below fs/32")
        for fraction_bits, band, low, fits in rows:
            print(f"s{fraction_bits + 2}.{fraction_bits}: band {band:.1f} dB, at and below fs/32 {low:.1f} dB, "
                  f"{'fits' if fits else 'does not fit'}")
        narrowest = min(bits for bits, _, _, fits in rows if fits)
        print(f"narrowest that fits: s{narrowest + 2}.{narrowest}; the package uses s{COEFFICIENT_BITS}.{FRACTION_BITS}")
        return 0

    if arguments.table:
        heading = " | ".join(f"1/{round(1 / f)}" if f < 0.3 else "3/8" for f in TABLE_FREQUENCIES)
        print(f"worst error (dB of the amplitude) at fs times: {heading} | worst from 0 to {BAND_EDGE} fs")
        for label, values, (worst, frequency) in error_rows():
            print(f"{label}: " + " | ".join(f"{value:.1f}" for value in values)
                  + f" | {worst:.1f} at {frequency:.4g} fs")
        return 0

    for taps in SUPPORTED_TAPS:
        table = coefficients(taps)
        check_range(table)
        check_symmetry(table)
        check_exactness(table)
        print(f"T={taps}: symmetric, exact at mu = 0 and 1, fits s{COEFFICIENT_BITS}.{FRACTION_BITS}")
        for order, row in enumerate(half_table(taps)):
            print(f"  m={order}: {row}")
        for frequency in TABLE_FREQUENCIES:
            print(f"  worst error, unit sine at {frequency:.5f} fs: "
                  f"{20 * np.log10(sine_error(table, frequency)):.1f} dB")
        print(f"  output peak: {output_peak(taps)} of 32767 (s16.14 steps)")

    text = package_text()
    if arguments.check:
        if PACKAGE_PATH.read_text() != text:
            print(f"{PACKAGE_PATH} differs from the generator's output")
            return 1
        print(f"{PACKAGE_PATH} matches the generator's output")
        return 0
    PACKAGE_PATH.write_text(text)
    print(f"wrote {PACKAGE_PATH}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
