import itertools
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import demod  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "demod"))
import gen_vectors  # noqa: E402

RATE_ERRORS = (-0.04, -0.02, -0.01, 0.0, 0.01, 0.02, 0.04)
COLUMNS = ((False, 0.35), (True, 0.35), (False, 0.20), (True, 0.20))   # 8PSK, roll-off
SNRS_DB = (12.0, 18.0, 24.0)
LEVELS = (4300, 7900)
SEEDS = (1, 2, 3, 4)
OFFSET = 0.002                  # carrier offset, cycles a symbol
MER_LOSS = 1.5                  # dB below the same half at no rate error
PROCESSES = 4


def reading(half):
    mod8, rolloff, error, snr_db, rms, seed = half
    samples = gen_vectors.make_half(mod8, error, OFFSET, snr_db, rms, rolloff, seed)
    result = demod.demodulate(samples, mod8, demod.LoopConfig(), taps=gen_vectors.delivered_taps())
    return half, demod.mer_db(result), result["locked"]


def main():
    halves = list(itertools.product(COLUMNS, RATE_ERRORS, SNRS_DB, LEVELS, SEEDS))
    halves = [(mod8, rolloff, error, snr_db, rms, seed) for (mod8, rolloff), error, snr_db, rms, seed in halves]
    with Pool(PROCESSES) as pool:
        readings = {half: (mer, locked) for half, mer, locked in pool.map(reading, halves)}

    print("   * - rate error")
    for mod8, rolloff in COLUMNS:
        print(f"     - {'8PSK' if mod8 else 'QPSK'}, roll-off {rolloff:g}")
    for error in RATE_ERRORS:
        print(f"   * - {100 * error:+.0f}%" if error else "   * - 0")
        for mod8, rolloff in COLUMNS:
            cell = [(mod8, rolloff, error, snr_db, rms, seed)
                    for snr_db, rms, seed in itertools.product(SNRS_DB, LEVELS, SEEDS)]
            locked = sum(readings[half][1] for half in cell)
            close = sum(1 for half in cell if readings[half][1]
                        and readings[half][0] >= readings[half[:2] + (0.0,) + half[3:]][0] - MER_LOSS)
            print(f"     - {locked}" if not error else f"     - {locked}, {close}")


if __name__ == "__main__":
    main()
