"""Finder accuracy on SCANs of stationary Gaussian carriers, through the bit-exact spectrum, stitch and finder."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import finder, signal, spectrum, tpscan  # noqa: E402

SPANS = (5, 6, 7)
AVG_LOG2 = 4
NOISE_DB = -33.0                # white floor over the sub-band, below a full-scale sine
SPAN_HZ = 75e6
GUARD_HZ = 2e6                  # kept free at each span edge
GAP_HZ = 1.5e6                  # between the occupied bands of two carriers
STREAM = 16 * tpscan.FRAME_SAMPLE_STRIDE
REFINE_BAUD = 8e6               # REFINE_CFG reset value
RATE_TOLERANCE = 0.04
CENTRE_TOLERANCE = 0.01         # of the symbol rate
WITHIN_SHARE = 0.9              # of the carriers at and above REFINE_BAUD
MEAN_RATE_ERROR = 0.015
REFINE_RANGE = (0.73, 1.6)      # rate estimate over the true rate that refinement accepts


def level_db(rate_baud, above_floor_db):
    """Carrier power for a flat top the given number of dB above the floor's density."""
    return NOISE_DB + above_floor_db + 10 * np.log10(rate_baud / signal.SAMPLE_RATE)


def above_floor_db(carrier):
    return carrier.level_db - NOISE_DB - 10 * np.log10(carrier.rate_baud / signal.SAMPLE_RATE)


def draw_carriers(rng, spans, rates=(8e6, 45e6)):
    """Three to five carriers in each span, occupied bands inside the span and apart."""
    carriers = []
    for span in spans:
        low = signal.tune_hz(tpscan.span_tune(span)) - SPAN_HZ / 2 + GUARD_HZ
        while True:
            count = int(rng.integers(3, 6))
            chosen = rng.uniform(*rates, count)
            rolloffs = rng.choice([0.2, 0.35], count)
            widths = chosen * (1 + rolloffs) + GAP_HZ
            spare = SPAN_HZ - 2 * GUARD_HZ - widths.sum()
            if spare > 0:
                break
        gaps = rng.dirichlet(np.ones(count + 1)) * spare
        position = low
        for rate, rolloff, width, gap in zip(chosen, rolloffs, widths, gaps):
            position += gap
            above = rng.uniform(10, 25)
            carriers.append(signal.Carrier(centre_hz=position + width / 2, rate_baud=rate, rolloff=rolloff,
                                           level_db=level_db(rate, above)))
            position += width
    return carriers


def low_rate_carrier():
    """1.27 MBd, 24 dB above the floor, in the gap below the lowest carrier of the first span."""
    centre = signal.tune_hz(tpscan.span_tune(SPANS[0])) - SPAN_HZ / 2 + GUARD_HZ / 2
    return signal.Carrier(centre_hz=centre, rate_baud=1.27e6, rolloff=0.35, level_db=level_db(1.27e6, 24))


def top_rate_carrier():
    """45 MBd, roll-off 0.35, 12 dB above the floor, alone in the last span."""
    centre = signal.tune_hz(tpscan.span_tune(SPANS[-1]))
    return signal.Carrier(centre_hz=centre, rate_baud=45e6, rolloff=0.35, level_db=level_db(45e6, 12))


def gaussian_frames(band, tune_word, seed):
    """16 frames of one span, taken every FRAME_SAMPLE_STRIDE samples of a Gaussian stream of the band."""
    frequency = signal.line_frequencies(STREAM)
    density = signal.power_density(band, tune_word, frequency)
    generator = np.random.default_rng([seed, tune_word])
    white = (generator.standard_normal(STREAM) + 1j * generator.standard_normal(STREAM)) / np.sqrt(2)
    lines = STREAM * np.sqrt(density * signal.SAMPLE_RATE / STREAM) * white
    sample_i, sample_q = signal.quantized(np.fft.ifft(lines))
    frames = 1 << AVG_LOG2
    starts = [k * tpscan.FRAME_SAMPLE_STRIDE for k in range(frames)]
    return [sample_i[s:s + 1024] for s in starts], [sample_q[s:s + 1024] for s in starts]


def scan_band(band, seed):
    pieces = []
    for span in SPANS:
        frames_i, frames_q = gaussian_frames(band, tpscan.span_tune(span), seed)
        pieces.append(spectrum.span_band(frames_i, frames_q, AVG_LOG2))
    return np.concatenate(pieces)


def scans(count, seed, rates=(8e6, 45e6)):
    """Band bins and carriers of count SCANs. The first also holds the 1.27 MBd carrier, and the second has a
    45 MBd carrier alone in its last span."""
    rng = np.random.default_rng(seed)
    result = []
    for index in range(count):
        if index == 1:
            carriers = draw_carriers(rng, SPANS[:-1], rates) + [top_rate_carrier()]
        else:
            carriers = draw_carriers(rng, SPANS, rates)
        if index == 0:
            carriers.append(low_rate_carrier())
        band = signal.Band(carriers, noise_db=NOISE_DB)
        result.append((scan_band(band, seed + index), carriers))
    return result


