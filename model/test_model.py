"""Tavira-TR reference model tests"""

import math

import numpy as np
import pytest

import farrow_design
import line_simulation as line
import tavira_model as model

BAND = np.arange(32, 512, 2)


def table_words(tones, bits, weight):
    return [model.config_word(model.OP_TABLE, int(k), bits | (weight << 4)) for k in tones]


def symbol_words(tones, values):
    last = len(tones) - 1
    return [model.tone_word(int(k), line.tone_pair(values[k]), last=int(n == last))
            for n, k in enumerate(tones)]


def bit_array(tones, bits):
    loads = np.zeros(model.TONES, dtype=int)
    loads[tones] = bits
    return loads


# helpers and formats

def test_rounding_and_saturation():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-5, 2) == -1
    assert model.rnd(7, 0) == 7
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.shift_signed(-3, -2) == -12


def test_word_packing():
    word = model.ToneWord(1, 1, 0x7FF, 0xDEADBEEF)
    assert word.pack() == (1 << 45) | (1 << 44) | (0x7FF << 32) | 0xDEADBEEF
    status = model.DmWord(1, 1, 0xF, 0x7FF, 0x12345678)
    assert status.pack() == (1 << 48) | (1 << 47) | (0xF << 43) | (0x7FF << 32) | 0x12345678
    assert model.unpack_pair(model.pack_pair((-32768, 32767))) == (-32768, 32767)


def test_tables_match_their_formulas():
    assert model.ATAN == [round(2 ** 18 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(15)]

    # the 129-entry octant table folds into exactly the full-wave table
    octant_cos = model.ROT_COS[:129]
    octant_sin = model.ROT_SIN[:129]
    for entry in range(1024):
        octant = entry >> 7
        offset = entry & 127
        angle = offset if octant % 2 == 0 else 128 - offset
        base = (octant_cos[angle], octant_sin[angle])
        if octant % 2 == 1:
            base = (base[1], base[0])
        turns = octant >> 1
        for _ in range(turns):
            base = (-base[1], base[0])
        assert base == (model.ROT_COS[entry], model.ROT_SIN[entry]), entry


def test_slicer_centres_each_level():
    for bits in range(1, 9):
        spacing = 1 << (16 - bits)
        centres = [(2 * level + 1) * (spacing >> 1) - 32768 for level in range(1 << bits)]
        for centre in centres:
            for offset in (-(spacing >> 1), 0, (spacing >> 1) - 1):
                value = max(-32768, min(32767, centre + offset))
                assert model.slice_axis(value, bits) == centre
    assert model.slice_axis(12345, 0) == 0


def test_cordic_phase_accuracy():
    # |z| from 2**24 up is a coefficient product of at least 0.5 by 0.5
    rng = np.random.default_rng(3)
    worst = 0.0
    for _ in range(2000):
        magnitude = rng.uniform(2 ** 24, 2 ** 31)
        angle = rng.uniform(-math.pi, math.pi)
        z = (int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle)))
        phase = model.cordic_phase(z) / 2 ** 18
        error = (phase - angle / (2 * math.pi) + 0.5) % 1.0 - 0.5
        worst = max(worst, abs(error))
    print(f"CORDIC worst phase error {worst * 2 ** 18:.1f} units of 2**-18 turn")
    assert worst < 8 / 2 ** 18


def test_solve_matches_least_squares():
    rng = np.random.default_rng(5)
    for _ in range(200):
        count = rng.integers(3, 60)
        tones = rng.choice(2048, size=count, replace=False)
        weights = rng.integers(1, 16, size=count)
        slope = rng.uniform(-30, 30)
        phases = np.round(slope * tones + rng.uniform(-2000, 2000)).astype(int)
        sums = [int(weights.sum()), int((weights * tones).sum()), int((weights * tones * tones).sum()),
                int((weights * phases).sum()), int((weights * tones * phases).sum())]
        result = model.solve_slope(*sums)
        fitted = np.polyfit(tones, phases, 1, w=np.sqrt(weights))[0]
        assert result.valid
        assert abs(result.delta - fitted * 2 ** 26) <= 2 ** 26 * 1e-3 + abs(fitted) * 2 ** 26 * 1e-4


