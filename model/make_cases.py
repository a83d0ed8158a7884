import math
import os
import shutil
import sys

import numpy as np

from . import control, finder, signal, spectrum, tpscan

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

FORMAT = 2
SETTLE = 256

# REGISTER OFFSETS
COMMAND = 0x0004
SPAN_CFG = 0x0020
SETTLE_REG = 0x0024
FINDER_CFG = 0x0028
REFINE_CFG = 0x002C
MEASURE_CFG = 0x0034
TABLE = 0x1000

SCAN = 1
MEASURE = 2


# BAND HELPERS

def span_offset_hz(span, offset_mhz):
    return signal.tune_hz(tpscan.span_tune(span)) + offset_mhz * 1e6


def carrier(centre_hz, rate_mbd, period, **fields):
    """Carrier on the centre grid with a symbol rate of whole symbols per period."""
    spacing = signal.SAMPLE_RATE / period
    return signal.Carrier(centre_hz=signal.snap_carrier(centre_hz),
                          rate_baud=round(rate_mbd * 1e6 / spacing) * spacing, **fields)


def tune_word(frequency_hz):
    word = frequency_hz / signal.TUNE_LSB_HZ
    assert abs(word - round(word)) < 1e-6
    return int(round(word))


def software_entry(centre_tune, rate_kbd, modulation=0):
    bw16 = int(round(rate_kbd * 1024 / 18750))
    word = centre_tune | (bw16 << 24) | (rate_kbd << 40) | (modulation << 56) | (1 << 58)
    return word


def table_writes(entry, word):
    base = TABLE + 16 * entry
    return [(base, word & 0xFFFFFFFF), (base + 4, word >> 32)]


def config_writes(settings):
    span_cfg = settings.span_first | (settings.span_last << 4) | (settings.avg_log2 << 8)
    measure_cfg = settings.entry_first | ((settings.entry_count & 0x7F) << 8)
    return [(SPAN_CFG, span_cfg),
            (SETTLE_REG, settings.settle),
            (FINDER_CFG, settings.threshold | (settings.min_width << 16)),
            (REFINE_CFG, settings.refine_kbd),
            (MEASURE_CFG, measure_cfg)]


# CASES

def case_scan1():
    settings = tpscan.Settings(span_first=7, span_last=7, avg_log2=1, settle=SETTLE)
    band = signal.Band([
        carrier(span_offset_hz(7, -19.0), 30, 16384, level_db=-15, seed=11),
        carrier(span_offset_hz(7, 14.0), 20, 16384, level_db=-15, seed=12),
        carrier(span_offset_hz(7, 31.5), 5, 16384, level_db=-15, seed=13),
    ], noise_db=-32, seed=1)
    result = tpscan.run(band, settings, ["scan"])
    writes = config_writes(settings) + [(COMMAND, SCAN)]
    return band, settings, result, writes


def case_workload():
    settings = tpscan.Settings(span_first=3, span_last=3, avg_log2=2, settle=SETTLE, entry_first=0, entry_count=2,
                               valid_ratio=(1, 1))
    band = signal.Band([
        carrier(span_offset_hz(3, -25.5), 20, 16384, modulation="qpsk", level_db=-13, mer_db=18, seed=21),
        carrier(span_offset_hz(3, 30.5), 10, 16384, modulation="8psk", level_db=-13, mer_db=22, seed=22),
    ], noise_db=-38, seed=2)
    result = tpscan.run(band, settings, ["scan"])
    assert result.entry_count == 2, result.entry_count
    word = result.table[1] | (1 << 56)
    result.table[1] = word
    tpscan.measure(band, settings, result)
    writes = config_writes(settings) + [(COMMAND, SCAN), (TABLE + 16 + 4, word >> 32), (COMMAND, MEASURE)]
    return band, settings, result, writes


def case_rate_err():
    period = 16384
    settings = tpscan.Settings(settle=SETTLE, entry_first=0, entry_count=3, measure_period=period)
    wanted = carrier(1_200e6, 20, period, modulation="qpsk", level_db=-13, mer_db=18, seed=31)
    band = signal.Band([wanted], noise_db=-38, seed=3)
    true_kbd = wanted.rate_baud / 1e3
    centre = tune_word(wanted.centre_hz)
    entries = [software_entry(centre, int(round(true_kbd * factor))) for factor in (0.96, 1.0, 1.04)]
    commands = list(enumerate(entries)) + ["measure"]
    result = tpscan.run(band, settings, commands)
    writes = config_writes(settings)
    for entry, word in enumerate(entries):
        writes += table_writes(entry, word)
    writes.append((COMMAND, MEASURE))
    return band, settings, result, writes


