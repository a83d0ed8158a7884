import math
import os
import re
from dataclasses import dataclass, field

import numpy as np

from . import capture, control, demod, finder, mer, signal, spectrum

SPAN_CENTRE0_TUNE = 4_044_800
SPAN_STEP_TUNE = 307_200
SCAN_PERIOD = 512
MEASURE_PERIOD = 16384
CAPTURE_SAMPLES_PER_SYMBOL = 1.8
REFINE_SAMPLES_PER_SYMBOL = 4
HALF_SAMPLES = 2048
REFINE_BLOCK = 1024
DEMOD_CYCLES = 4200
FRAME_SAMPLE_STRIDE = 6144

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "tps_pkg.sv")

MER_TOLERANCE = (150, 50)     # centi-dB below and above the float reference
EXACT_MER_TOLERANCE = (1, 1)  # rounding of the bit-accurate reading
PAUSE_CYCLES = 16384          # smp_valid low after each refinement block, far beyond the FFT's time for a block


def equalizer_taps():
    """EQ_TAPS of the RTL package, since the expected MER depends on the equalizer length."""
    with open(PACKAGE) as handle:
        match = re.search(r"localparam\s+int\s+EQ_TAPS\s*=\s*(\d+)", handle.read())
    if match is None:
        raise RuntimeError(f"EQ_TAPS not found in {PACKAGE}")
    return int(match.group(1))


@dataclass
class Settings:
    span_first: int = 0
    span_last: int = 15
    avg_log2: int = 4
    settle: int = 1024
    threshold: int = 0x200
    min_width: int = 3
    refine_kbd: int = 8000
    entry_first: int = 0
    entry_count: int = 0        # 0 means 64
    measure_period: int = MEASURE_PERIOD
    valid_ratio: tuple = (100, 115)
    equalizer_taps: int = field(default_factory=equalizer_taps)

    def spans(self):
        if self.span_last < self.span_first:
            return [self.span_first]
        return list(range(self.span_first, self.span_last + 1))

    def frames(self):
        return 1 << spectrum.effective_avg_log2(self.avg_log2)

    def measured_entries(self):
        count = self.entry_count if self.entry_count else 64
        return [self.entry_first + offset for offset in range(count) if self.entry_first + offset < 64]

    def holdoff(self):
        return self.settle + 64


@dataclass
class Measurement:
    entry: int
    tune_word: int
    carrier: signal.Carrier
    mer_cdb: int
    matched_cdb: int
    theory_cdb: int
    flags: int
    centre_tune: int
    centre_tolerance: int
    rate_kbd: int
    rate_tolerance: int
    tolerance: tuple
    source: int
    error_sum: int = 0
    signal_sum: int = 0
    word0_centre: int = 0
    word0_rate: int = 0
    clipped: tuple = (0, 0)     # stored sample parts at the positive and negative limits


@dataclass
class Result:
    tune_words: list = field(default_factory=list)
    periods: list = field(default_factory=list)
    band_first: int = 0
    band: np.ndarray = None
    table: dict = field(default_factory=dict)
    scanned: list = field(default_factory=list)     # word0 of each entry as the SCAN wrote it
    entry_count: int = 0
    measurements: list = field(default_factory=list)
    cycles: int = 0
    pauses: list = field(default_factory=list)     # samples before each pause, for every tune


def span_tune(span):
    return SPAN_CENTRE0_TUNE + SPAN_STEP_TUNE * span


def input_cycles(samples, settings):
    numerator, denominator = settings.valid_ratio
    return int(math.ceil(samples * denominator / numerator))


# SCAN

