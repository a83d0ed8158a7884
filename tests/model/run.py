import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import demod, make_cases, mer, signal, spectrum, tpscan  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "demod"))
import gen_vectors  # noqa: E402
import finder_spans  # noqa: E402

FFT_TOLERANCE = 6       # LSBs of the scaled output after ten rounding stages
RATE_MER_LOSS = 1.5     # dB below the same carrier at the estimated rate
NARROW_MER_FLOOR = 18.0  # dB, a narrow QPSK half at 30 dB and the exact rate
FINDER_SCANS = 20       # SCANs of three spans
FINDER_SEED = 21


# CHECKS

def check_fft(real, imag, reference):
    ours_re, ours_im = spectrum.fft_dif(real, imag)
    error = np.max(np.abs(ours_re + 1j * ours_im - reference))
    return error <= FFT_TOLERANCE, f"largest error {error:.2f} LSB"


def check_window(window):
    exact = 32768 * (1 - np.cos(2 * np.pi * np.arange(1024) / 1024))
    expected = np.minimum(65535, np.floor(exact + 0.5))
    worst = np.max(np.abs(window - expected))
    symmetric = np.array_equal(window[1:], window[1:][::-1])
    ends = window[0] == 0 and window[256] == 32768 and window[512] == 65535
    return worst <= 1 and symmetric and ends, f"largest error {worst}, symmetric {symmetric}, end values {ends}"


def check_table(table):
    expected = {0: 32768, 85: 28411, 128: 23170, 171: 16326, 200: 11039, 256: 0}
    wrong = {k: int(table[k]) for k, v in expected.items() if table[k] != v}
    return not wrong, f"wrong entries {wrong}"


def check_stitch(offset_lines, expected_bin):
    """A tone offset_lines FFT bins from the span centre must peak in band bin expected_bin."""
    tone_hz = signal.tune_hz(tpscan.span_tune(4)) + offset_lines * signal.CARRIER_GRID_HZ
    tone = signal.Carrier(centre_hz=tone_hz, rate_baud=0.0, modulation="tone", level_db=-6.0)
    band = signal.Band([tone], noise_db=-60)
    sample_i, sample_q = signal.scan_stream(band, tpscan.span_tune(4))
    bins = spectrum.span_band([np.tile(sample_i, 2)], [np.tile(sample_q, 2)], 0)
    peak = int(np.argmax(bins))
    centre_tune = 3_891_600 + 1200 * (256 * 4 + peak)
    on_centre = abs(signal.tune_hz(centre_tune) - tone_hz) < 1
    return peak == expected_bin and on_centre, f"peak in band bin {peak}, expected {expected_bin}"


def check_finder(scanned, rate_scale):
    """SCANs of Gaussian carriers at 16 frames against the finder's accuracy (finder_spans.judge)."""
    return finder_spans.judge(finder_spans.accuracy(scanned, rate_scale))


def check_mer(carrier, claimed):
    band = signal.Band([carrier], noise_db=-45)
    tune = make_cases.tune_word(signal.snap_carrier(1_300e6))
    sample_i, sample_q = signal.stream(band, tune, 16384)
    measured = mer.reference_mer(sample_i, sample_q, claimed, tune)
    theory = mer.theoretical_mer(carrier, band, tune)
    return abs(measured - theory) <= 0.5, f"reference {measured:.2f} dB, theory {theory:.2f} dB"


def check_periodic(carrier, tune, period):
    shift = (carrier.centre_hz + carrier.offset_hz - signal.tune_hz(tune)) / (signal.SAMPLE_RATE / period)
    symbols = carrier.rate_baud * period / signal.SAMPLE_RATE
    whole = abs(shift - round(shift)) < 1e-6 and abs(symbols - round(symbols)) < 1e-6
    return whole, f"{shift:.4f} lines, {symbols:.4f} symbols per period"


def check_outside_band(offset_mhz):
    """A carrier beyond the sub-band edge must not fold onto the other edge of a measure stream."""
    tune = make_cases.tune_word(signal.snap_carrier(1_300e6))
    far = make_cases.carrier(signal.tune_hz(tune) + offset_mhz * 1e6, 10, 16384, level_db=-10, seed=3)
    sample_i, sample_q = signal.stream(signal.Band([far], noise_db=None), tune, 16384)
    power = np.mean(sample_i.astype(float) ** 2 + sample_q.astype(float) ** 2)
    level = 10 * np.log10(max(power, 1e-3) / signal.FULL_SCALE ** 2)
    return level < -60, f"stream power {level:.1f} dB below full scale"


def check_average_full_scale(dropped_bits):
    """Sixteen frames of a full-scale tone must fit the 32-bit averaging words."""
    tone_hz = signal.tune_hz(tpscan.span_tune(0)) + 40 * signal.CARRIER_GRID_HZ
    tone = signal.Carrier(centre_hz=tone_hz, rate_baud=0.0, modulation="tone", level_db=0.0)
    sample_i, sample_q = signal.scan_stream(signal.Band([tone], noise_db=None), tpscan.span_tune(0))
    windowed_i, windowed_q = spectrum.apply_window(np.tile(sample_i, 2), np.tile(sample_q, 2))
    real, imag = spectrum.fft_dif(windowed_i, windowed_q)
    single = (real * real + imag * imag) >> dropped_bits
    total = 16 * int(single.max())
    bound = 16 * ((2 * 32768 ** 2) >> dropped_bits)
    matches_model = dropped_bits != 4 or np.array_equal(single, spectrum.power(real, imag))
    good = total < 2 ** 32 and bound < 2 ** 32 and matches_model
    return good, f"tone sum {total:#x}, bound for 16-bit bins {bound:#x}"


