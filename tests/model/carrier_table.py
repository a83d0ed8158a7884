import argparse
import itertools
import math
import statistics
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import demod  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "demod"))
import gen_vectors  # noqa: E402

OFFSETS = (-0.03, -0.025, -0.02, -0.017, -0.01, -0.002, 0.0, 0.002, 0.01, 0.017, 0.02, 0.025, 0.03)   # cycles a symbol
COLUMNS = ((False, 0.20), (False, 0.35), (True, 0.20), (True, 0.35))   # 8PSK, roll-off
ESN0_DB = {False: (11.0, 16.0, 20.0, 30.0), True: (14.0, 17.0, 20.0, 30.0)}
SEEDS = (1, 2, 3, 4)
LEVELS = (4300, 7900)           # RMS of odd and even seeds
MER_LOSS = 0.5                  # dB below the same half at no offset
PROCESSES = 3


def reading(half):
    mod8, rolloff, offset, esn0_db, seed, rate_error, shift, symbols = half
    demod.FREQUENCY_SHIFT = shift
    demod.FREQUENCY_SYMBOLS = symbols
    snr_db = esn0_db - 10 * math.log10(1.8 / (1 + rate_error))
    rms = LEVELS[seed % 2]
    samples = gen_vectors.make_half(mod8, rate_error, offset, snr_db, rms, rolloff, seed)
    result = demod.demodulate(samples, mod8, demod.LoopConfig(), taps=gen_vectors.delivered_taps())
    return half, demod.mer_db(result), result["locked"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift", type=int, default=demod.FREQUENCY_SHIFT, help="frequency aid gain shift")
    parser.add_argument("--symbols", type=int, default=demod.FREQUENCY_SYMBOLS,
                        help="acquire symbols with the frequency aid, 0 for none")
    parser.add_argument("--rate", type=float, default=0.0, help="symbol-rate error of every half")
    parser.add_argument("--seeds", type=int, default=len(SEEDS))
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--esn0", type=float, default=None, help="one Es/N0 in dB for every column")
    args = parser.parse_args()
    seeds = range(args.first_seed, args.first_seed + args.seeds)
    levels = ESN0_DB if args.esn0 is None else {False: (args.esn0,), True: (args.esn0,)}

    aid = (args.shift, args.symbols)
    halves = [(mod8, rolloff, offset, esn0_db, seed, args.rate) + aid
              for (mod8, rolloff), offset, seed in itertools.product(COLUMNS, OFFSETS, seeds)
              for esn0_db in levels[mod8]]
    delivered = [half[:2] + (0.0,) + half[3:6] + (0, 0) for half in halves if half[2] == 0.0]
    with Pool(PROCESSES) as pool:
        readings = {half: (mer, locked) for half, mer, locked in pool.map(reading, halves + delivered)}

    def centred(half):
        return readings[half[:2] + (0.0,) + half[3:]][0]

    def row(label, pairs):
        line = label
        for mod8, rolloff in COLUMNS:
            cell = [(half, base) for half, base in pairs if half[:2] == (mod8, rolloff)]
            locked = sum(readings[half][1] for half, _ in cell)
            losses = sorted(readings[base][0] - readings[half][0] for half, base in cell)
            close = sum(1 for (half, base) in cell
                        if readings[half][1] and readings[base][0] - readings[half][0] <= MER_LOSS)
            line += f"  {locked:2d} {close:2d} {statistics.median(losses):5.2f} {losses[-1]:5.2f}"
        print(line)

    print(f"frequency aid 2^-{args.shift} for {args.symbols} symbols, rate error {100 * args.rate:+.1f}%, "
          f"{len(seeds)} seeds")
    print(f"cells: locked, within {MER_LOSS} dB of the same half at no offset, median and worst loss in dB")
    print(f"{'offset':>8s}" + "".join(f"  {'8PSK' if mod8 else 'QPSK'} {rolloff:4.2f}        "
                                      for mod8, rolloff in COLUMNS))
    for offset in OFFSETS:
        row(f"{100 * offset:+7.1f}%", [(half, half[:2] + (0.0,) + half[3:]) for half in halves if half[2] == offset])
    print("centre: the same halves at no offset against the loop without the aid")
    row(f"{'centre':>8s}",
        [(half, base) for half, base in zip([half for half in halves if half[2] == 0.0], delivered)])

    misses = [(half, centred(half) - readings[half][0]) for half in halves if half[2]]
    misses = [(half, loss) for half, loss in misses if not readings[half][1] or loss > MER_LOSS]

    print("misses (8PSK, roll-off, offset, Es/N0, seed): reading, at no offset, locked")
    for half, loss in misses:
        print(f"  {half[:5]}: {readings[half][0]:6.2f} dB, {centred(half):6.2f} dB, {readings[half][1]}")


if __name__ == "__main__":
    main()
