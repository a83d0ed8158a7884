from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 100e6
TUNE_LSB_HZ = 1e6 / 4096
FULL_SCALE = 2047
PASS_EDGE_HZ = 40e6
STOP_EDGE_HZ = 46e6
CARRIER_GRID_HZ = SAMPLE_RATE / 1024


@dataclass
class Carrier:
    centre_hz: float            # on CARRIER_GRID_HZ for whole cycles per period
    rate_baud: float            # rounded per stream to whole symbols per period
    modulation: str = "qpsk"    # qpsk, 8psk or tone
    rolloff: float = 0.2
    level_db: float = -15.0     # power relative to a full-scale complex sine
    offset_hz: float = 0.0      # residual, rounded per stream to its line spacing
    mer_db: float = None        # modulation noise on the symbols
    seed: int = 1


@dataclass
class Band:
    carriers: list
    noise_db: float = -45.0     # white noise power over the sub-band
    seed: int = 7
    lead_in: int = 0            # samples at the start of every period, scaled by lead_in_db
    lead_in_db: float = 0.0


def snap_carrier(centre_hz):
    return round(centre_hz / CARRIER_GRID_HZ) * CARRIER_GRID_HZ


def tune_hz(tune_word):
    return tune_word * TUNE_LSB_HZ


def symbols_per_period(carrier, period):
    return int(round(carrier.rate_baud * period / SAMPLE_RATE))


def true_rate(carrier, period):
    return symbols_per_period(carrier, period) * SAMPLE_RATE / period


def line_frequencies(period):
    return np.fft.fftfreq(period, 1.0 / SAMPLE_RATE)


# PULSE AND CHANNELIZER RESPONSES

def rrc_response(frequency, rate, rolloff):
    """Root-raised-cosine amplitude, 1 in the flat part."""
    magnitude = np.abs(frequency)
    inner = (1 - rolloff) * rate / 2
    outer = (1 + rolloff) * rate / 2
    response = np.zeros_like(magnitude)
    response[magnitude <= inner] = 1.0
    slope = (magnitude > inner) & (magnitude < outer)
    response[slope] = np.cos(np.pi / (2 * rolloff * rate) * (magnitude[slope] - inner))
    return response


def channelizer_response(frequency):
    magnitude = np.abs(frequency)
    response = np.zeros_like(magnitude)
    response[magnitude <= PASS_EDGE_HZ] = 1.0
    slope = (magnitude > PASS_EDGE_HZ) & (magnitude < STOP_EDGE_HZ)
    position = (magnitude[slope] - PASS_EDGE_HZ) / (STOP_EDGE_HZ - PASS_EDGE_HZ)
    response[slope] = 0.5 * (1 + np.cos(np.pi * position))
    return response


# SYMBOLS

def constellation(modulation):
    order = 8 if modulation == "8psk" else 4
    offset = np.pi / 4 if order == 4 else 0.0
    return np.exp(1j * (offset + 2 * np.pi * np.arange(order) / order))


def carrier_symbols(carrier, period):
    """Known symbols and the noisy symbols that are transmitted."""
    count = symbols_per_period(carrier, period)
    generator = np.random.default_rng([carrier.seed, period])
    points = constellation(carrier.modulation)
    known = points[generator.integers(0, len(points), count)]
    sent = known.copy()
    if carrier.mer_db is not None:
        sigma = np.sqrt(10 ** (-carrier.mer_db / 10) / 2)
        sent = sent + sigma * (generator.standard_normal(count) + 1j * generator.standard_normal(count))
    return known, sent


def carrier_lines(carrier, period, symbol_spectrum):
    """Spectrum lines of a shaped carrier at baseband, before scaling."""
    count = len(symbol_spectrum)
    frequency = line_frequencies(period)
    index = np.fft.fftfreq(period, 1.0 / period).astype(np.int64)
    rate = count * SAMPLE_RATE / period
    return symbol_spectrum[index % count] * rrc_response(frequency, rate, carrier.rolloff)


def line_shift(carrier, tune_word, period):
    spacing = SAMPLE_RATE / period
    return int(round((carrier.centre_hz + carrier.offset_hz - tune_hz(tune_word)) / spacing))


