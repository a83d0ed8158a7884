import argparse
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import demod  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "demod"))
import gen_vectors  # noqa: E402

# QPSK halves at a roll-off of 0.2 and no rate error, where a rate detector that walks shows as a low reading
OFFSETS = (0.002, -0.01)        # carrier offset, cycles a symbol
LEVELS = (4300, 7900)           # RMS of odd and even seeds
ESN0_DB = 30.0
LOW_DB = 17.0
PROCESSES = 3


def reading(half):
    offset, seed = half
    snr_db = ESN0_DB - 10 * math.log10(1.8)
    samples = gen_vectors.make_half(False, 0.0, offset, snr_db, LEVELS[seed % 2], 0.20, seed)
    result = demod.demodulate(samples, False, demod.LoopConfig(), taps=gen_vectors.delivered_taps())
    return half, demod.mer_db(result), result["locked"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=100)
    args = parser.parse_args()
    halves = [(offset, seed) for seed in range(1, args.seeds + 1) for offset in OFFSETS]
    with Pool(PROCESSES) as pool:
        readings = pool.map(reading, halves, chunksize=4)
    low = sorted((mer, half, locked) for half, mer, locked in readings if mer < LOW_DB or not locked)
    for mer, (offset, seed), locked in low:
        print(f"offset {100 * offset:+.1f}%, seed {seed}: {mer:.2f} dB, locked {locked}")
    mers = sorted(mer for _, mer, _ in readings)
    print(f"{len(low)} of {len(halves)} halves under {LOW_DB:g} dB or unlocked, lowest {mers[0]:.2f} dB, "
          f"median {mers[len(mers) // 2]:.2f} dB")


if __name__ == "__main__":
    main()
