import os
import sys
from math import erfc, sqrt

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import finder, signal, spectrum, tpscan  # noqa: E402
import finder_spans  # noqa: E402

BIN_HZ = 1200e6 / 4096
DB_PER_UNIT = 10 * np.log10(2) / 256     # one Q8.8 unit of band bin
SCATTER_SEEDS = 6
DRAWS = 200
CORNERS = ((8e6, 0.35, 10), (10e6, 0.35, 10), (12e6, 0.35, 10), (10e6, 0.35, 25), (10e6, 0.2, 10), (45e6, 0.35, 10))


# SCATTER OF ONE BAND BIN

def bin_scatter():
    """Standard deviation in dB and lag-one correlation of the band bins on the flat top of a wide carrier at 16
    frames, where they scatter a little less than on the floor."""
    centre = signal.tune_hz(tpscan.span_tune(6))
    carrier = signal.Carrier(centre_hz=centre, rate_baud=45e6, rolloff=0.2, level_db=finder_spans.level_db(45e6, 20))
    band = signal.Band([carrier], noise_db=finder_spans.NOISE_DB)
    spans = []
    for seed in range(SCATTER_SEEDS):
        frames_i, frames_q = finder_spans.gaussian_frames(band, tpscan.span_tune(6), 500 + seed)
        values = spectrum.span_band(frames_i, frames_q, finder_spans.AVG_LOG2).astype(float)[78:178]
        spans.append(values - values.mean())
    spans = np.array(spans)
    lag = np.mean([np.corrcoef(values[:-1], values[1:])[0, 1] for values in spans])
    return spans.std() * DB_PER_UNIT, lag


# SCATTER OF THE WIDTH

def width_area(smoothed, first, last, plateau):
    """Width area of a run of 16 bins or more in 1/256 bin, and its part left of the split bin."""
    low = max(first - finder.EDGE_BINS, 0)
    high = min(last + finder.EDGE_BINS, len(smoothed) - 1)
    split = (first + last) >> 1
    weights = finder.clipped(smoothed[low:high + 1], plateau - finder.RATE_WINDOW_DROP)
    left = int(weights[:split - low + 1].sum())
    return finder.BANDWIDTH_OFFSET + int(weights.sum()), left


def decomposition(rate, rolloff, above_db):
    """One carrier alone in span 6, drawn DRAWS times: which step of the width estimate scatters."""
    carrier = signal.Carrier(centre_hz=signal.tune_hz(tpscan.span_tune(6)), rate_baud=rate, rolloff=rolloff,
                             level_db=finder_spans.level_db(rate, above_db))
    band = signal.Band([carrier], noise_db=finder_spans.NOISE_DB)
    rate_bins = rate / BIN_HZ
    runs = []
    for draw in range(DRAWS):
        frames_i, frames_q = finder_spans.gaussian_frames(band, tpscan.span_tune(6), 1000 + draw)
        smoothed = finder.smooth(spectrum.span_band(frames_i, frames_q, finder_spans.AVG_LOG2))
        floor = finder.noise_floor(smoothed)
        first, last = min(finder.runs_above(smoothed, floor + 0x200, 3), key=lambda run: abs(sum(run) - 255))
        start, end, shift = finder.plateau_bins(first, last)
        runs.append((smoothed, first, last, int(smoothed[start:end + 1].sum()) >> shift))
    plateaus = np.array([run[3] for run in runs])
    held = int(round(plateaus.mean()))
    areas = np.array([width_area(*run) for run in runs], dtype=float)
    held_areas = np.array([width_area(*run[:3], held)[0] for run in runs], dtype=float)
    ratio = areas[:, 0] / 256 / rate_bins
    held_ratio = held_areas / 256 / rate_bins
    left = areas[:, 1] / 256
    right = areas[:, 0] / 256 - left
    print(f"{rate / 1e6:.0f} MBd roll-off {rolloff:.2f} {above_db:.0f} dB alone, {DRAWS} draws: rate error "
          f"{100 * (ratio.mean() - 1):+.2f}% mean, {100 * ratio.std():.2f}% standard deviation, "
          f"{100 * held_ratio.std():.2f}% with the plateau held; plateau {plateaus.std() * DB_PER_UNIT:.2f} dB, "
          f"edge areas {left.std():.2f} and {right.std():.2f} bin, correlation of their sum with the plateau "
          f"{np.corrcoef(areas[:, 0], plateaus)[0, 1]:+.2f}")


# CRAMER-RAO BOUND

def log_spectrum(parameters, frequency):
    centre, rate, rolloff, level_db, floor_db = parameters
    distance = np.abs(frequency - centre) / rate
    inner = (1 - rolloff) / 2
    slope = 0.5 * (1 + np.cos(np.pi / rolloff * np.clip(distance - inner, 0, rolloff)))
    shape = np.where(distance <= inner, 1.0, slope)
    return 10 ** (level_db / 10) * shape + 10 ** (floor_db / 10)