def case_offset():
    period = 65536
    settings = tpscan.Settings(settle=SETTLE, entry_first=5, entry_count=1, measure_period=period)
    centre_hz = signal.snap_carrier(1_650e6)
    wanted = carrier(centre_hz, 10 * 1.0005, period, modulation="8psk", level_db=-13, mer_db=20, seed=41,
                     offset_hz=round(20e3 / (signal.SAMPLE_RATE / period)) * signal.SAMPLE_RATE / period)
    band = signal.Band([wanted], noise_db=-38, seed=4)
    entry = software_entry(tune_word(centre_hz), 10000, modulation=1)
    result = tpscan.run(band, settings, [(5, entry), "measure"])
    writes = config_writes(settings) + table_writes(5, entry) + [(COMMAND, MEASURE)]
    return band, settings, result, writes


def case_centre_off():
    """20 MBd 8PSK entry whose centre is 1.7% of the rate below the carrier, as the finder's worst centre error."""
    period = tpscan.MEASURE_PERIOD
    settings = tpscan.Settings(settle=SETTLE, entry_first=7, entry_count=1, measure_period=period)
    spacing = signal.SAMPLE_RATE / period
    centre_hz = signal.snap_carrier(1_450e6)
    wanted = carrier(centre_hz, 20, period, modulation="8psk", level_db=-13, mer_db=20, seed=43, rolloff=0.35)
    wanted.offset_hz = round(0.017 * wanted.rate_baud / spacing) * spacing
    band = signal.Band([wanted], noise_db=-38, seed=5)
    entry = software_entry(tune_word(centre_hz), int(round(wanted.rate_baud / 1e3)), modulation=1)
    result = tpscan.run(band, settings, [(7, entry), "measure"])
    writes = config_writes(settings) + table_writes(7, entry) + [(COMMAND, MEASURE)]
    return band, settings, result, writes


def case_edge45():
    settings = tpscan.Settings(span_first=5, span_last=6, avg_log2=0, settle=SETTLE, entry_first=0, entry_count=1)
    band = signal.Band([
        carrier(span_offset_hz(5, 30.0), 45, 16384, modulation="qpsk", level_db=-13, mer_db=18, seed=51),
    ], noise_db=-38, seed=5)
    result = tpscan.run(band, settings, ["scan", "measure"])
    assert result.entry_count == 1, result.entry_count
    writes = config_writes(settings) + [(COMMAND, SCAN), (COMMAND, MEASURE)]
    return band, settings, result, writes


def case_low_rate():
    period = 65536
    settings = tpscan.Settings(settle=SETTLE, entry_first=0, entry_count=1, measure_period=period)
    wanted = carrier(1_000e6, 1, period, modulation="qpsk", level_db=-13, mer_db=18, seed=61)
    band = signal.Band([wanted], noise_db=-38, seed=6)
    centre_error = int(round(146e3 / signal.TUNE_LSB_HZ / 25)) * 25
    entry = software_entry(tune_word(wanted.centre_hz) + centre_error, int(round(1.32 * wanted.rate_baud / 1e3)))
    result = tpscan.run(band, settings, [(0, entry), "measure"])
    writes = config_writes(settings) + table_writes(0, entry) + [(COMMAND, MEASURE)]
    return band, settings, result, writes


def case_threshold():
    period = 16384
    settings = tpscan.Settings(settle=SETTLE, entry_first=0, entry_count=1, measure_period=period)
    wanted = carrier(1_800e6, 8, period, modulation="qpsk", level_db=-13, mer_db=18, seed=71)
    band = signal.Band([wanted], noise_db=-38, seed=7)
    entry = software_entry(tune_word(wanted.centre_hz) + 150, int(round(1.04 * wanted.rate_baud / 1e3)))
    result = tpscan.run(band, settings, [(0, entry), "measure"])
    writes = config_writes(settings) + table_writes(0, entry) + [(COMMAND, MEASURE)]
    return band, settings, result, writes