# resampler

def test_resampler_fills_before_its_first_output():
    resampler = model.Resampler(6)
    assert resampler.run([100] * 5) == []
    assert len(resampler.run([100])) == 1


def test_resampler_skips_and_repeats_on_wraps():
    resampler = model.Resampler(6)
    ramp = [n * 16 for n in range(40)]
    before = resampler.run(ramp[:10])

    # a jump of +1/4 from mu = 0 wraps below zero and skips a sample
    resampler.load(1 << 30, 0)
    skipped = resampler.run(ramp[10:20])
    assert resampler.steps[len(before)] == 2
    assert resampler.mu == 3 << 30

    # a jump of -1/2 from mu = 3/4 wraps above one and repeats the delay line
    resampler.load(-(1 << 31), 0)
    repeated = resampler.run(ramp[20:30])
    assert 0 in resampler.steps
    assert resampler.mu == 1 << 30
    assert len(before) + len(skipped) + len(repeated) == 30 - 6 + 1 - 1 + 1


def test_resampler_load_position_matches_segments():
    rng = np.random.default_rng(9)
    samples = [int(v) & 0x3FFF for v in rng.integers(-8192, 8192, size=300)]
    loads = [(-(3 << 29), 5000), ((3 << 29) + 7, -9000)]
    segments = [samples[:100], samples[100:220], samples[220:]]
    by_segment = model.segment_path(segments, loads)
    positions = [len(by_segment[0]), len(by_segment[0]) + len(by_segment[1])]
    whole = model.sample_path(samples, [(positions[0],) + loads[0], (positions[1],) + loads[1]])
    assert sum(by_segment, []) == whole


@pytest.mark.parametrize("taps", [4, 6, 8])
def test_farrow_interpolates_a_sine(taps):
    table = farrow_design.coefficients(taps)
    print()
    for frequency in (0.0625, 0.125):
        design_error = farrow_design.sine_error(table, frequency)
        worst = 0.0
        for phase in (0, 1 << 30, 0x5555_5555, 3 << 30, 0xF000_0000):
            resampler = model.Resampler(taps)
            count = 200
            amplitude = 0.9
            values = amplitude * np.sin(2 * np.pi * frequency * np.arange(count) + 0.3)
            samples = [v & 0x3FFF for v in line.quantize_afe(values)]

            # a single jump sets mu, and a zero rate keeps it
            resampler.load(-model.signed(phase, 32), 0)
            outputs = np.array(resampler.run(samples), dtype=float) / line.SAMPLE_SCALE
            assert resampler.mu == phase
            newest = taps - 1 + np.concatenate([[0], np.cumsum(resampler.steps[:-1])])
            delay = np.full(len(outputs), phase / 2 ** 32)
            delay[0] = 0.0
            position = newest - (taps / 2 - 1) - delay
            wanted = amplitude * np.sin(2 * np.pi * frequency * position + 0.3)
            worst = max(worst, float(np.max(np.abs(outputs - wanted))) / amplitude)
        print(f"T={taps} f={frequency} fs: worst error {20 * math.log10(worst):.1f} dB "
              f"of the amplitude, design {20 * math.log10(design_error):.1f} dB")
        assert worst < design_error + 4 * 2 ** -13



# worst error of the six-tap table in dB at fs/32, fs/16, fs/8, fs/4 and
# 3fs/8, and over 0 to 0.3 fs, as the specification gives them
SPECIFIED_SIX_TAP_ERROR = (-88.7, -65.2, -43.1, -33.2, -12.5)
SPECIFIED_SIX_TAP_BAND = -31.6


def six_tap_errors(table, fraction_bits):
    errors = [20 * math.log10(farrow_design.sine_error(table, f, fraction_bits=fraction_bits))
              for f in farrow_design.TABLE_FREQUENCIES]
    band, _ = farrow_design.band_worst(table, fraction_bits)
    return errors, band


