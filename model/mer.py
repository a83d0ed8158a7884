import numpy as np

from .signal import (FULL_SCALE, SAMPLE_RATE, carrier_symbols, channelizer_response, line_frequencies,
                     line_shift, rrc_response, symbols_per_period, tune_hz)


def db(ratio):
    return 10 * np.log10(ratio)


def symbol_samples(sample_i, sample_q, carrier, tune_word):
    """Matched-filter output at the known symbol instants of one period."""
    period = len(sample_i)
    count = symbols_per_period(carrier, period)
    rate = count * SAMPLE_RATE / period
    lines = np.fft.fft(np.asarray(sample_i) + 1j * np.asarray(sample_q))
    baseband = np.roll(lines, -line_shift(carrier, tune_word, period))
    filtered = baseband * rrc_response(line_frequencies(period), rate, carrier.rolloff)
    index = np.fft.fftfreq(period, 1.0 / period).astype(np.int64)
    folded = np.zeros(count, dtype=np.complex128)
    np.add.at(folded, index % count, filtered)
    return np.fft.ifft(folded) * count / period


def reference_mer(sample_i, sample_q, carrier, tune_word):
    """Data-aided MER in dB: ideal matched filter, timing and carrier phase from the known symbols."""
    period = len(sample_i)
    received = symbol_samples(sample_i, sample_q, carrier, tune_word)
    known, _ = carrier_symbols(carrier, period)
    gain = np.vdot(known, received) / np.vdot(known, known)
    error = received - gain * known
    return float(db(np.sum(np.abs(gain * known) ** 2) / np.sum(np.abs(error) ** 2)))


def theoretical_mer(carrier, band, tune_word):
    """MER from the powers: modulation noise, white noise and 12-bit rounding in the symbol bandwidth."""
    offset = carrier.centre_hz + carrier.offset_hz - tune_hz(tune_word)
    passband = channelizer_response(np.array([offset]))[0]
    signal_power = FULL_SCALE ** 2 * 10 ** (carrier.level_db / 10) * passband ** 2
    noise_density = 1.0 / 6 / SAMPLE_RATE
    if band.noise_db is not None:
        noise_density += FULL_SCALE ** 2 * 10 ** (band.noise_db / 10) * passband ** 2 / SAMPLE_RATE
    inverse = noise_density * carrier.rate_baud / signal_power
    if carrier.mer_db is not None:
        inverse += 10 ** (-carrier.mer_db / 10)
    return float(db(1 / inverse))


def equalized_mer(sample_i, sample_q, carrier, tune_word, taps, samples_per_symbol=1.8):
    """Data-aided MER behind a T/2 equalizer of the block's length, with the least-squares taps.

    The capture is taken as an ideal anti-alias filter at its own Nyquist edge, and timing and carrier from the known
    symbols. The best tap delay is used. Because the block adapts its taps, this bounds what it can measure.
    """
    period = len(sample_i)
    count = symbols_per_period(carrier, period)
    rate = count * SAMPLE_RATE / period
    lines = np.fft.fft(np.asarray(sample_i) + 1j * np.asarray(sample_q))
    baseband = np.roll(lines, -line_shift(carrier, tune_word, period))
    frequency = line_frequencies(period)
    baseband[np.abs(frequency) >= samples_per_symbol * rate / 2] = 0

    index = np.fft.fftfreq(period, 1.0 / period).astype(np.int64)
    folded = np.zeros(2 * count, dtype=np.complex128)
    np.add.at(folded, index % (2 * count), baseband)
    half_symbol = np.fft.ifft(folded) * 2 * count / period

    known, _ = carrier_symbols(carrier, period)
    best = None
    for delay in range(taps):
        position = (2 * np.arange(count)[:, None] + np.arange(taps)[None, :] - delay) % (2 * count)
        matrix = half_symbol[position]
        weights = np.linalg.lstsq(matrix, known, rcond=None)[0]
        error = matrix @ weights - known
        value = float(db(np.sum(np.abs(known) ** 2) / np.sum(np.abs(error) ** 2)))
        best = value if best is None else max(best, value)
    return best
