"""Bit-accurate model of the capture chain: CIC decimator, NCO mixer, resampler, gain and refinement block.

Input is the list of channelizer samples (12-bit I and Q at 100 Msps) that arrive with in_valid after the
cap_start cycle, in order. Output is the stored half (2,048 samples) or the 1,024 refinement samples.
"""

import math

import numpy as np

PHASE_BITS = 24
CIC_WIDTH = 27
LEVEL_FIRST = 8        # resampler outputs 8..263 set the gain
LEVEL_LAST = 263
BLOCK_FIRST = 280      # first stored or refinement sample
HALF_SAMPLES = 2048
REFINE_SAMPLES = 1024
X8_BLOCKS = 4          # x^8 blocks whose powers are summed
X8_PERIOD = 3072       # samples from one x^8 block start to the next, so the FFT is free again in time
GAIN_MAX = 12
X8_WEIGHT_SHIFT = 29   # an x^8 sample whose squarings shifted by S in all is shifted right by 29 - S more
X8_WEIGHT_DROP = 11    # largest such shift
LOG_FRACTION_BITS = 10

JOB_FILL = 0
JOB_POWER = 1
JOB_POWER_M = 2

# Quarter-wave table, sampled half a step off zero
SINE_QUARTER = [int(math.floor(1023 * math.sin(math.pi / 2 * (k + 0.5) / 256) + 0.5)) for k in range(256)]