def check_six_tap_table(table, fraction_bits):
    errors, band = six_tap_errors(table, fraction_bits)
    released, _ = six_tap_errors(farrow_design.released_table(4), farrow_design.RELEASED_FRACTION_BITS)
    print()
    print("six taps: " + ", ".join(f"{value:.1f}" for value in errors) + f" dB, band {band:.1f} dB")
    for value, specified, four in zip(errors, SPECIFIED_SIX_TAP_ERROR, released):
        assert value <= specified + 0.05
        assert value <= four
    assert band <= SPECIFIED_SIX_TAP_BAND + 0.05


def test_six_tap_table_keeps_the_specified_error():
    check_six_tap_table(farrow_design.coefficients(6), farrow_design.FRACTION_BITS)


def test_six_tap_check_fails_on_the_released_table():
    with pytest.raises(AssertionError):
        check_six_tap_table(farrow_design.released_table(6), farrow_design.RELEASED_FRACTION_BITS)


@pytest.mark.parametrize("error", [-1e-13, 1e-13])
def test_rounding_ignores_a_last_bit_error(error):
    # The four-tap table's scaled entries -64, 576 and -576 are exact
    # integers; computed a last bit below or above, they must give the same
    # rounded table, the package's.
    unity = 1 << farrow_design.FRACTION_BITS
    real = farrow_design.real_table(4)
    scaled = real * unity
    integer = np.abs(scaled - np.round(scaled)) < 1e-6
    assert integer.sum() >= 8
    off = np.where(integer, np.round(scaled) + error * np.abs(np.round(scaled)), scaled) / unity
    assert farrow_design.round_table(off) == farrow_design.coefficients(4)


# tone path

def test_tone_equalization_by_hand():
    path = model.TonePath()
    words = [model.config_word(model.OP_TABLE, 9, 0x34),
             model.config_word(model.OP_STEP, field=2),
             model.tone_word(9, (12000, -9000), last=1)]
    output, loads = model.tone_path(words, path)
    assert output[0] == model.DmWord(0, 1, 4, 9, model.pack_pair((12000, -9000)))

    # 16-QAM decision, error and update, written out
    decision = (model.slice_axis(12000, 2), model.slice_axis(-9000, 2))
    assert decision == (8192, -8192)
    error = (8192 - 12000, -8192 + 9000)
    product = (error[0] * 12000 + error[1] * -9000, error[1] * 12000 - error[0] * -9000)
    coefficient = (8192 + model.rnd(product[0], 19), model.rnd(product[1], 19))
    assert path.coefficient[9] == coefficient
    energy = model.rnd(error[0] ** 2 + error[1] ** 2, 18)
    assert path.average[9] == energy >> 4
    assert loads == [(0, 0)]


def test_configuration_words():
    path = model.TonePath()
    words = [model.config_word(model.OP_GAINS, field=3 | (9 << 8)),
             model.config_word(model.OP_STEP, field=0xF),
             model.config_word(model.OP_LOOP, field=0),
             model.config_word(0x9, 5, 0xFFFFFFF),
             model.config_word(model.OP_NOP, 5, 0xFFFFFFF, last=1),
             model.config_word(model.OP_TABLE, 5, 0x2F7),
             model.config_word(model.OP_READ, 5)]
    output, loads = model.tone_path(words, path)
    assert (path.kp, path.ki, path.step, path.enable) == (3, 9, 15, 0)
    assert (path.bit_load[5], path.weight[5]) == (7, 0xF)
    assert output == [model.DmWord(1, 1, 0, 5, 0x4000_0000)]
    assert loads == []


def test_reset_state():
    path = model.TonePath()
    assert (path.kp, path.ki, path.step, path.enable) == (4, 14, 6, 1)
    assert (path.theta, path.rate, path.symbol_count) == (0, 0, 0)
    assert path.coefficient[2047] == (0x2000, 0)
    output, loads = model.tone_path([model.tone_word(k, (1000, 2000), last=int(k == 2047))
                                     for k in (0, 1023, 1024, 2047)], path)
    assert [word.bits for word in output[:4]] == [0, 0, 0, 0]
    assert output[4].data == 0x1000_0006
    assert loads == [(0, 0)]


# slope estimator and loop

def run_symbols(path, tones, points, timings, channel):
    """Feed symbols whose sampling instants lie timings[m] samples late."""
    for number, timing in enumerate(timings):
        values = points[number] * channel * line.delay_phase(np.arange(model.TONES), timing)
        model.tone_path(symbol_words(tones, values), path)