def errors(words, carriers):
    """Rate error and centre error over the rate for each carrier, from the entry nearest its centre."""
    found = []
    for word in words:
        centre_hz = signal.tune_hz(finder.centre_tune(word))
        found.append((centre_hz, finder.rate_kbd(word) * 1e3))
    rows = []
    for carrier in carriers:
        near = [entry for entry in found if abs(entry[0] - carrier.centre_hz) < carrier.rate_baud / 2]
        if not near:
            rows.append((carrier, None, None))
            continue
        centre_hz, rate = min(near, key=lambda entry: abs(entry[0] - carrier.centre_hz))
        rows.append((carrier, rate / carrier.rate_baud - 1, (centre_hz - carrier.centre_hz) / carrier.rate_baud))
    return rows


def accuracy(scanned, rate_scale=1.0):
    """Rows for every carrier of the scans, truth rates scaled by rate_scale."""
    rows = []
    for band_bins, carriers in scanned:
        words = finder.find_carriers(band_bins, spectrum.BINS_PER_SPAN * SPANS[0])
        truth = [signal.Carrier(centre_hz=c.centre_hz, rate_baud=c.rate_baud * rate_scale, rolloff=c.rolloff,
                                level_db=c.level_db) for c in carriers]
        rows += errors(words, truth)
    return rows


def judge(rows):
    """Pass when every carrier has an entry, the share within the requirement is at least WITHIN_SHARE, the mean
    rate error is within MEAN_RATE_ERROR, and every carrier below REFINE_BAUD is inside REFINE_RANGE."""
    wide = [row for row in rows if row[0].rate_baud >= REFINE_BAUD]
    narrow = [row for row in rows if row[0].rate_baud < REFINE_BAUD]
    found = [row for row in wide if row[1] is not None]
    if len(found) < len(wide) or not wide:
        return False, f"{len(wide) - len(found)} of {len(wide)} carriers of 8 to 45 MBd without an entry"
    rate_errors = np.array([row[1] for row in found])
    centre_errors = np.array([row[2] for row in found])
    within = np.sum((np.abs(rate_errors) <= RATE_TOLERANCE) & (np.abs(centre_errors) <= CENTRE_TOLERANCE))
    ratios = [1 + row[1] if row[1] is not None else 0.0 for row in narrow]
    narrow_good = all(REFINE_RANGE[0] <= ratio <= REFINE_RANGE[1] for ratio in ratios)
    good = within >= WITHIN_SHARE * len(wide) and abs(rate_errors.mean()) <= MEAN_RATE_ERROR and narrow_good
    message = (f"{within} of {len(wide)} carriers of 8 to 45 MBd within 4% and 1%, "
               f"mean rate error {100 * rate_errors.mean():.2f}%, rate {100 * rate_errors.min():.1f} to "
               f"{100 * rate_errors.max():.1f}%, centre up to {100 * np.abs(centre_errors).max():.2f}%")
    entered = [ratio for ratio in ratios if ratio > 0]
    if entered:
        message += f"; {len(entered)} below 8 MBd at {min(entered):.2f} to {max(entered):.2f} times their rate"
    if len(entered) < len(ratios):
        message += f"; {len(ratios) - len(entered)} below 8 MBd without an entry"
    return good, message


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 3
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 21
    rates = (1e6, 8e6) if len(sys.argv) > 3 and sys.argv[3] == "low" else (8e6, 45e6)
    rows = accuracy(scans(count, seed, rates))
    print(judge(rows)[1])
    for rolloff in (0.2, 0.35):
        group = [row for row in rows if row[1] is not None and row[0].rolloff == rolloff
                 and REFINE_BAUD <= row[0].rate_baud < 1.5 * REFINE_BAUD]
        weak = [row[2] for row in group if above_floor_db(row[0]) < 15]
        if group and weak:
            print(f"8 to 12 MBd at roll-off {rolloff}: rate error standard deviation "
                  f"{100 * np.std([row[1] for row in group]):.2f}% over {len(group)} carriers, centre error "
                  f"{100 * np.std(weak):.2f}% over the {len(weak)} less than 15 dB above the floor")
    for carrier, rate_error, centre_error in rows:
        if rate_error is None:
            print(f"{carrier.rate_baud / 1e6:6.2f} MBd {carrier.rolloff:.2f} no entry")
        else:
            print(f"{carrier.rate_baud / 1e6:6.2f} MBd {carrier.rolloff:.2f} rate {100 * rate_error:6.2f}% "
                  f"centre {100 * centre_error:6.2f}%")


if __name__ == "__main__":
    main()