def case_burst():
    """20 MBd QPSK that is 12 dB lower while the capture sets its gain, so the stored samples clip."""
    period = 16384
    settings = tpscan.Settings(settle=SETTLE, entry_first=2, entry_count=1, measure_period=period)
    wanted = carrier(1_450e6, 20, period, modulation="qpsk", level_db=-13, mer_db=18, seed=81)
    band = signal.Band([wanted], noise_db=-38, seed=8, lead_in=1000, lead_in_db=-12.0)
    entry = software_entry(tune_word(wanted.centre_hz), int(round(wanted.rate_baud / 1e3)))
    result = tpscan.run(band, settings, [(2, entry), "measure"])
    high, low = result.measurements[0].clipped
    assert high > 0 and low > 0, result.measurements[0].clipped
    writes = config_writes(settings) + table_writes(2, entry) + [(COMMAND, MEASURE)]
    return band, settings, result, writes


def case_bin_edge():
    """Refined 3,125 kBd QPSK, 1.5 kHz off its entry, whose x^4 line falls between bins 0 and 1 of the transform."""
    period = 65536
    settings = tpscan.Settings(settle=SETTLE, entry_first=9, entry_count=1, measure_period=period)
    spacing = signal.SAMPLE_RATE / period
    wanted = carrier(1_300e6, 3.125, period, modulation="qpsk", level_db=-13, mer_db=18, seed=30,
                     rolloff=0.35, offset_hz=spacing)
    band = signal.Band([wanted], noise_db=-38, seed=9)
    entry = software_entry(tune_word(wanted.centre_hz), 3125)
    result = tpscan.run(band, settings, [(9, entry), "measure"])
    # One bin of this transform moves the centre by 13 tune words, and the line lies half a bin up
    moved = result.measurements[0].word0_centre - tune_word(wanted.centre_hz)
    assert 0 <= moved <= 13, moved
    writes = config_writes(settings) + table_writes(9, entry) + [(COMMAND, MEASURE)]
    return band, settings, result, writes


def x8_lines(band, settings, word):
    """Rate line, carrier line and the largest bin of the x^M power, as the score pass sees it, of a refined entry."""
    entry = control.entry_settings(word, settings.refine_kbd)
    sample_i, sample_q = signal.stream(band, finder.centre_tune(word), settings.measure_period)
    rate_block, carrier_block, _, _ = tpscan.refinement_blocks(sample_i, sample_q, entry)
    rate_peak, carrier_peak = tpscan.refinement_peaks(rate_block, carrier_block, entry["mod8"])
    power = tpscan.block_power(carrier_block) >> spectrum.SCORE_DROPPED_BITS[int(entry["mod8"])]
    return rate_peak, carrier_peak, tpscan.first_peak(power, 0, tpscan.REFINE_BLOCK - 1)


def case_refine8(seed=73):
    """Refined 3.5 MBd 8PSK, twice. Entry 12 is written at 1.3 times the rate and 0.3 of the centre range below the
    carrier. Entry 13 is written at 1.36 times the rate and 0.2 of the centre range above it, where the largest bin of
    the summed x^8 power is the side line a symbol rate above the carrier line, so only the side windows of the
    score find the carrier."""
    period = 65536
    settings = tpscan.Settings(settle=SETTLE, entry_first=12, entry_count=2, measure_period=period)
    wanted = carrier(1_600e6, 3.5, period, modulation="8psk", level_db=-13, mer_db=18, seed=seed, rolloff=0.35)
    band = signal.Band([wanted], noise_db=-38, seed=12)
    entries = {}
    for entry, ratio, below in ((12, 1.3, 0.3), (13, 1.36, -0.2)):
        estimate_kbd = int(round(ratio * wanted.rate_baud / 1e3))
        offset_words = int(round(below * 2 * estimate_kbd * 1e3 / 8 / signal.TUNE_LSB_HZ / 25)) * 25
        entries[entry] = software_entry(tune_word(wanted.centre_hz) - offset_words, estimate_kbd, modulation=1)
    result = tpscan.run(band, settings, list(entries.items()) + ["measure"])
    # One bin of this transform moves the centre by 4 R_est / 8192, 9 tune words at 4,550 kBd
    for item in result.measurements:
        bin_words = 4 * finder.rate_kbd(entries[item.entry]) * 1e3 / 8192 / signal.TUNE_LSB_HZ
        missed = item.word0_centre - tune_word(wanted.centre_hz)
        assert abs(missed) <= bin_words, (item.entry, missed)
    rate_peak, carrier_peak, largest = x8_lines(band, settings, entries[13])
    assert (largest - carrier_peak - rate_peak + 1) % 1024 <= 2, (rate_peak, carrier_peak, largest)
    writes = config_writes(settings) + table_writes(12, entries[12]) + table_writes(13, entries[13])
    writes.append((COMMAND, MEASURE))
    return band, settings, result, writes