def open_loop_drift(drift, channel_delay, symbols=20, seed=11):
    rng = np.random.default_rng(seed)
    tones = BAND
    channel = 0.8 * line.delay_phase(np.arange(model.TONES), channel_delay)
    path = model.TonePath()
    words = [model.config_word(model.OP_LOOP, field=0), model.config_word(model.OP_STEP, field=1)]
    model.tone_path(words + table_words(tones, 4, 8), path)

    # start from coefficients converged to the channel
    for k in tones:
        inverse = 1.0 / channel[k]
        path.coefficient[k] = (round(8192 * inverse.real), round(8192 * inverse.imag))
    points = [line.random_points(rng, bit_array(tones, 4)) for _ in range(symbols)]
    run_symbols(path, tones, points, [drift * m for m in range(symbols)], channel)
    return [solve.delta for solve in path.solves]


def test_channel_slope_does_not_bias_drift():
    drift = 0.02
    expected = -drift * 2 ** 32
    flat = open_loop_drift(drift, 0.0)
    sloped = open_loop_drift(drift, 5.5)
    still = open_loop_drift(0.0, 5.5)
    print(f"\nsettled delta {np.mean(flat[-4:]):.4g} flat, {np.mean(sloped[-4:]):.4g} with a "
          f"5.5-sample channel delay, {np.mean(still[-4:]):.4g} without drift (expected {expected:.4g})")
    for delta in flat[-4:] + sloped[-4:]:
        assert abs(delta - expected) < 0.1 * abs(expected)
    for plain, channel in zip(flat[-4:], sloped[-4:]):
        assert abs(plain - channel) < 0.03 * abs(expected)
    for delta in still:
        assert abs(delta) < 0.01 * abs(expected)


def test_absent_tone_sees_whole_rotation():
    rng = np.random.default_rng(13)
    tones = BAND
    away = [480, 500]
    symbols = 9
    offset = 0.3
    path = model.TonePath()
    words = [model.config_word(model.OP_STEP, field=1), model.config_word(model.OP_GAINS, field=0 | (31 << 8))]
    model.tone_path(words + table_words(tones, 4, 8), path)

    # the tones that leave start converged, the others must still pull in the offset
    for k in away:
        matched = line.delay_phase(k, -offset)
        path.coefficient[k] = (round(8192 * matched.real), round(8192 * matched.imag))

    timing = offset
    points = [line.random_points(rng, bit_array(tones, 4)) for _ in range(symbols)]
    returned = {}
    for number in range(symbols):
        values = points[number] * line.delay_phase(np.arange(model.TONES), timing)
        present = [k for k in tones if not (1 <= number <= 6 and k == away[0])]
        words = []
        if number == 1:
            words.append(model.config_word(model.OP_TABLE, away[1], 0))
        if number == 7:
            words.append(model.config_word(model.OP_TABLE, away[1], 4 | (8 << 4)))
        output, _ = model.tone_path(words + symbol_words(present, values), path)
        if number == 7:
            returned = {word.index: model.unpack_pair(word.data) for word in output if not word.status}
        jump, rate = path.loads[-1]
        timing += (jump + rate * line.SYMBOL_LENGTH) / 2 ** 32

    total_jump = timing - offset
    print(f"\njumps while away {total_jump:.4f} samples, theta {path.theta}")
    assert abs(total_jump) > 0.1
    for k in away:
        error = abs(complex(*returned[k]) / line.TONE_SCALE - points[7][k])
        print(f"tone {k} back with error {error:.4f}")
        assert error < 0.02


def degenerate_symbol(weights):
    path = model.TonePath()
    words = [model.config_word(model.OP_STEP, field=0)]
    words += table_words(BAND, 4, 0)
    for index, weight in weights:
        words.append(model.config_word(model.OP_TABLE, index, 4 | (weight << 4)))
    rng = np.random.default_rng(17)
    values = line.random_points(rng, bit_array(BAND, 4)) * line.delay_phase(np.arange(model.TONES), 0.4)
    tones = list(BAND)
    repeats = [index for index, weight in weights if weight == 1]
    tones = tones[:-1] + repeats * 3 + tones[-1:]
    output, loads = model.tone_path(words + symbol_words(tones, values), path)
    return path, output[-4:], loads


