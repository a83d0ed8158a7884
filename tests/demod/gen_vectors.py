import argparse
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import demod  # noqa: E402

HALF_SAMPLES = 2048
PULSE_SPAN = 8                  # raised-cosine pulse truncated to +-8 symbols
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "tps_pkg.sv")

# name, 8PSK, symbol-rate error, carrier offset (cycles a symbol), SNR dB, RMS, roll-off, seed
CASES = [
    ("qpsk_nominal", False, 0.00, 0.002, 20.0, 5800, 0.35, 1),
    ("qpsk_fast", False, 0.04, -0.003, 16.0, 4300, 0.35, 2),
    ("qpsk_slow", False, -0.04, 0.004, 12.0, 7900, 0.35, 3),
    ("qpsk_low_mer", False, 0.01, 0.001, 10.0, 6000, 0.25, 4),
    ("qpsk_high_mer", False, -0.01, -0.004, 24.0, 4500, 0.35, 9),
    ("psk8_nominal", True, 0.00, -0.002, 25.0, 6500, 0.35, 5),
    ("psk8_fast", True, 0.04, 0.002, 22.0, 4500, 0.35, 6),
    ("psk8_slow", True, -0.04, -0.001, 18.0, 7500, 0.25, 7),
    ("psk8_mid", True, -0.01, 0.003, 20.0, 5200, 0.35, 8),
    ("psk8_low_mer", True, 0.01, -0.003, 15.0, 8000, 0.35, 10),
    ("qpsk_narrow_exact", False, 0.00, 0.0, 30.0, 6717, 0.20, 25),
    ("psk8_offset_up", True, 0.00, 0.017, 15.5, 6200, 0.20, 11),
    ("psk8_offset_down", True, 0.00, -0.02, 14.5, 4800, 0.35, 11),
    ("psk8_offset_wide", True, 0.00, 0.02, 17.5, 7000, 0.35, 11),
    ("psk8_offset_fast", True, 0.04, -0.017, 17.5, 5000, 0.35, 14),
    ("qpsk_offset_slow", False, -0.04, 0.02, 13.5, 6000, 0.20, 15),
]

# Least reading in dB that the testbench accepts from the RTL, beside the match with the model. An offset case must
# read within 0.5 dB of the same half at no offset (13.82, 14.38, 16.77, 15.72 and 12.70 dB).
MER_FLOOR = {"qpsk_narrow_exact": 18.0, "psk8_offset_up": 13.3, "psk8_offset_down": 13.8, "psk8_offset_wide": 16.2,
             "psk8_offset_fast": 15.2, "qpsk_offset_slow": 12.2}

# Halves with a rate error that must lock and read within RATE_LOSS_DB of the same half at the exact rate. Input SNR
# 8.45 and 11.45 dB are Es/N0 11 and 14 dB at 1.8 samples per symbol.
RATE_LOSS_DB = 1.5

# Symbol-rate error of the finder's worst estimates (rate 7.2% under and 6.6% over the carrier's) as the carrier's
# rate over the estimate, minus one. Input SNR 13.5, 15.5 and 17.5 dB are about Es/N0 16, 18 and 20 dB.
ESTIMATE_LOW = 1 / 0.928 - 1
ESTIMATE_HIGH = 1 / 1.066 - 1
RATE_CASES = [
    ("qpsk_slow_esn0_11", False, -0.04, 0.002, 8.45, 4300, 0.20, 4),
    ("qpsk_fast_snr_12", False, 0.04, 0.002, 12.0, 4300, 0.20, 9),
    ("qpsk_fast_snr_24", False, 0.04, 0.002, 24.0, 7900, 0.20, 7),
    ("psk8_slow_esn0_14", True, -0.04, 0.002, 11.45, 7900, 0.20, 9),
    ("psk8_fast_snr_12", True, 0.04, 0.002, 12.0, 7900, 0.20, 9),
    ("psk8_slow_wrap", True, -0.04, 0.002, 11.45, 4300, 0.20, 1),
    ("qpsk_estimate_low", False, ESTIMATE_LOW, 0.002, 15.5, 5800, 0.20, 31),
    ("psk8_estimate_low", True, ESTIMATE_LOW, 0.002, 17.5, 4300, 0.20, 30),
    ("qpsk_estimate_high", False, ESTIMATE_HIGH, 0.002, 13.5, 5800, 0.20, 33),
    ("psk8_estimate_high", True, ESTIMATE_HIGH, 0.002, 15.5, 5800, 0.20, 33),
    ("qpsk_estimate_low_wide", False, ESTIMATE_LOW, 0.002, 17.0, 5800, 0.35, 32),
    ("qpsk_slow_esn0_11_low", False, -0.04, 0.002, 8.45, 5800, 0.20, 56),
    ("psk8_fast_esn0_14", True, 0.04, 0.002, 11.45, 4800, 0.20, 46),
]