def shifted(lines, shift):
    """Lines moved up by shift. Lines pushed past the sub-band edge are dropped rather than wrapped, since the
    channelizer filters them out before it decimates."""
    period = len(lines)
    target = np.fft.fftfreq(period, 1.0 / period).astype(np.int64) + shift
    kept = np.where((target >= -(period // 2)) & (target < period // 2), lines, 0)
    return np.roll(kept, shift)


# STREAM

def stream_lines(band, tune_word, period):
    """Spectrum of the stream before rounding, so that stream = ifft(lines)."""
    total = np.zeros(period, dtype=np.complex128)
    full_scale_power = FULL_SCALE ** 2

    for carrier in band.carriers:
        shift = line_shift(carrier, tune_word, period)
        if carrier.modulation == "tone":
            lines = np.zeros(period, dtype=np.complex128)
            lines[0] = period * np.sqrt(full_scale_power * 10 ** (carrier.level_db / 10))
            total += shifted(lines, shift)
            continue

        known, sent = carrier_symbols(carrier, period)
        clean = carrier_lines(carrier, period, np.fft.fft(known))
        clean_power = np.sum(np.abs(clean) ** 2) / period ** 2
        scale = np.sqrt(full_scale_power * 10 ** (carrier.level_db / 10) / clean_power)
        total += shifted(scale * carrier_lines(carrier, period, np.fft.fft(sent)), shift)

    if band.noise_db is not None:
        generator = np.random.default_rng([band.seed, tune_word, period])
        sigma = np.sqrt(full_scale_power * 10 ** (band.noise_db / 10) * period / 2)
        total += sigma * (generator.standard_normal(period) + 1j * generator.standard_normal(period))

    return total * channelizer_response(line_frequencies(period))


def quantized(samples):
    sample_i = np.clip(np.round(samples.real), -2048, 2047).astype(np.int64)
    sample_q = np.clip(np.round(samples.imag), -2048, 2047).astype(np.int64)
    return sample_i, sample_q


def stream(band, tune_word, period):
    """12-bit I and Q of one period, as the channelizer delivers them at this tune word."""
    samples = np.fft.ifft(stream_lines(band, tune_word, period))
    samples[:band.lead_in] *= 10 ** (band.lead_in_db / 20)
    return quantized(samples)


# SCAN STREAM

def power_density(band, tune_word, frequency):
    """Expected power per hertz of the band at the channelizer output."""
    full_scale_power = FULL_SCALE ** 2
    density = np.zeros_like(frequency)
    for carrier in band.carriers:
        offset = frequency - (carrier.centre_hz + carrier.offset_hz - tune_hz(tune_word))
        power = full_scale_power * 10 ** (carrier.level_db / 10)
        if carrier.modulation == "tone":
            continue
        density += power / carrier.rate_baud * rrc_response(offset, carrier.rate_baud, carrier.rolloff) ** 2
    if band.noise_db is not None:
        density += full_scale_power * 10 ** (band.noise_db / 10) / SAMPLE_RATE
    return density * channelizer_response(frequency) ** 2


def scan_stream(band, tune_word, period=512):
    """A stream with the band's expected spectrum and no frame-to-frame scatter.

    Lines sit on every second bin of a 1,024-point frame, with magnitudes from the power density and phases that step
    by a random quarter turn from line to line. After the Hann window a bin then holds either half of one line or a
    quarter of two lines in quadrature, so every frame shows the expected spectrum, as the average of many frames of a
    real band would.
    """
    frequency = line_frequencies(period)
    spacing = SAMPLE_RATE / period
    magnitude = period * np.sqrt(power_density(band, tune_word, frequency) * spacing)
    generator = np.random.default_rng([band.seed, tune_word, period])
    order = np.argsort(frequency)
    steps = generator.choice([-0.5, 0.5], period) * np.pi
    phase = np.empty(period)
    phase[order] = np.cumsum(steps)
    lines = magnitude * np.exp(1j * phase)

    for carrier in band.carriers:
        if carrier.modulation == "tone":
            tone = np.zeros(period, dtype=np.complex128)
            tone[0] = period * np.sqrt(FULL_SCALE ** 2 * 10 ** (carrier.level_db / 10))
            lines += np.roll(tone, line_shift(carrier, tune_word, period))
    return quantized(np.fft.ifft(lines))


def packed(sample_i, sample_q):
    return ((sample_i & 0xFFF) << 12) | (sample_q & 0xFFF)


def rail_fraction(sample_i, sample_q):
    return float(np.mean((np.abs(sample_i) >= 2047) | (np.abs(sample_q) >= 2047)))