def case_refine_limit():
    """8PSK entries on either side of the 8PSK refinement limit with a sample every cycle and REFINE_CFG 9,000.
    Entry 20 at 8,900 kBd is filled unrefined, and entry 21 at 7,990 kBd is refined."""
    period = 65536
    settings = tpscan.Settings(settle=SETTLE, entry_first=20, entry_count=2, measure_period=period, refine_kbd=9000,
                               valid_ratio=(1, 1))
    fast = carrier(1_150e6, 8.9, period, modulation="8psk", level_db=-13, mer_db=20, seed=101, rolloff=0.35)
    slow = carrier(1_250e6, 7.99, period, modulation="8psk", level_db=-13, mer_db=20, seed=102, rolloff=0.35)
    band = signal.Band([fast, slow], noise_db=-38, seed=13)
    entries = {20: software_entry(tune_word(fast.centre_hz), 8900, modulation=1),
               21: software_entry(tune_word(slow.centre_hz), 7990, modulation=1)}
    result = tpscan.run(band, settings, list(entries.items()) + ["measure"])
    refined = [item.flags >> 2 & 1 for item in result.measurements]
    assert refined == [0, 1], [item.flags for item in result.measurements]
    writes = config_writes(settings) + table_writes(20, entries[20]) + table_writes(21, entries[21])
    writes.append((COMMAND, MEASURE))
    return band, settings, result, writes


def case_fade():
    """Refined 1 MBd QPSK that is 36 dB louder in the first 7,000 samples of every period. Both refinement blocks take
    their gain from that burst and then square samples 36 dB below it, a few bits wide, where the squarer's
    normalization does not shift."""
    period = 32768
    settings = tpscan.Settings(settle=SETTLE, entry_first=4, entry_count=1, measure_period=period)
    wanted = carrier(1_100e6, 1, period, modulation="qpsk", level_db=-49, mer_db=18, seed=91)
    band = signal.Band([wanted], noise_db=-74, seed=10, lead_in=7000, lead_in_db=36.0)
    centre_error = int(round(-146e3 / signal.TUNE_LSB_HZ / 25)) * 25
    entry = software_entry(tune_word(wanted.centre_hz) + centre_error, 1000)
    result = tpscan.run(band, settings, [(4, entry), "measure"])
    # The x^4 block starts 124 samples into the second period. Its gain window ends about 6,800 samples later, so
    # the gain comes from the burst as the first block's does.
    block_start = result.pauses[0][0]
    assert 0 <= block_start - period <= 150, block_start
    missed = result.measurements[0].word0_centre - tune_word(wanted.centre_hz)
    assert abs(missed) <= 2, missed
    writes = config_writes(settings) + table_writes(4, entry) + [(COMMAND, MEASURE)]
    return band, settings, result, writes


def case_full_scale():
    settings = tpscan.Settings(span_first=0, span_last=0, avg_log2=4, settle=SETTLE)
    band_bin = 101
    offset_lines = 3 * band_bin - 383
    tone_hz = signal.tune_hz(tpscan.span_tune(0)) + offset_lines * signal.CARRIER_GRID_HZ
    tone = signal.Carrier(centre_hz=tone_hz, rate_baud=0.0, modulation="tone", level_db=0.0)
    band = signal.Band([tone], noise_db=None)
    result = tpscan.run(band, settings, ["scan"])
    writes = config_writes(settings) + [(COMMAND, SCAN)]
    return band, settings, result, writes


CASES = {
    "scan1": case_scan1,
    "workload": case_workload,
    "rate_err": case_rate_err,
    "offset": case_offset,
    "centre_off": case_centre_off,
    "edge45": case_edge45,
    "low_rate": case_low_rate,
    "threshold": case_threshold,
    "burst": case_burst,
    "bin_edge": case_bin_edge,
    "refine8": case_refine8,
    "refine_limit": case_refine_limit,
    "fade": case_fade,
    "full_scale": case_full_scale,
}