@pytest.mark.parametrize("weights, flags", [
    ([], 0b110),
    ([(300, 15)], 0b100),
    ([(260, 1)], 0b100),
])
def test_degenerate_solves_apply_nothing(weights, flags):
    path, status, loads = degenerate_symbol(weights)
    assert status[0].data == (0x1 << 28) | flags
    assert status[1].data == 0
    assert status[2].data == 0
    assert loads == [(0, 0)]
    assert path.theta == 0
    solve = path.solves[-1]
    assert not solve.valid


def test_weighted_pair_gives_a_correction():
    path, status, loads = degenerate_symbol([(100, 15), (480, 15)])
    assert status[0].data & 0x7 == 0b001
    assert loads[0][0] != 0


def closed_loop(offset_ppm, symbols=40, taps=6, seed=1):
    """Time-domain loop: line, clock offset, resampler, FFT and tone path."""
    rng = np.random.default_rng(seed)
    tones = BAND
    path = model.TonePath()
    words = [model.config_word(model.OP_STEP, field=1),
             model.config_word(model.OP_GAINS, field=4 | (15 << 8))]
    model.tone_path(words + table_words(tones, 4, 8), path)

    # sample the line with the clock offset
    gain = line.line_gain(len(tones))
    spectra = [gain * line.random_points(rng, bit_array(tones, 4)) for _ in range(symbols + 1)]
    spacing = 1.0 + offset_ppm * 1e-6
    count = int((symbols + 1) * line.SYMBOL_LENGTH / spacing) + 64
    afe = line.afe_words(line.quantize_afe(line.transmit(spectra, -(taps // 2) * spacing, spacing, count)))

    resampler = model.Resampler(taps)
    outputs = []
    used = 0
    history = []
    for number in range(symbols):
        used = line.resample_symbol(resampler, afe, outputs, used, number)
        assert len(outputs) < (number + 1) * line.SYMBOL_LENGTH + line.PREFIX

        # demodulate, equalize and load the correction in the next prefix
        received = line.receive(outputs, number, gain)
        model.tone_path(symbol_words(tones, received), path)
        jump, rate = path.loads[-1]
        resampler.load(jump, rate)
        history.append((path.solves[-1].delta, rate))
    return history


@pytest.mark.parametrize("offset_ppm", [10.0, -20.0])
def test_closed_loop_settles_on_clock_offset(offset_ppm):
    history = closed_loop(offset_ppm)
    target = -offset_ppm * 1e-6 * 2 ** 32
    drift = abs(offset_ppm) * 1e-6 * line.SYMBOL_LENGTH * 2 ** 32
    deltas = [delta for delta, _ in history]
    rates = [rate for _, rate in history]
    print(f"\n{offset_ppm} ppm: rate {rates[-1]} (target {target:.0f}), "
          f"largest {max(rates, key=abs)}, first delta {deltas[0]}, last deltas {deltas[-4:]}")
    for rate in rates[-5:]:
        assert abs(rate - target) < 0.01 * abs(target)
    for delta in deltas[-5:]:
        assert abs(delta) < 0.02 * drift
    assert max(abs(rate) for rate in rates) < 1.3 * abs(target)


# rate clipped flag

RATE_MAXIMUM = (1 << 23) - 1
RATE_MINIMUM = -(1 << 23)


def forced_solve(path, monkeypatch, delta, valid=1):
    """One solve with the given drift, past the estimator, and its status packet."""
    result = model.Solve(delta, 0, 0, 1) if valid else model.Solve(0, 1, 1, 0)
    monkeypatch.setattr(model, "solve_slope", lambda *sums: result)
    return path.solve()


def clipped_bit(packet):
    return (packet[3].data >> model.RATE_CLIPPED_BIT) & 1


def loop_path(rate, ki=0, enable=1):
    path = model.TonePath()
    path.kp, path.ki, path.enable = 31, ki, enable
    path.rate = rate
    return path


@pytest.mark.parametrize("start, delta, ki, rate, clipped", [
    (RATE_MAXIMUM - 100, 101, 0, RATE_MAXIMUM, 1),
    (RATE_MAXIMUM - 100, 100, 0, RATE_MAXIMUM, 0),
    (RATE_MAXIMUM - 100, 99, 0, RATE_MAXIMUM - 1, 0),
    (RATE_MINIMUM + 100, -101, 0, RATE_MINIMUM, 1),
    (RATE_MINIMUM + 100, -100, 0, RATE_MINIMUM, 0),
    (0, (1 << 31) - 1, 0, RATE_MAXIMUM, 1),
    (0, -(1 << 31), 0, RATE_MINIMUM, 1),
    (RATE_MAXIMUM, 1 << 30, 30, RATE_MAXIMUM, 1),
    (RATE_MAXIMUM - 1, 1 << 30, 30, RATE_MAXIMUM, 0),
    (RATE_MAXIMUM, (1 << 31) - 1, 31, RATE_MAXIMUM, 0),
    (RATE_MINIMUM, -1, 31, RATE_MINIMUM, 1),
    (RATE_MINIMUM, 5, 31, RATE_MINIMUM, 0),
    (RATE_MINIMUM + 1, -1, 31, RATE_MINIMUM, 0),
])
def test_rate_clipped_at_and_past_the_limits(monkeypatch, start, delta, ki, rate, clipped):
    path = loop_path(start, ki)
    packet = forced_solve(path, monkeypatch, delta)
    assert path.rate == rate
    assert clipped_bit(packet) == clipped
    assert packet[3].data == (model.KIND_LOST << 28) | (clipped << 8)
    assert packet[2].data == rate & model.MASK32
    assert packet[0].data & 1 == 1


def test_rate_clipped_held_at_the_limit_and_coming_off(monkeypatch):
    path = loop_path(0)
    flags = [clipped_bit(forced_solve(path, monkeypatch, delta)) for delta in (1 << 24, 1 << 20, 1, 0)]
    assert flags == [1, 1, 1, 0]
    assert path.rate == RATE_MAXIMUM

    # off the limit, then onto it with a sum that lands exactly on it
    assert clipped_bit(forced_solve(path, monkeypatch, -(1 << 22))) == 0
    assert path.rate == RATE_MAXIMUM - (1 << 22)
    assert clipped_bit(forced_solve(path, monkeypatch, 1 << 22)) == 0
    assert path.rate == RATE_MAXIMUM
    assert path.rate_clipped == [1, 1, 1, 0, 0, 0]


def test_rate_clipped_is_zero_without_a_correction(monkeypatch):
    path = loop_path(0)
    assert clipped_bit(forced_solve(path, monkeypatch, -(1 << 30))) == 1

    # at the limit with the loop off, and with a solve that is not valid
    path.enable = 0
    packet = forced_solve(path, monkeypatch, -(1 << 30))
    assert (clipped_bit(packet), packet[0].data & 1, path.rate) == (0, 0, RATE_MINIMUM)
    path.enable = 1
    packet = forced_solve(path, monkeypatch, 0, valid=0)
    assert (clipped_bit(packet), packet[0].data & 0x7, path.rate) == (0, 0b110, RATE_MINIMUM)
    assert clipped_bit(forced_solve(path, monkeypatch, -1)) == 1


def test_rate_clipped_cleared_by_reset(monkeypatch):
    path = loop_path(RATE_MAXIMUM)
    assert clipped_bit(forced_solve(path, monkeypatch, 1 << 30)) == 1
    path.reset()
    assert (path.rate, path.rate_clipped) == (0, [])

    # the first packet after the reset carries its own solve's flag
    monkeypatch.undo()
    output, loads = model.tone_path([model.tone_word(k, (1000, 2000), last=int(k == 2047))
                                     for k in (0, 1023, 1024, 2047)], path)
    assert output[-1].data == model.KIND_LOST << 28
    assert loads == [(0, 0)]
    path.ki = 0
    assert clipped_bit(forced_solve(path, monkeypatch, 1 << 23)) == 1
    assert path.rate == RATE_MAXIMUM