def scan(band, settings, result):
    """Spectrum of every span, stitch, then the finder; rewrites the table's valid entries."""
    spans = settings.spans()
    pieces = []
    for span in spans:
        tune_word = span_tune(span)
        sample_i, sample_q = signal.scan_stream(band, tune_word, SCAN_PERIOD)
        frames = settings.frames()
        frame_i = [np.tile(sample_i, 2)] * frames
        frame_q = [np.tile(sample_q, 2)] * frames
        pieces.append(spectrum.span_band(frame_i, frame_q, settings.avg_log2))
        result.tune_words.append(tune_word)
        result.periods.append(SCAN_PERIOD)
        result.pauses.append((0, 0))
        result.cycles += settings.holdoff() + input_cycles(frames * FRAME_SAMPLE_STRIDE, settings) + 2000

    result.band_first = spectrum.BINS_PER_SPAN * spans[0]
    result.band = np.concatenate(pieces)
    words = finder.find_carriers(result.band, result.band_first, settings.threshold, settings.min_width)
    result.cycles += 8 * len(result.band) + 200 * len(words)

    for entry in list(result.table):
        result.table[entry] &= ~(1 << 58)
    for entry, word in enumerate(words):
        result.table[entry] = word
    result.scanned = list(words)
    result.entry_count = len(words)


# MEASURE

def nearest_carrier(band, tune_word):
    carriers = [carrier for carrier in band.carriers if carrier.modulation != "tone"]
    return min(carriers, key=lambda carrier: abs(carrier.centre_hz + carrier.offset_hz - signal.tune_hz(tune_word)))


def stream_from(sample_i, sample_q, first, count):
    """count samples of the periodic stream, from index first on."""
    index = (first + np.arange(count)) % len(sample_i)
    return np.asarray(sample_i)[index], np.asarray(sample_q)[index]


def first_peak(values, first, last):
    """Bin of the largest value in first..last, the lowest of tied bins as in the RTL."""
    return first + int(np.argmax(np.asarray(values[first:last + 1])))


def block_power(block):
    """Bin powers of a refinement job, summed over its blocks of 1,024 samples."""
    total = np.zeros(REFINE_BLOCK, dtype=np.int64)
    for first in range(0, len(block["ref_i"]), REFINE_BLOCK):
        real, imag = spectrum.fft_dif(block["ref_i"][first:first + REFINE_BLOCK],
                                      block["ref_q"][first:first + REFINE_BLOCK])
        total += spectrum.power(real, imag)
    return total


def refinement_peaks(rate_block, carrier_block, mod8):
    """Rate line in bins 160 to 352, then the carrier line scored with its side lines at that rate."""
    rate_peak = first_peak(block_power(rate_block), spectrum.RATE_FIRST, spectrum.RATE_LAST)
    scores = spectrum.carrier_scores(block_power(carrier_block), rate_peak, mod8)
    return rate_peak, first_peak(scores, 0, REFINE_BLOCK - 1)


def refinement_blocks(sample_i, sample_q, entry):
    """Rate and x^M blocks of a refined entry from the start of its stream, and the input samples each takes."""
    probe_decim, probe_step = entry["probe"]
    count = capture.inputs_needed(probe_decim, probe_step, capture.REFINE_SAMPLES)
    carrier_count = capture.inputs_needed(probe_decim, probe_step,
                                          capture.block_span(capture.JOB_POWER_M, entry["mod8"]))
    rate_block = capture.capture(*stream_from(sample_i, sample_q, 0, count), capture.JOB_POWER,
                                 probe_decim, probe_step, 0, entry["mod8"])
    carrier_block = capture.capture(*stream_from(sample_i, sample_q, count, carrier_count), capture.JOB_POWER_M,
                                    probe_decim, probe_step, 0, entry["mod8"])
    return rate_block, carrier_block, count, carrier_count


def bit_exact_entry(sample_i, sample_q, word, settings):
    """Error and signal sums, locked bit and written centre and rate from the capture and demodulator models.

    The capture takes its first sample right after the hold-off. A refined entry is played with a pause of
    PAUSE_CYCLES after each refinement block, so that each following job starts on the first sample after it.
    """
    entry = control.entry_settings(word, settings.refine_kbd)
    centre, rate, nco_step = entry["centre"], entry["rate"], 0
    decim, step = entry["fill"]
    position = 0
    pauses = (0, 0)
    if entry["refine"]:
        rate_block, carrier_block, count, carrier_count = refinement_blocks(sample_i, sample_q, entry)
        refined = control.refine_entry(entry, *refinement_peaks(rate_block, carrier_block, entry["mod8"]))
        centre, rate, nco_step = refined["centre"], refined["rate"], refined["nco_step"]
        decim, step = refined["fill"]
        position = count + carrier_count
        pauses = (count, count + carrier_count)

    count = capture.inputs_needed(decim, step, capture.HALF_SAMPLES)
    fill = capture.capture(*stream_from(sample_i, sample_q, position, count), capture.JOB_FILL, decim, step,
                           nco_step, entry["mod8"])
    result = demod.demodulate(list(zip(fill["block_i"], fill["block_q"])), entry["mod8"], demod.LoopConfig(),
                              settings.equalizer_taps)
    stored = fill["block_i"] + fill["block_q"]
    result["clipped"] = (stored.count(32767), stored.count(-32768))
    return result, centre, rate, pauses