# FILE WRITING

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def sample_lines(band, tune, period):
    if period == tpscan.SCAN_PERIOD:
        sample_i, sample_q = signal.scan_stream(band, tune, period)
    else:
        sample_i, sample_q = signal.stream(band, tune, period)
    return signal.packed(sample_i, sample_q), signal.rail_fraction(sample_i, sample_q)


def write_case(name, band, settings, result, writes):
    folder = os.path.join(CASES_DIR, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    at_rails = 0.0
    for index, (tune, period) in enumerate(zip(result.tune_words, result.periods)):
        lines, fraction = sample_lines(band, tune, period)
        at_rails = max(at_rails, fraction)
        write_hex(os.path.join(folder, f"samples_{index}.hex"), lines, 6)
    write_hex(os.path.join(folder, "tune.hex"), result.tune_words, 6)
    write_hex(os.path.join(folder, "period.hex"), result.periods, 8)
    write_hex(os.path.join(folder, "pauses.hex"), [count for pair in result.pauses for count in pair], 8)

    band_count = 0 if result.band is None else len(result.band)
    if band_count:
        write_hex(os.path.join(folder, "band.hex"), result.band, 4)
    if band_count and result.entry_count:
        write_hex(os.path.join(folder, "table.hex"), result.scanned, 16)

    if result.measurements:
        records = []
        for item in result.measurements:
            records += [item.entry, item.mer_cdb, item.tolerance[0], item.tolerance[1], item.flags,
                        item.centre_tune, item.centre_tolerance, item.rate_kbd, item.rate_tolerance,
                        item.theory_cdb, item.source, item.error_sum, item.signal_sum, item.word0_centre,
                        item.word0_rate]
        write_hex(os.path.join(folder, "measure.hex"), records, 8)

    with open(os.path.join(folder, "writes.hex"), "w") as handle:
        for offset, data in writes:
            handle.write(f"{offset:04x}\n{data:08x}\n")

    numerator, denominator = settings.valid_ratio
    header = [FORMAT, len(result.tune_words), result.band_first if band_count else 0, band_count,
              result.entry_count if band_count else 0, len(result.measurements), len(writes),
              numerator, denominator, settings.holdoff(), 2 * result.cycles + 20000, tpscan.PAUSE_CYCLES]
    write_hex(os.path.join(folder, "case.hex"), header, 8)
    return folder, at_rails


def folder_size(folder):
    return sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))


def describe(name, folder, result, at_rails):
    print(f"{name:11s} tunes {len(result.tune_words):2d}  entries {result.entry_count:2d}  "
          f"cycles ~{result.cycles:7d}  at rails {100 * at_rails:.3f}%  size {folder_size(folder) // 1024} KB")
    for word in result.scanned:
        print(f"    entry centre {signal.tune_hz(finder.centre_tune(word)) / 1e6:9.3f} MHz  "
              f"rate {finder.rate_kbd(word):5d} kBd  bw16 {finder.bandwidth16(word)}")
    for item in result.measurements:
        print(f"    measure entry {item.entry}: MER {item.mer_cdb / 100:6.2f} dB (matched filter "
              f"{item.matched_cdb / 100:6.2f}, theory {item.theory_cdb / 100:6.2f}), "
              f"flags {item.flags:04b}, true centre {item.centre_tune}, rate {item.rate_kbd} kBd")
        print(f"      bit-accurate: error {item.error_sum}, signal {item.signal_sum}, "
              f"MER {10 * math.log10(item.signal_sum / item.error_sum):6.2f} dB, centre {item.word0_centre}, "
              f"rate {item.word0_rate} kBd, clipped {item.clipped[0]} + {item.clipped[1]}")


def main(names):
    print(f"expected MER: float reference with EQ_TAPS = {tpscan.equalizer_taps()}; "
          f"expected sums, centre and rate: bit-accurate capture and demodulator models")
    for name in names or CASES:
        band, settings, result, writes = CASES[name]()
        folder, at_rails = write_case(name, band, settings, result, writes)
        describe(name, folder, result, at_rails)


if __name__ == "__main__":
    main(sys.argv[1:])