def check_rate_error(rate_error):
    """QPSK and 8PSK halves with a rate error must lock and read within RATE_MER_LOSS of the same at no error."""
    worst = None
    for mod8, snr_db, rms, rolloff, seed in ((False, 16.0, 4300, 0.35, 2), (True, 18.0, 7500, 0.25, 7),
                                             (False, 18.0, 7500, 0.20, 11), (True, 18.0, 7500, 0.20, 11)):
        for sign in (1, -1):
            results = []
            for error in (sign * rate_error, 0.0):
                samples = gen_vectors.make_half(mod8, error, 0.002, snr_db, rms, rolloff, seed)
                results.append(demod.demodulate(samples, mod8, demod.LoopConfig(), taps=3))
            loss = demod.mer_db(results[1]) - demod.mer_db(results[0])
            if not results[0]["locked"]:
                loss = float("inf")
            worst = loss if worst is None else max(worst, loss)
    reading = "not locked" if worst == float("inf") else f"largest loss {worst:.2f} dB"
    return worst <= RATE_MER_LOSS, f"{reading} at {100 * rate_error:.0f}% rate error"


def check_exact_rate(taps, rate_error):
    """A narrow QPSK half must read within RATE_MER_LOSS of the median of eight other halves of its carrier."""
    def reading(seed, error):
        samples = gen_vectors.make_half(False, error, 0.0, 30.0, 6717, 0.20, seed)
        return demod.mer_db(demod.demodulate(samples, False, demod.LoopConfig(), taps=taps))
    others = float(np.median([reading(seed, 0.0) for seed in range(1, 9)]))
    half = reading(25, rate_error)
    good = half >= others - RATE_MER_LOSS and half >= NARROW_MER_FLOOR
    return good, f"{taps} taps, {100 * rate_error:.0f}% rate error: {half:.2f} dB, other halves {others:.2f} dB"


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check_case_current(generator, folder):
    """The committed case files must equal what the model gives now."""
    _, _, result, writes = generator()
    folder = os.path.join(make_cases.CASES_DIR, folder)
    if not os.path.isdir(folder):
        return False, f"{folder} missing"
    same_band = read_hex(os.path.join(folder, "band.hex")) == [int(value) for value in result.band]
    same_tunes = read_hex(os.path.join(folder, "tune.hex")) == result.tune_words
    header = read_hex(os.path.join(folder, "case.hex"))
    same_count = header[4] == result.entry_count and header[6] == len(writes)
    return same_band and same_tunes and same_count, f"band {same_band}, tunes {same_tunes}, counts {same_count}"


# INPUTS

def fft_inputs():
    generator = np.random.default_rng(5)
    real = generator.integers(-20000, 20000, 1024)
    imag = generator.integers(-20000, 20000, 1024)
    reference = np.fft.fft(real + 1j * imag) / 1024
    wrong = reference.copy()
    wrong[17] += 40
    return (real, imag, reference), (real, imag, wrong)


def finder_inputs():
    scanned = finder_spans.scans(FINDER_SCANS, FINDER_SEED)
    return (scanned, 1.0), (scanned, 1.05)


def mer_inputs():
    carrier = make_cases.carrier(signal.snap_carrier(1_300e6), 15, 16384, level_db=-15, mer_db=20, seed=4)
    wrong = make_cases.carrier(carrier.centre_hz, 15, 16384, level_db=-15, mer_db=20, seed=5)
    return (carrier, carrier), (carrier, wrong)


def periodic_inputs():
    carrier = make_cases.carrier(signal.snap_carrier(1_300e6), 10, 16384, seed=4)
    tune = make_cases.tune_word(carrier.centre_hz) + 25 * 7
    off_grid = make_cases.carrier(carrier.centre_hz, 10, 16384, seed=4, offset_hz=1000.0)
    return (carrier, tune, 16384), (off_grid, tune, 16384)


def main():
    fft_good, fft_bad = fft_inputs()
    finder_good, finder_bad = finder_inputs()
    mer_good, mer_bad = mer_inputs()
    periodic_good, periodic_bad = periodic_inputs()
    wrong_window = spectrum.WINDOW.copy()
    wrong_window[300] += 3
    wrong_table = spectrum.quarter_table().copy()
    wrong_table[85] -= 1

    checks = [
        ("fft against numpy", check_fft, fft_good, fft_bad),
        ("hann window", check_window, (spectrum.WINDOW,), (wrong_window,)),
        ("quarter-wave table", check_table, (spectrum.quarter_table(),), (wrong_table,)),
        ("stitch of a tone", check_stitch, (-80, 101), (-80, 102)),
        ("finder on Gaussian carriers", check_finder, finder_good, finder_bad),
        ("reference mer", check_mer, mer_good, mer_bad),
        ("whole cycles per period", check_periodic, periodic_good, periodic_bad),
        ("carrier outside the sub-band", check_outside_band, (56,), (44,)),
        ("16-frame sum at full scale", check_average_full_scale, (4,), (0,)),
        ("demodulator at 4% rate error", check_rate_error, (0.04,), (0.12,)),
        ("demodulator at the exact rate, 6 taps", check_exact_rate, (6, 0.0), (6, 0.12)),
        ("demodulator at the exact rate, 3 taps", check_exact_rate, (3, 0.0), (3, 0.12)),
        ("committed scan1 case", check_case_current, (make_cases.case_scan1, "scan1"),
         (make_cases.case_scan1, "full_scale")),
    ]

    passed = failed = 0
    for name, check, good, bad in checks:
        good_ok, good_message = check(*good)
        bad_ok, bad_message = check(*bad)
        if good_ok and not bad_ok:
            passed += 1
            print(f"PASS {name}: {good_message}; wrong input caught: {bad_message}")
        else:
            failed += 1
            print(f"FAIL {name}: {good_message}; wrong input: {bad_message} (accepted {bad_ok})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
