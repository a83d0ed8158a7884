"""Refinement accuracy of the bit-accurate models: rate and centre lines found in many random blocks."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

from model import capture, control, tpscan  # noqa: E402
import signals  # noqa: E402

LEVEL_RMS = 200.0
RATIO_RANGE = (0.73, 1.6)       # estimate over true rate
OFFSET_RANGE = 0.95             # of the centre range, 2 R_est / M
# Es/N0: blocks for each order and roll-off, most rate misses, most QPSK and 8PSK centre misses (None: not checked)
LIMITS = {30: (150, 1, (0, 4)), 20: (150, 2, (0, 3)), 17: (150, 2, (2, 6)), 15: (75, 15, (3, 20))}
# The same with every rate estimated exactly (--exact)
EXACT_LIMITS = {30: (150, 1, (0, 6)), 20: (150, 1, (0, 4)), 17: (150, 1, (2, 6))}


def one_block(rng, order, rolloff, esn0_db, verbose, exact=False):
    """Two refinement blocks of a random entry; returns whether the rate and the centre were missed."""
    estimate = int(rng.integers(1000, 8001))
    ratio = rng.uniform(*RATIO_RANGE)
    if exact:
        ratio = 1.0
    rate_hz = estimate * 1e3 / ratio
    offset_hz = rng.uniform(-OFFSET_RANGE, OFFSET_RANGE) * 2 * estimate * 1e3 / order
    decim, step = control.capture_settings(estimate, True)
    count = capture.inputs_needed(decim, step, capture.REFINE_SAMPLES)
    total = count + capture.inputs_needed(decim, step, capture.block_span(capture.JOB_POWER_M, order == 8))
    carrier = signals.psk_carrier(total, rate_hz, offset_hz, order, rng, rms=LEVEL_RMS, rolloff=rolloff)
    noise_rms = LEVEL_RMS * np.sqrt(signals.SAMPLE_RATE_HZ / rate_hz / 10 ** (esn0_db / 10))
    sample_i, sample_q = signals.quantize(carrier, noise_rms, rng)
    blocks = [capture.capture(sample_i[:count], sample_q[:count], capture.JOB_POWER, decim, step, 0, order == 8),
              capture.capture(sample_i[count:], sample_q[count:], capture.JOB_POWER_M, decim, step, 0, order == 8)]
    rate_peak, carrier_peak = tpscan.refinement_peaks(*blocks, order == 8)
    signed_peak = carrier_peak - 1024 if carrier_peak >= 512 else carrier_peak
    rate_line = 256 / ratio
    carrier_line = offset_hz * order * 1024 / (4 * estimate * 1e3)
    rate_miss = abs(rate_peak - rate_line) > 1
    centre_miss = abs(signed_peak - carrier_line) > 1
    if verbose and (rate_miss or centre_miss):
        print(f"  miss: M {order}, roll-off {rolloff}, estimate {estimate} kBd, ratio {ratio:.3f}, "
              f"rate bin {rate_peak} for {rate_line:.1f}, carrier bin {signed_peak} for {carrier_line:.1f}")
    return rate_miss, centre_miss


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--scale", type=float, default=1.0, help="multiply the block counts")
    parser.add_argument("--esn0", type=int, nargs="*", help="report these Es/N0 values instead, unchecked")
    parser.add_argument("--verbose", action="store_true", help="print every miss")
    parser.add_argument("--exact", action="store_true", help="estimate every rate exactly")
    args = parser.parse_args()
    limits = EXACT_LIMITS if args.exact else LIMITS
    if args.esn0:
        limits = {esn0: (limits.get(esn0, (75,))[0], None, (None, None)) for esn0 in args.esn0}
    rng = np.random.default_rng(args.seed)
    failed = False
    for esn0_db, (blocks, rate_limit, centre_limits) in limits.items():
        count = int(round(blocks * args.scale))
        rate_misses = 0
        centre_misses = {4: 0, 8: 0}
        for order in (4, 8):
            for rolloff in (0.2, 0.35):
                misses = np.array([one_block(rng, order, rolloff, esn0_db, args.verbose, args.exact)
                                   for _ in range(count)])
                rate_misses += int(misses[:, 0].sum())
                centre_misses[order] += int(misses[:, 1].sum())
                print(f"Es/N0 {esn0_db} dB, M {order}, roll-off {rolloff}: rate missed in {misses[:, 0].sum()}, "
                      f"centre in {misses[:, 1].sum()} of {count} blocks")
        summary = (f"rate missed in {rate_misses} of {4 * count} blocks, centre in {centre_misses[4]} QPSK and "
                   f"{centre_misses[8]} 8PSK blocks of {2 * count} each")
        if rate_limit is None:
            print(f"refinement at {esn0_db} dB: {summary}")
            continue
        over = rate_misses > rate_limit
        for order, limit in zip((4, 8), centre_limits):
            over |= limit is not None and centre_misses[order] > limit
        failed |= over
        allowed = ", ".join("any" if limit is None else str(limit) for limit in centre_limits)
        print(f"{'FAIL' if over else 'PASS'} refinement at {esn0_db} dB: {summary} "
              f"(at most {rate_limit} and {allowed} allowed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
