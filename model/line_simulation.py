"""DMT line for the model tests and the test vectors"""

import numpy as np

import tavira_model as model

FFT_SIZE = 4096
PREFIX = 64
SYMBOL_LENGTH = FFT_SIZE + PREFIX
TONE_SCALE = 32768
AFE_SCALE = 8192
SAMPLE_SCALE = 16384


def axis_levels(bits):
    """Decision levels of one axis, in units of 1.0."""
    if bits == 0:
        return np.zeros(1)
    count = 1 << bits
    return ((2 * np.arange(count) + 1) / count) - 1.0


def random_points(rng, bit_loads):
    """One constellation point per tone for the given bit loads."""
    points = np.zeros(len(bit_loads), dtype=complex)
    for tone, bits in enumerate(bit_loads):
        if bits:
            real_levels = axis_levels((bits + 1) >> 1)
            imaginary_levels = axis_levels(bits >> 1)
            points[tone] = rng.choice(real_levels) + 1j * rng.choice(imaginary_levels)
    return points


def tone_pair(value):
    """Complex value in units of 1.0 as a saturated s16.15 pair."""
    real = int(np.clip(np.round(value.real * TONE_SCALE), -32768, 32767))
    imaginary = int(np.clip(np.round(value.imag * TONE_SCALE), -32768, 32767))
    return (real, imaginary)


def delay_phase(tones, delay):
    """Rotation of tone k when the sampling instants move later by delay samples."""
    return np.exp(2j * np.pi * np.asarray(tones) * delay / FFT_SIZE)


def transmit(spectra, start, spacing, count):
    """Line signal at times start + n * spacing for n below count.

    Symbol m occupies [m * SYMBOL_LENGTH, (m + 1) * SYMBOL_LENGTH) and its
    FFT window starts PREFIX samples in. A spectrum holds X[k] for k below
    FFT_SIZE / 2, and the FFT of the window gives X back."""
    times = start + np.arange(count) * spacing
    signal = np.zeros(count)
    symbol = np.floor(times / SYMBOL_LENGTH).astype(int)
    for number, spectrum in enumerate(spectra):
        chosen = np.nonzero(symbol == number)[0]
        if len(chosen) == 0:
            continue
        first = times[chosen[0]] - number * SYMBOL_LENGTH - PREFIX
        values = uniform_sum(np.asarray(spectrum, dtype=complex), first, spacing, len(chosen))
        signal[chosen] = (2.0 / FFT_SIZE) * np.real(values)
    return signal


def uniform_sum(spectrum, first, spacing, count):
    """Sum over k of X[k] exp(2j pi k (first + n spacing) / FFT_SIZE), by Bluestein's chirp."""
    tones = len(spectrum)
    step = 2 * np.pi * spacing / FFT_SIZE
    tone_index = np.arange(tones)
    sample_index = np.arange(count)
    weighted = spectrum * np.exp(2j * np.pi * tone_index * first / FFT_SIZE + 0.5j * step * tone_index ** 2)
    size = 1 << int(np.ceil(np.log2(tones + count)))
    lags = np.arange(-(tones - 1), count)
    chirp = np.exp(-0.5j * step * lags.astype(float) ** 2)
    product = np.fft.ifft(np.fft.fft(weighted, size) * np.fft.fft(chirp, size))
    return np.exp(0.5j * step * sample_index ** 2) * product[tones - 1:tones - 1 + count]


def quantize_afe(values):
    return [int(v) for v in np.clip(np.round(np.asarray(values) * AFE_SCALE), -8192, 8191)]


def afe_words(samples):
    return [sample & 0x3FFF for sample in samples]


def receive(outputs, number, gain):
    """Tone values (units of 1.0) of symbol number from the resampled stream."""
    start = number * SYMBOL_LENGTH + PREFIX
    window = np.asarray(outputs[start:start + FFT_SIZE], dtype=float) / SAMPLE_SCALE
    return np.fft.fft(window)[:FFT_SIZE // 2] / gain


def resample_symbol(resampler, afe, outputs, used, number):
    """Run AFE words from index ``used`` through the resampler, appending to
    ``outputs``, until the outputs reach the end of symbol ``number``; keep a
    few words back so that the resampler never runs far ahead. Returns the
    new count of words used."""
    target = (number + 1) * SYMBOL_LENGTH
    while len(outputs) < target:
        chunk = max(1, target - len(outputs) - 3)
        outputs += resampler.run(afe[used:used + chunk])
        used += chunk
    return used


def line_gain(active_tones, rms=0.15, point_power=0.5):
    """Spectrum scale that gives the line signal the wanted RMS value."""
    return rms * FFT_SIZE / (2.0 * np.sqrt(active_tones * point_power / 2.0))


def dmt_afe(rng, count, tones=np.arange(32, 1900), bits=6, rms=0.2):
    """AFE samples of a DMT line signal of random points."""
    loads = np.zeros(FFT_SIZE // 2, dtype=int)
    loads[tones] = bits
    gain = line_gain(len(tones), rms)
    symbols = count // SYMBOL_LENGTH + 1
    spectra = [gain * random_points(rng, loads) for _ in range(symbols)]
    return quantize_afe(transmit(spectra, 0.0, 1.0, count))


class ToneLine:
    """FFT tones of a line whose sampling instants follow the NCO loads"""

    def __init__(self, rng, channel, timing=0.0, drift=0.0, noise=0.0):
        self.rng = rng
        self.channel = np.asarray(channel, dtype=complex)
        self.timing = timing
        self.drift = drift
        self.noise = noise

    def values(self, points):
        values = points * self.channel * delay_phase(np.arange(len(points)), self.timing)
        if np.any(self.noise):
            values = values + self.noise * (self.rng.normal(size=len(points))
                                            + 1j * self.rng.normal(size=len(points)))
        return values

    def follow(self, load):
        # A jump and the rate both move the next symbol's sampling instants later.
        jump, rate = load
        self.timing += self.drift + (jump + rate * SYMBOL_LENGTH) / 2 ** 32
