#!/usr/bin/env python3
"""Per-tone error of a resampled DMT line"""

import argparse
import sys

import numpy as np

import farrow_design
import line_simulation as line
import tavira_model as model

# line of the closed-loop model test
TONES = np.arange(32, 512, 2)
BITS = 4
WEIGHT = 8
OFFSETS_PPM = (10.0, -20.0)

# The loop settles within about 25 symbols, so only the second half is measured.
SYMBOLS = 80
MEASURED = 40


class TracedResampler(model.Resampler):
    """Resampler that keeps the phase mu of every output"""

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.phases = []

    def step(self):
        self.phases.append(self.mu)
        super().step()


def designs():
    return [
        ("4 taps, released (s14.12)", 4, farrow_design.released_table(4), farrow_design.RELEASED_FRACTION_BITS),
        (f"6 taps, minimax (s{farrow_design.COEFFICIENT_BITS}.{farrow_design.FRACTION_BITS})", 6, farrow_design.coefficients(6), farrow_design.FRACTION_BITS),
    ]


def exact_window(spectrum, times, number):
    """Line signal of symbol number at the given times, without quantization."""
    symbol = np.floor(times / line.SYMBOL_LENGTH).astype(int)
    if np.any(symbol != number):
        raise ValueError(f"FFT window of symbol {number} reaches into a neighbour")
    offsets = times - number * line.SYMBOL_LENGTH - line.PREFIX
    turns = np.exp(2j * np.pi * np.outer(offsets, TONES) / line.FFT_SIZE)
    return (2.0 / line.FFT_SIZE) * np.real(turns @ spectrum[TONES])


def tone_error(received, points):
    """Worst and median error in dB after one complex gain per tone."""
    gain = np.sum(received * np.conj(points), axis=0) / np.sum(np.abs(points) ** 2, axis=0)
    fitted = gain * points
    ratio = np.sum(np.abs(received - fitted) ** 2, axis=0) / np.sum(np.abs(fitted) ** 2, axis=0)
    decibels = 10.0 * np.log10(ratio)
    worst = int(np.argmax(decibels))
    return decibels[worst], int(TONES[worst]), float(np.median(decibels))


def run_line(offset_ppm, taps, table, fraction_bits, seed=1):
    """Closed loop on a line with a sampling-clock offset, as the model test runs it."""
    rng = np.random.default_rng(seed)
    path = model.TonePath()
    words = [model.config_word(model.OP_STEP, field=1),
             model.config_word(model.OP_GAINS, field=4 | (15 << 8))]
    words += [model.config_word(model.OP_TABLE, int(k), BITS | (WEIGHT << 4)) for k in TONES]
    model.tone_path(words, path)

    # sample the line with the clock offset
    loads = np.zeros(model.TONES, dtype=int)
    loads[TONES] = BITS
    gain = line.line_gain(len(TONES))
    points = [line.random_points(rng, loads) for _ in range(SYMBOLS + 1)]
    spectra = [gain * value for value in points]
    spacing = 1.0 + offset_ppm * 1e-6
    start = -(taps // 2) * spacing
    count = int((SYMBOLS + 1) * line.SYMBOL_LENGTH / spacing) + 64
    afe = line.afe_words(line.quantize_afe(line.transmit(spectra, start, spacing, count)))

    # resample, demodulate, counter-rotate and load the correction in the next prefix
    resampler = TracedResampler(taps, table, fraction_bits)
    outputs = []
    used = 0
    rotations = []
    received = []
    for number in range(SYMBOLS):
        used = line.resample_symbol(resampler, afe, outputs, used, number)
        tones = line.receive(outputs, number, gain)
        rotations.append(np.exp(2j * np.pi * ((TONES * path.theta) % (1 << 32)) / 2 ** 32))
        received.append(tones[TONES] * rotations[-1])
        symbol = [model.tone_word(int(k), line.tone_pair(tones[k]), last=int(k == TONES[-1])) for k in TONES]
        model.tone_path(symbol, path)
        resampler.load(*path.loads[-1])

    # find the line instant of every output, d[T/2-1] delayed by mu
    steps = np.array(resampler.steps)
    newest = taps - 1 + np.concatenate([[0], np.cumsum(steps[:-1])])
    positions = newest - (taps / 2 - 1) - np.array(resampler.phases) / 2 ** 32
    times = start + positions * spacing

    # take the same tones from exact line values at those instants
    exact = []
    for number in range(SYMBOLS):
        first = number * line.SYMBOL_LENGTH + line.PREFIX
        window = exact_window(spectra[number], times[first:first + line.FFT_SIZE], number)
        exact.append(np.fft.fft(window)[TONES] / gain * rotations[number])

    sent = np.array([value[TONES] for value in points[SYMBOLS - MEASURED:SYMBOLS]])
    return (tone_error(np.array(received[-MEASURED:]), sent),
            tone_error(np.array(exact[-MEASURED:]), sent))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random points (the model test uses 1)")
    arguments = parser.parse_args(argv)

    print(f"{len(TONES)} tones {TONES[0]} to {TONES[-1]}, {1 << BITS}-QAM, {SYMBOLS} symbols, "
          f"the last {MEASURED} measured, seed {arguments.seed}", flush=True)
    rows = []
    for label, taps, table, fraction_bits in designs():
        for offset in OFFSETS_PPM:
            print(f"running {label} at {offset:+.0f} ppm", flush=True)
            resampled, exact = run_line(offset, taps, table, fraction_bits, arguments.seed)
            rows.append((label, offset, resampled, exact))
            print(f"  worst {resampled[0]:.1f} dB (tone {resampled[1]}), median {resampled[2]:.1f} dB; "
                  f"exact values at the same instants {exact[0]:.1f} and {exact[2]:.1f} dB", flush=True)

    print()
    print("per-tone error after one complex gain per tone (dB of the tone's RMS amplitude)")
    print(f"{'design':28s} {'offset':>7s} {'worst':>7s} {'tone':>5s} {'median':>7s} "
          f"{'exact worst':>12s} {'exact median':>13s}")
    for label, offset, resampled, exact in rows:
        print(f"{label:28s} {offset:+5.0f}ppm {resampled[0]:7.1f} {resampled[1]:5d} {resampled[2]:7.1f} "
              f"{exact[0]:12.1f} {exact[2]:13.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
