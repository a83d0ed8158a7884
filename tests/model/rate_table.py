import argparse
import itertools
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import demod  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "demod"))
import gen_vectors  # noqa: E402

RATE_ERRORS = (-0.04, -0.02, -0.01, 0.01, 0.02, 0.04)
SMALL_RATE_ERRORS = (-0.003, -0.002, -0.001, 0.001, 0.002, 0.003)   # well inside the Gardner loop's own pull-in
COLUMNS = ((False, 0.35), (True, 0.35), (False, 0.20), (True, 0.20))   # 8PSK, roll-off
SNRS_DB = (None, 12.0, 18.0, 24.0)   # None: Es/N0 11 dB for QPSK and 14 dB for 8PSK, about MER 10 dB
ESN0_DB = {False: 11.0, True: 14.0}
LEVELS = (4300, 7900)
SEEDS = range(1, 11)
OFFSET = 0.002                  # carrier offset, cycles a symbol
MER_LOSS = 1.5                  # dB below the same half at no rate error
PROCESSES = 3


def input_snr(mod8, snr_db):
    """Input SNR over the 1.8 samples of a symbol."""
    return ESN0_DB[mod8] - 10 * math.log10(1.8) if snr_db is None else snr_db


def reading(half):
    mod8, rolloff, error, snr_db, rms, seed = half
    samples = gen_vectors.make_half(mod8, error, OFFSET, input_snr(mod8, snr_db), rms, rolloff, seed)
    result = demod.demodulate(samples, mod8, demod.LoopConfig(), taps=gen_vectors.delivered_taps())
    return half, demod.mer_db(result), result["locked"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--small", action="store_true", help="rate errors of 0.1 to 0.3% instead of 1 to 4%")
    args = parser.parse_args()
    rate_errors = SMALL_RATE_ERRORS if args.small else RATE_ERRORS
    halves = itertools.product(COLUMNS, rate_errors + (0.0,), SNRS_DB, LEVELS, SEEDS)
    halves = [(mod8, rolloff, error, snr_db, rms, seed) for (mod8, rolloff), error, snr_db, rms, seed in halves]
    with Pool(PROCESSES) as pool:
        readings = {half: (mer, locked) for half, mer, locked in pool.map(reading, halves, chunksize=8)}

    # one row per input level: halves off, largest loss, median at the exact rate
    misses = 0
    print("   * - input")
    for mod8, rolloff in COLUMNS:
        print(f"     - {'8PSK' if mod8 else 'QPSK'}, roll-off {rolloff:g}")
    for snr_db in SNRS_DB:
        print("   * - Es/N0 11 dB (QPSK), 14 dB (8PSK)" if snr_db is None else f"   * - SNR {snr_db:g} dB")
        for mod8, rolloff in COLUMNS:
            off = 0
            worst = 0.0
            exact = []
            for rms, seed in itertools.product(LEVELS, SEEDS):
                reference = readings[(mod8, rolloff, 0.0, snr_db, rms, seed)][0]
                exact.append(reference)
                for error in rate_errors:
                    mer, locked = readings[(mod8, rolloff, error, snr_db, rms, seed)]
                    loss = reference - mer if locked else math.inf
                    off += loss > MER_LOSS
                    worst = max(worst, loss)
            exact.sort()
            median = (exact[len(exact) // 2 - 1] + exact[len(exact) // 2]) / 2
            largest = "unlocked" if worst == math.inf else f"{worst:.2f} dB"
            print(f"     - {off}, {largest}, {median:.2f} dB")
            misses += off
    print(f"{misses} of {len(halves) * len(rate_errors) // (len(rate_errors) + 1)} halves with a rate error read more "
          f"than {MER_LOSS} dB under the same half at the exact rate or unlock")


if __name__ == "__main__":
    main()
