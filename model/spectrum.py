import numpy as np

FFT_SIZE = 1024
BINS_PER_SPAN = 256


# ROUNDING AND BIT HELPERS

def round_half_away(value):
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def saturate16(value):
    return np.clip(value, -32768, 32767)


def bit_reverse10(index):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(10):
        result |= ((index >> bit) & 1) << (9 - bit)
    return result


# HANN WINDOW

def quarter_table():
    k = np.arange(257)
    return round_half_away(32768 * np.cos(2 * np.pi * k / FFT_SIZE))


def window_coefficients():
    table = quarter_table()
    n = np.arange(FFT_SIZE)
    cosine = np.empty(FFT_SIZE, dtype=np.int64)
    first = n <= 256
    second = (n > 256) & (n <= 512)
    third = (n > 512) & (n <= 768)
    fourth = n > 768
    cosine[first] = table[n[first]]
    cosine[second] = -table[512 - n[second]]
    cosine[third] = -table[n[third] - 512]
    cosine[fourth] = table[1024 - n[fourth]]
    return np.minimum(65535, 32768 - cosine)


WINDOW = window_coefficients()


def apply_window(sample_i, sample_q):
    """12-bit I and Q of one frame to 16-bit windowed I and Q."""
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    windowed_i = (sample_i * WINDOW + 2048) >> 12
    windowed_q = (sample_q * WINDOW + 2048) >> 12
    return windowed_i, windowed_q


# FFT

def twiddle(t):
    angle = 2 * np.pi * np.asarray(t) / FFT_SIZE
    return round_half_away(32767 * np.cos(angle)), round_half_away(32767 * np.sin(angle))


def fft_dif(real, imag):
    """Radix-2 DIF with 1/2 scaling per stage; returns the natural-order bins."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    index = np.arange(FFT_SIZE)

    for stage in range(1, 11):
        half = 512 >> (stage - 1)
        top = index[(index & half) == 0]
        bottom = top + half
        wc, ws = twiddle((top % half) * (512 // half))

        a_re, a_im = real[top], imag[top]
        b_re, b_im = real[bottom], imag[bottom]
        d_re = a_re - b_re
        d_im = a_im - b_im
        product_re = d_re * wc + d_im * ws
        product_im = d_im * wc - d_re * ws

        real[top] = (a_re + b_re + 1) >> 1
        imag[top] = (a_im + b_im + 1) >> 1
        real[bottom] = saturate16((product_re + 32768) >> 16)
        imag[bottom] = saturate16((product_im + 32768) >> 16)

    order = bit_reverse10(np.arange(FFT_SIZE))
    return real[order], imag[order]


# POWER AND AVERAGING

def power(real, imag):
    return (real * real + imag * imag) >> 4


def effective_avg_log2(avg_log2):
    return min(int(avg_log2), 4)


def frame_power(sample_i, sample_q):
    windowed_i, windowed_q = apply_window(sample_i, sample_q)
    real, imag = fft_dif(windowed_i, windowed_q)
    return power(real, imag)


def averaged_power(frames_i, frames_q):
    """Sum of the power of every frame given; 32-bit words."""
    total = np.zeros(FFT_SIZE, dtype=np.int64)
    for sample_i, sample_q in zip(frames_i, frames_q):
        total += frame_power(sample_i, sample_q)
    assert total.max() < 2**32
    return total


# REFINEMENT SEARCHES

RATE_FIRST = 160
RATE_LAST = 352
SIDE_WEIGHTS = (2, 4)         # x^4, x^8
SCORE_DROPPED_BITS = (8, 10)  # one x^4 block, the sum of four x^8 blocks


def carrier_scores(power_bins, rate_bin, mod8):
    """Each x^M bin's power plus 2 (x^4) or 4 (x^8) times the smaller three-bin sum a symbol rate below and above.

    Only the carrier line has a line at both of those places, so a side line at the carrier plus or minus
    the symbol rate scores low. The powers (for x^8 the sum over its four blocks) lose their eight or ten low
    bits first, and bins are indexed modulo 1,024.
    """
    bins = np.asarray(power_bins, dtype=np.int64) >> SCORE_DROPPED_BITS[int(mod8)]
    window = bins + np.roll(bins, 1) + np.roll(bins, -1)
    below = np.roll(window, rate_bin)
    above = np.roll(window, -rate_bin)
    return bins + SIDE_WEIGHTS[int(mod8)] * np.minimum(below, above)


# STITCH

def log2_q88(value):
    value = int(value)
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 8:
        fraction = (value >> (exponent - 8)) & 0xFF
    else:
        fraction = (value << (8 - exponent)) & 0xFF
    return 256 * exponent + fraction


def stitch(average, avg_log2):
    """Averaged FFT sums of one span to its 256 band bins."""
    shift = effective_avg_log2(avg_log2)
    band = np.zeros(BINS_PER_SPAN, dtype=np.int64)
    for j in range(BINS_PER_SPAN):
        shifted = 128 + 3 * j + np.arange(3)
        fft_bins = (shifted + 512) % FFT_SIZE
        band[j] = log2_q88(int(average[fft_bins].sum()) >> shift)
    return band


def span_band(frames_i, frames_q, avg_log2):
    return stitch(averaged_power(frames_i, frames_q), avg_log2)

