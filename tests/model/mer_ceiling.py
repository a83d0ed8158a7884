import os
import statistics
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import demod  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "demod"))
import gen_vectors  # noqa: E402

INPUT_SNR_DB = 45.0
RMS = 6000
OFFSET = 0.002                  # carrier offset, cycles a symbol
SEEDS = range(1, 9)
PROCESSES = 4


def reading(half):
    mod8, rolloff, seed = half
    samples = gen_vectors.make_half(mod8, 0.0, OFFSET, INPUT_SNR_DB, RMS, rolloff, seed)
    result = demod.demodulate(samples, mod8, demod.LoopConfig(), taps=gen_vectors.delivered_taps())
    return half, demod.mer_db(result)


def main():
    halves = [(mod8, rolloff, seed) for mod8 in (False, True) for rolloff in (0.2, 0.35) for seed in SEEDS]
    with Pool(PROCESSES) as pool:
        readings = dict(pool.map(reading, halves))
    for mod8 in (False, True):
        for rolloff in (0.2, 0.35):
            values = [readings[(mod8, rolloff, seed)] for seed in SEEDS]
            print(f"{'8PSK' if mod8 else 'QPSK'} roll-off {rolloff:g}: median {statistics.median(values):.2f} dB, "
                  f"{min(values):.2f} to {max(values):.2f} dB over {len(values)} halves")


if __name__ == "__main__":
    main()