def bound(rate, rolloff, above_db, scatter_db, lag, rolloff_known=False):
    """Smallest standard deviation of the rate error and of the centre error, both over the rate, that an
    unbiased estimator can reach from band bins of scatter_db, neighbours correlated by lag."""
    reach = int(0.9 * rate / BIN_HZ) + 12
    frequency = np.arange(-reach, reach + 1) * BIN_HZ
    inside = (np.arange(9) - 4) / 9 * BIN_HZ

    def mean_db(parameters):
        power = np.mean([log_spectrum(parameters, frequency + step) for step in inside], axis=0)
        return 10 * np.log10(power)

    parameters = np.array([0.0, rate, rolloff, above_db, 0.0])
    steps = np.array([1e-4 * rate, 1e-4 * rate, 1e-4, 1e-3, 1e-3])
    gradient = []
    for index in range(5):
        step = np.eye(5)[index] * steps[index]
        gradient.append((mean_db(parameters + step) - mean_db(parameters - step)) / (2 * steps[index]))
    gradient = np.array(gradient)
    if rolloff_known:
        gradient = gradient[[0, 1, 3, 4]]
    size = len(frequency)
    scatter = scatter_db ** 2 * (np.eye(size) + lag * (np.eye(size, k=1) + np.eye(size, k=-1)))
    covariance = np.linalg.inv(gradient @ np.linalg.solve(scatter, gradient.T))
    return np.sqrt(covariance[1, 1]) / rate, np.sqrt(covariance[0, 0]) / rate


def outside(rate_bound, centre_bound):
    rate_share = erfc(finder_spans.RATE_TOLERANCE / rate_bound / sqrt(2))
    centre_share = erfc(finder_spans.CENTRE_TOLERANCE / centre_bound / sqrt(2))
    return rate_share, centre_share, 1 - (1 - rate_share) * (1 - centre_share)


# STUDY

def main():
    numbers = [int(argument) for argument in sys.argv[1:] if argument.isdigit()]
    count = numbers[0] if numbers else 60
    seed = numbers[1] if len(numbers) > 1 else 100
    scatter_db, lag = bin_scatter()
    print(f"band bin at 16 frames: {scatter_db:.2f} dB standard deviation, lag-one correlation {lag:.2f}")
    if "--width" in sys.argv:
        decomposition(10e6, 0.35, 10)
        decomposition(10e6, 0.35, 25)
        decomposition(10e6, 0.2, 10)

    for rate, rolloff, above_db in CORNERS:
        rate_bound, centre_bound = bound(rate, rolloff, above_db, scatter_db, lag)
        known_bound, _ = bound(rate, rolloff, above_db, scatter_db, lag, rolloff_known=True)
        shares = outside(rate_bound, centre_bound)
        print(f"{rate / 1e6:4.0f} MBd roll-off {rolloff:.2f} {above_db:2.0f} dB: bound rate {100 * rate_bound:.2f}% "
              f"({100 * known_bound:.2f}% with the roll-off known), centre {100 * centre_bound:.2f}%; outside "
              f"rate {100 * shares[0]:.1f}%, centre {100 * shares[1]:.1f}%, either {100 * shares[2]:.1f}%")

    rows = [row for row in finder_spans.accuracy(finder_spans.scans(count, seed))
            if row[0].rate_baud >= finder_spans.REFINE_BAUD]
    expected = np.zeros(3)
    table = []
    for carrier, rate_error, centre_error in rows:
        above_db = finder_spans.above_floor_db(carrier)
        rate_bound, centre_bound = bound(carrier.rate_baud, carrier.rolloff, above_db, scatter_db, lag)
        expected += outside(rate_bound, centre_bound)
        table.append((carrier.rate_baud, carrier.rolloff, above_db, rate_bound, centre_bound, rate_error,
                      centre_error))
    table = np.array(table, dtype=float)
    rate_out = np.sum(np.abs(table[:, 5]) > finder_spans.RATE_TOLERANCE)
    centre_out = np.sum(np.abs(table[:, 6]) > finder_spans.CENTRE_TOLERANCE)
    either = np.sum((np.abs(table[:, 5]) > finder_spans.RATE_TOLERANCE)
                    | (np.abs(table[:, 6]) > finder_spans.CENTRE_TOLERANCE))
    print(f"{len(rows)} carriers of 8 to 45 MBd: outside at the bound rate {expected[0]:.1f}, centre "
          f"{expected[1]:.1f}, either {expected[2]:.1f}; the finder rate {rate_out}, centre {centre_out}, "
          f"either {either}")

    for rolloff in (0.2, 0.35):
        for low_db, high_db in ((10, 15), (15, 25)):
            cell = ((table[:, 1] == rolloff) & (table[:, 0] < 1.5 * finder_spans.REFINE_BAUD)
                    & (table[:, 2] >= low_db) & (table[:, 2] < high_db))
            if not cell.any():
                continue
            print(f"8 to 12 MBd roll-off {rolloff:.2f} {low_db} to {high_db} dB, {cell.sum()} carriers: rate "
                  f"{100 * table[cell, 5].std():.2f}% against a bound of {100 * table[cell, 3].mean():.2f}%, centre "
                  f"{100 * table[cell, 6].std():.2f}% against {100 * table[cell, 4].mean():.2f}%")


if __name__ == "__main__":
    main()
