"""Synthetic channelizer input for the control tests: root-raised-cosine PSK carriers plus noise."""

import numpy as np

SAMPLE_RATE_HZ = 100e6


def rrc(t, rolloff=0.2):
    """Root-raised-cosine pulse for symbol period 1, with the removable points nudged."""
    t = np.where(np.abs(t) < 1e-9, 1e-9, t)
    edge = np.abs(np.abs(t) - 1 / (4 * rolloff)) < 1e-9
    t = np.where(edge, t + 1e-6, t)
    numerator = np.sin(np.pi * t * (1 - rolloff)) + 4 * rolloff * t * np.cos(np.pi * t * (1 + rolloff))
    denominator = np.pi * t * (1 - (4 * rolloff * t) ** 2)
    return numerator / denominator


def psk_carrier(count, rate_hz, offset_hz, order, rng, rms=400.0, span=8, rolloff=0.2):
    """PSK carrier sampled at 100 Msps, pulse evaluated at every sample time."""
    samples_per_symbol = SAMPLE_RATE_HZ / rate_hz
    symbols_needed = int(count / samples_per_symbol) + 2 * span + 4
    symbols = np.exp(2j * np.pi * rng.integers(0, order, symbols_needed) / order)
    times = np.arange(count) / samples_per_symbol + span
    nearest = np.floor(times).astype(int)
    signal = np.zeros(count, dtype=complex)
    for offset in range(-span, span + 1):
        index = nearest + offset
        signal += symbols[index] * rrc(times - index, rolloff)
    signal *= np.exp(2j * np.pi * offset_hz * np.arange(count) / SAMPLE_RATE_HZ)
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def quantize(signal, noise_rms, rng):
    noisy = signal + noise_rms / np.sqrt(2) * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    i = np.clip(np.round(noisy.real), -2048, 2047).astype(int)
    q = np.clip(np.round(noisy.imag), -2048, 2047).astype(int)
    return i, q


def valid_gaps(count, probability, rng):
    """Idle cycles before each sample, for in_valid asserted with the given probability."""
    if probability >= 1.0:
        return np.zeros(count, dtype=int)
    return rng.geometric(probability, count) - 1