# Halves that still miss the requirement, with the pending row that lists each. The model and the RTL must still
# agree on them exactly.
LISTED = {
    "qpsk_estimate_low": "finder_accuracy",
    "psk8_estimate_low": "finder_accuracy",
    "qpsk_estimate_high": "finder_accuracy",
    "psk8_estimate_high": "finder_accuracy",
    "qpsk_estimate_low_wide": "finder_accuracy",
    "qpsk_slow_esn0_11_low": "rate_pullin_12db",
    "psk8_pull_down_15db": "carrier_pullin",
}

# 8PSK halves at a roll-off of 0.2 whose carrier lies 1.7% or 2% of the rate off the centre, at Es/N0 14 dB and one at
# 15.5 dB (input SNR 12.95 dB, about 13 dB read at the centre). Each must lock and read within PULL_LOSS_DB of the
# same half with the carrier at the centre.
PULL_LOSS_DB = 0.5
PULL_CASES = [
    ("psk8_pull_down_wide", True, 0.00, -0.02, 11.45, 4800, 0.20, 2),
    ("psk8_pull_down", True, 0.00, -0.017, 11.45, 4800, 0.20, 16),
    ("psk8_pull_up", True, 0.00, 0.017, 11.45, 4800, 0.20, 35),
    ("psk8_pull_up_wide", True, 0.00, 0.02, 11.45, 7000, 0.20, 16),
    ("psk8_restart_down", True, 0.00, -0.02, 11.45, 4800, 0.20, 50),
    ("psk8_restart_up", True, 0.00, 0.017, 11.45, 4800, 0.20, 56),
    ("psk8_pull_down_15db", True, 0.00, -0.02, 12.95, 4300, 0.20, 88),
]

# The same half at CMA_RADIUS 2,047 and above must give the sums of 2,047.
RADIUS_HALF = ("qpsk_nominal", False, 0.00, 0.002, 20.0, 5800, 0.35, 1)
RADIUS_VALUES = (2047, 2731, 3000, 32768, 65535)


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    out = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    out = out * np.where(singular, math.pi / 4, np.cos(math.pi * rolloff * t) / safe)
    return np.where(singular, math.pi / 4 * np.sinc(1.0 / (2.0 * rolloff)), out)


def make_half(mod8, rate_error, offset, snr_db, rms, rolloff, seed):
    rng = np.random.default_rng(seed)
    order = 8 if mod8 else 4
    samples_per_symbol = 1.8 / (1.0 + rate_error)
    symbols_needed = int(HALF_SAMPLES / samples_per_symbol) + 2 * PULSE_SPAN + 4
    data = rng.integers(0, order, symbols_needed)
    points = np.exp(1j * 2 * math.pi * (data + 0.5) / order)
    start = rng.uniform(0.0, 1.0)
    times = start + np.arange(HALF_SAMPLES) / samples_per_symbol + PULSE_SPAN
    signal = np.zeros(HALF_SAMPLES, dtype=complex)
    for m in range(symbols_needed):
        near = np.abs(times - m) <= PULSE_SPAN
        signal[near] += points[m] * raised_cosine(times[near] - m, rolloff)
    phase = rng.uniform(0, 2 * math.pi)
    signal *= np.exp(1j * (phase + 2 * math.pi * offset * times))
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    noise_rms = rms / 10 ** (snr_db / 20)
    noise = (rng.normal(size=HALF_SAMPLES) + 1j * rng.normal(size=HALF_SAMPLES)) * noise_rms / math.sqrt(2)
    signal += noise
    i_part = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    q_part = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return list(zip(i_part.tolist(), q_part.tolist()))