def wrap(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def sine(phase10):
    phase10 = np.asarray(phase10, dtype=np.int64) & 1023
    index = np.where(phase10 & 256, 255 - (phase10 & 255), phase10 & 255)
    magnitude = np.asarray(SINE_QUARTER, dtype=np.int64)[index]
    return np.where(phase10 & 512, -magnitude, magnitude)


def mix(i, q, nco_step, decim):
    """Turn decimated sample k by -phase(k), phase(k) = k * nco_step * 2^n on 24 bits, using the top 10 bits.

    The NCO step is given per channelizer sample. The mixer is bypassed at n = 0 and for a zero step.
    """
    if decim == 0 or nco_step & 0xFFFFFF == 0:
        return i, q
    step = (nco_step << decim) & 0xFFFFFF
    phase = (np.arange(len(i), dtype=np.int64) * step) & 0xFFFFFF
    top = phase >> 14
    cosine = sine(top + 256)
    sine_value = sine(top)
    mixed_i = (i * cosine + q * sine_value + 512) >> 10
    mixed_q = (q * cosine - i * sine_value + 512) >> 10
    return wrap(mixed_i, 14), wrap(mixed_q, 14)


def cic(x, decim):
    """Third-order CIC by 2^decim; returns the output scaled to one guard bit above the input."""
    modulus = 1 << CIC_WIDTH
    integ1 = np.cumsum(x) % modulus
    # Each later integrator adds the previous stage's value from before the current sample
    integ2 = np.concatenate(([0], np.cumsum(integ1)[:-1])) % modulus
    integ3 = np.concatenate(([0], np.cumsum(integ2)[:-1])) % modulus
    factor = 1 << decim
    taken = integ3[factor - 1::factor]
    diff1 = np.diff(taken, prepend=0) % modulus
    diff2 = np.diff(diff1, prepend=0) % modulus
    diff3 = wrap(np.diff(diff2, prepend=0), CIC_WIDTH)
    if decim == 0:
        scaled = diff3 << 1
    else:
        shift = 3 * decim - 1
        scaled = (diff3 + (1 << (shift - 1))) >> shift
    return wrap(scaled, 14)


def saturate16(value):
    return max(-32768, min(32767, value))


def saturate14(value):
    return max(-8192, min(8191, value))


def catmull_rom(a, b, c, d, mu):
    """Twice the Catmull-Rom polynomial, Horner steps with a 7-bit mu and floor shifts."""
    c0 = 2 * b
    c1 = c - a
    c2 = 2 * a - 5 * b + 4 * c - d
    c3 = -a + 3 * b - 3 * c + d
    t2 = c2 + ((c3 * mu) >> 7)
    t1 = c1 + ((t2 * mu) >> 7)
    t0 = c0 + ((t1 * mu) >> 7)
    return saturate14((t0 + 1) >> 1)


def resample(u_i, u_q, step, limit):
    """Output k sits at input position 1 + k * step / 2^22; returns at most limit outputs."""
    one = 1 << 22
    remainder = 4 * one
    window_i = [0, 0, 0, 0]
    window_q = [0, 0, 0, 0]
    out_i = []
    out_q = []
    for x_i, x_q in zip(u_i.tolist(), u_q.tolist()):
        window_i = window_i[1:] + [x_i]
        window_q = window_q[1:] + [x_q]
        remainder -= one
        if remainder < one:
            mu = (remainder >> 15) & 0x7F
            out_i.append(catmull_rom(*window_i, mu))
            out_q.append(catmull_rom(*window_q, mu))
            remainder += step
            if len(out_i) == limit:
                break
    return out_i, out_q


def level_gain(y_i, y_q):
    """Power-of-two gain that puts the mean power of outputs 8..263 in [2^24, 2^26).

    The powers are taken of y / 4 (floor), so their sum over 256 outputs is about 16 times the mean power of y.
    """
    total = sum((a >> 2) ** 2 + (b >> 2) ** 2
                for a, b in zip(y_i[LEVEL_FIRST:LEVEL_LAST + 1], y_q[LEVEL_FIRST:LEVEL_LAST + 1]))
    if total == 0:
        return GAIN_MAX
    twice = 29 - (total.bit_length() - 1)
    if twice >= 24:
        return GAIN_MAX
    return twice >> 1


def apply_gain(value, gain):
    shift = 12 - gain
    scaled = value << 12
    if shift > 0:
        scaled += 1 << (shift - 1)
    return saturate16(scaled >> shift)


def normalize(re, im):
    """Shift both parts right until they fit 11 bits; returns them and the shift."""
    bits = (re if re >= 0 else ~re) | (im if im >= 0 else ~im)
    shift = max(0, bits.bit_length() - 10)
    return re >> shift, im >> shift, shift


def log_power(value):
    """log2 in Q5.10, the exponent of the leading one and the ten bits below it (zero-filled), 0 for 0."""
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= LOG_FRACTION_BITS:
        fraction = value >> (exponent - LOG_FRACTION_BITS)
    else:
        fraction = value << (LOG_FRACTION_BITS - exponent)
    return (exponent << LOG_FRACTION_BITS) + (fraction & ((1 << LOG_FRACTION_BITS) - 1))


def smooth(values):
    """Prefilter (1, 1) / 2 from zero state, to the top 12 bits: (w[k] + w[k-1]) >> 5."""
    padded = [0] + list(values)
    return [(padded[k + 1] + padded[k]) >> 5 for k in range(len(values))]


def power_m(re, im, squarings):
    """x^4 or x^8 of a 12-bit sample, normalized after every squaring, scaled by 16 for the FFT.

    x^8 keeps part of its magnitude: the shifts of its three squarings add to S, and the result is shifted
    right by 29 - S more (0 to 11), which weights each sample by about |x|^2.
    """
    total = 0
    for _ in range(squarings):
        re, im, shift = normalize(re * re - im * im, 2 * re * im)
        total += shift
    if squarings == 3:
        drop = min(X8_WEIGHT_DROP, max(0, X8_WEIGHT_SHIFT - total))
        re >>= drop
        im >>= drop
    return re << 4, im << 4


def block_span(job, mod8):
    """Gained samples that a job runs through: a half, one refinement block, or the four x^8 blocks and their gaps."""
    if job == JOB_FILL:
        return HALF_SAMPLES
    if job == JOB_POWER_M and mod8:
        return (X8_BLOCKS - 1) * X8_PERIOD + REFINE_SAMPLES
    return REFINE_SAMPLES


def capture(samples_i, samples_q, job, decim, step, nco_step, mod8=False):
    """Returns a dict with the gain, the block (I and Q lists) and, for a fill, the 1,024 memory words.

    An x^8 job keeps the first 1,024 samples of every X8_PERIOD, four blocks in all.
    """
    length = block_span(job, mod8)
    u_i = cic(np.asarray(samples_i, dtype=np.int64), decim)
    u_q = cic(np.asarray(samples_q, dtype=np.int64), decim)
    mixed_i, mixed_q = mix(u_i, u_q, nco_step, decim)
    y_i, y_q = resample(mixed_i, mixed_q, step, BLOCK_FIRST + length)
    if len(y_i) < BLOCK_FIRST + length:
        raise ValueError(f"input too short: {len(y_i)} resampler outputs")
    gain = level_gain(y_i, y_q)
    w_i = [apply_gain(v, gain) for v in y_i[BLOCK_FIRST:BLOCK_FIRST + length]]
    w_q = [apply_gain(v, gain) for v in y_q[BLOCK_FIRST:BLOCK_FIRST + length]]
    result = {"gain": gain, "block_i": w_i, "block_q": w_q}
    if job == JOB_FILL:
        words = []
        for k in range(0, length, 2):
            word = (w_i[k] & 0xFFFF) | (w_q[k] & 0xFFFF) << 16 | (w_i[k + 1] & 0xFFFF) << 32 | (w_q[k + 1] & 0xFFFF) << 48
            words.append(word)
        result["words"] = words
    elif job == JOB_POWER:
        result["ref_i"] = [log_power(a * a + b * b) for a, b in zip(smooth(w_i), smooth(w_q))]
        result["ref_q"] = [0] * length
    else:
        pairs = [power_m(a, b, 3 if mod8 else 2) for a, b in zip(smooth(w_i), smooth(w_q))]
        pairs = [pair for k, pair in enumerate(pairs) if k % X8_PERIOD < REFINE_SAMPLES]
        result["ref_i"] = [p[0] for p in pairs]
        result["ref_q"] = [p[1] for p in pairs]
    return result


def inputs_needed(decim, step, length):
    """Input samples that certainly cover BLOCK_FIRST + length resampler outputs."""
    outputs = BLOCK_FIRST + length + 4
    return int((outputs * step / (1 << 22) + 8) * (1 << decim)) + 64
