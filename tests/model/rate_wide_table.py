import itertools
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import demod  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "demod"))
import gen_vectors  # noqa: E402

# Estimate over the carrier's rate, minus one, as the finder's accuracy is stated
ESTIMATE_ERRORS = (-0.075, -0.072, -0.06, 0.06, 0.066, 0.075)
COLUMNS = ((False, 0.35), (True, 0.35), (False, 0.20), (True, 0.20))   # 8PSK, roll-off
ESN0_DB = (None, 16.0, 18.0, 20.0)   # None: 11 dB for QPSK and 14 dB for 8PSK, about MER 10 dB
LOWEST_ESN0_DB = {False: 11.0, True: 14.0}
LEVELS = (4300, 7900)
SEEDS = range(1, 11)
OFFSET = 0.002                  # carrier offset, cycles a symbol
MER_LOSS = 1.5                  # dB below the same half at the estimated rate
PROCESSES = 3


def input_snr(mod8, esn0_db):
    """Input SNR over the 1.8 samples of a symbol."""
    esn0_db = LOWEST_ESN0_DB[mod8] if esn0_db is None else esn0_db
    return esn0_db - 10 * math.log10(1.8)


def reading(half):
    mod8, rolloff, estimate_error, esn0_db, rms, seed = half
    rate_error = 1 / (1 + estimate_error) - 1
    samples = gen_vectors.make_half(mod8, rate_error, OFFSET, input_snr(mod8, esn0_db), rms, rolloff, seed)
    result = demod.demodulate(samples, mod8, demod.LoopConfig(), taps=gen_vectors.delivered_taps())
    return half, demod.mer_db(result), result["locked"]


def main():
    halves = itertools.product(COLUMNS, ESTIMATE_ERRORS + (0.0,), ESN0_DB, LEVELS, SEEDS)
    halves = [(mod8, rolloff, error, esn0_db, rms, seed)
              for (mod8, rolloff), error, esn0_db, rms, seed in halves]
    with Pool(PROCESSES) as pool:
        readings = {half: (mer, locked) for half, mer, locked in pool.map(reading, halves, chunksize=8)}

    # one row per estimate error and level: halves off and largest loss
    misses = 0
    print("   * - estimate error, Es/N0")
    for mod8, rolloff in COLUMNS:
        print(f"     - {'8PSK' if mod8 else 'QPSK'}, roll-off {rolloff:g}")
    for error, esn0_db in itertools.product(ESTIMATE_ERRORS, ESN0_DB):
        level = "11 dB (QPSK), 14 dB (8PSK)" if esn0_db is None else f"{esn0_db:g} dB"
        print(f"   * - {100 * error:+.1f}%, {level}")
        for mod8, rolloff in COLUMNS:
            off = 0
            worst = 0.0
            for rms, seed in itertools.product(LEVELS, SEEDS):
                reference = readings[(mod8, rolloff, 0.0, esn0_db, rms, seed)][0]
                mer, locked = readings[(mod8, rolloff, error, esn0_db, rms, seed)]
                loss = reference - mer if locked else math.inf
                off += loss > MER_LOSS
                worst = max(worst, loss)
            largest = "unlocked" if worst == math.inf else f"{worst:.2f} dB"
            print(f"     - {off}, {largest}")
            misses += off
    total = len(halves) * len(ESTIMATE_ERRORS) // (len(ESTIMATE_ERRORS) + 1)
    print(f"{misses} of {total} halves with an estimate error read more than {MER_LOSS} dB under the same half at "
          f"the estimated rate or unlock")


if __name__ == "__main__":
    main()