def write_case(directory, name, samples, mod8, cfg, result, floor_db=None):
    """Memory image and expectation: sums, locked bit, cycles and the least 256 sig / err (0 for none)."""
    with open(os.path.join(directory, name + ".mem"), "w") as handle:
        for w in range(HALF_SAMPLES // 2):
            i0, q0 = samples[2 * w]
            i1, q1 = samples[2 * w + 1]
            word = (i0 & 0xFFFF) | (q0 & 0xFFFF) << 16 | (i1 & 0xFFFF) << 32 | (q1 & 0xFFFF) << 48
            handle.write(f"{word:016x}\n")
    least_ratio = 0 if floor_db is None else math.ceil(256 * 10 ** (floor_db / 10))
    with open(os.path.join(directory, name + ".exp"), "w") as handle:
        handle.write(f"{int(mod8)} {cfg.loop_cfg():06x} {cfg.cma_radius:04x} "
                     f"{result['err_sum']:08x} {result['sig_sum']:08x} {result['locked']} {result['cycles']} "
                     f"{least_ratio:x}\n")


def delivered_taps():
    """EQ_TAPS of the delivered package."""
    with open(PACKAGE) as handle:
        found = re.search(r"localparam\s+int\s+EQ_TAPS\s*=\s*(\d+)\s*;", handle.read())
    if not found:
        raise SystemExit(f"no EQ_TAPS in {PACKAGE}")
    return int(found.group(1))


def report(name, result, snr_db):
    print(f"{name:18s} mer {demod.mer_db(result):6.2f} dB (set {snr_db:4.1f}) locked {result['locked']} "
          f"err {result['err_sum']} sig {result['sig_sum']} cycles {result['cycles']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps", type=int, default=None, help="equalizer taps, EQ_TAPS of the package by default")
    args = parser.parse_args()
    taps = delivered_taps() if args.taps is None else args.taps
    os.makedirs(args.out, exist_ok=True)
    cfg = demod.LoopConfig()
    names = []
    failed = False
    print(f"{taps} taps")
    for name, mod8, rate_error, offset, snr_db, rms, rolloff, seed in CASES:
        samples = make_half(mod8, rate_error, offset, snr_db, rms, rolloff, seed)
        result = demod.demodulate(samples, mod8, cfg, taps=taps)
        floor_db = MER_FLOOR.get(name)
        write_case(args.out, name, samples, mod8, cfg, result, floor_db)
        names.append(name)
        report(name, result, snr_db)

    for name, mod8, rate_error, offset, snr_db, rms, rolloff, seed in RATE_CASES:
        exact = demod.demodulate(make_half(mod8, 0.0, offset, snr_db, rms, rolloff, seed), mod8, cfg, taps=taps)
        samples = make_half(mod8, rate_error, offset, snr_db, rms, rolloff, seed)
        result = demod.demodulate(samples, mod8, cfg, taps=taps)
        write_case(args.out, name, samples, mod8, cfg, result, demod.mer_db(exact) - RATE_LOSS_DB)
        names.append(name)
        report(name, result, snr_db)
        print(f"{'':18s} mer {demod.mer_db(exact):6.2f} dB at the exact rate")

    for name, mod8, rate_error, offset, snr_db, rms, rolloff, seed in PULL_CASES:
        centre = demod.demodulate(make_half(mod8, rate_error, 0.0, snr_db, rms, rolloff, seed), mod8, cfg, taps=taps)
        samples = make_half(mod8, rate_error, offset, snr_db, rms, rolloff, seed)
        result = demod.demodulate(samples, mod8, cfg, taps=taps)
        write_case(args.out, name, samples, mod8, cfg, result, demod.mer_db(centre) - PULL_LOSS_DB)
        names.append(name)
        report(name, result, snr_db)
        print(f"{'':18s} mer {demod.mer_db(centre):6.2f} dB with the carrier at the centre")

    # One half at every radius from 2,047 up, each held to the sums of 2,047.
    _, mod8, rate_error, offset, snr_db, rms, rolloff, seed = RADIUS_HALF
    samples = make_half(mod8, rate_error, offset, snr_db, rms, rolloff, seed)
    reference = None
    for radius in RADIUS_VALUES:
        radius_cfg = demod.LoopConfig(cma_radius=radius)
        result = demod.demodulate(samples, mod8, radius_cfg, taps=taps)
        name = f"radius_{radius}"
        report(name, result, snr_db)
        if reference is None:
            reference = result
        elif any(result[key] != reference[key] for key in ("err_sum", "sig_sum", "locked")):
            print(f"FAIL {name}: model differs from CMA_RADIUS {RADIUS_VALUES[0]}")
            failed = True
        write_case(args.out, name, samples, mod8, radius_cfg, reference)
        names.append(name)

    if failed:
        sys.exit(1)
    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    with open(os.path.join(args.out, "listed.txt"), "w") as handle:
        handle.write("".join(f"{name} {row}\n" for name, row in LISTED.items()))


if __name__ == "__main__":
    main()