def measure(band, settings, result):
    """Expected outcome of MEASURE for every valid, non-skip entry of the range."""
    for entry in settings.measured_entries():
        word = result.table.get(entry)
        if word is None or not (word >> 58) & 1 or finder.modulation(word) >= 2:
            continue

        tune_word = finder.centre_tune(word)
        period = settings.measure_period
        carrier = nearest_carrier(band, tune_word)
        sample_i, sample_q = signal.stream(band, tune_word, period)
        result.tune_words.append(tune_word)
        result.periods.append(period)

        measured_db = mer.equalized_mer(sample_i, sample_q, carrier, tune_word, settings.equalizer_taps)
        matched_db = mer.reference_mer(sample_i, sample_q, carrier, tune_word)
        theory_db = mer.theoretical_mer(carrier, band, tune_word)
        estimate_baud = finder.rate_kbd(word) * 1e3
        refined = control.entry_settings(word, settings.refine_kbd)["refine"]
        order = 8 if finder.modulation(word) == 1 else 4

        bit_exact, centre_written, rate_written, pauses = bit_exact_entry(sample_i, sample_q, word, settings)
        result.pauses.append(pauses)

        locked, refined_bit, measured_bit, valid = bit_exact["locked"], int(refined), 1, 1
        flags = (locked << 3) | (refined_bit << 2) | (measured_bit << 1) | valid
        true_centre_hz = signal.tune_hz(tune_word) + signal.line_shift(carrier, tune_word, period) * signal.SAMPLE_RATE / period
        rate_resolution = estimate_baud / 256
        centre_resolution = REFINE_SAMPLES_PER_SYMBOL * estimate_baud / (REFINE_BLOCK * order)

        # The float reference sees a steady carrier, so a stream with a lead-in is judged by the bit-accurate models
        source = 1 if band.lead_in else 0
        expected_db = demod.mer_db(bit_exact) if source else measured_db

        result.measurements.append(Measurement(
            entry=entry,
            tune_word=tune_word,
            carrier=carrier,
            mer_cdb=int(round(100 * expected_db)),
            matched_cdb=int(round(100 * matched_db)),
            theory_cdb=int(round(100 * theory_db)),
            flags=flags,
            centre_tune=int(round(true_centre_hz / signal.TUNE_LSB_HZ)),
            centre_tolerance=int(math.ceil(2 * centre_resolution / signal.TUNE_LSB_HZ)),
            rate_kbd=int(round(signal.true_rate(carrier, period) / 1e3)),
            rate_tolerance=int(math.ceil(2 * rate_resolution / 1e3)),
            tolerance=EXACT_MER_TOLERANCE if source else MER_TOLERANCE,
            source=source,
            error_sum=bit_exact["err_sum"],
            signal_sum=bit_exact["sig_sum"],
            word0_centre=centre_written,
            word0_rate=rate_written,
            clipped=bit_exact["clipped"]))

        fill = HALF_SAMPLES / (CAPTURE_SAMPLES_PER_SYMBOL * estimate_baud) * signal.SAMPLE_RATE
        if refined:
            fill += 2 * REFINE_BLOCK / (REFINE_SAMPLES_PER_SYMBOL * estimate_baud) * signal.SAMPLE_RATE + 2 * PAUSE_CYCLES
        result.cycles += settings.holdoff() + input_cycles(int(fill), settings) + DEMOD_CYCLES


def run(band, settings, commands):
    """The block from its ports. Commands are "scan", "measure" or a software table write (entry, word0)."""
    result = Result()
    for command in commands:
        if command == "scan":
            scan(band, settings, result)
        elif command == "measure":
            measure(band, settings, result)
        else:
            entry, word = command
            result.table[entry] = word
    return result
