import numpy as np

TABLE_ENTRIES = 64
BAND_BIN0_TUNE = 3_891_600
TUNE_PER_BIN16 = 75
RATE_MIN_KBD = 1000
RATE_MAX_KBD = 45000


def smooth(band):
    padded = np.concatenate(([band[0]], band, [band[-1]])).astype(np.int64)
    return (padded[:-2] + 2 * padded[1:-1] + padded[2:] + 2) >> 2


def noise_floor(smoothed):
    blocks = smoothed.reshape(-1, 16)
    return int((blocks.sum(axis=1) >> 4).min())


def runs_above(smoothed, level, min_width):
    runs = []
    start = None
    for index, value in enumerate(smoothed):
        if value > level and start is None:
            start = index
        if value <= level and start is not None:
            runs.append((start, index - 1))
            start = None
    if start is not None:
        runs.append((start, len(smoothed) - 1))
    return [(first, last) for first, last in runs if last - first + 1 >= min_width]


def fraction16(num, den):
    num = max(num, 0)
    return min(max((16 * num) // den, 0), 16)


def carrier_edges(smoothed, first, last):
    """Edges in 1/16 bin, relative to the first scanned bin."""
    def at(index):
        return int(smoothed[min(max(index, 0), len(smoothed) - 1)])

    run = smoothed[first:last + 1]
    half = int(run.max()) - 256
    above = np.nonzero(run >= half)[0]
    left = first + int(above[0])
    right = first + int(above[-1])

    num = half - at(left - 1)
    den = at(left) - at(left - 1)
    edge_left = 16 * left if den <= 0 else 16 * (left - 1) + fraction16(num, den)

    num = at(right) - half
    den = at(right) - at(right + 1)
    edge_right = 16 * right if den <= 0 else 16 * right + fraction16(num, den)
    return edge_left, edge_right


def entry_word0(centre16, bw16, rate_kbd):
    centre_tune = BAND_BIN0_TUNE + TUNE_PER_BIN16 * centre16
    word = centre_tune & 0xFFFFFF
    word |= min(bw16, 0xFFFF) << 24
    word |= (rate_kbd & 0xFFFF) << 40
    word |= 1 << 58
    return word


def find_carriers(band, band_first, threshold=0x200, min_width=3):
    """Finder over the scanned band bins; returns word0 of every entry, in table order."""
    band = np.asarray(band, dtype=np.int64)
    smoothed = smooth(band)
    level = noise_floor(smoothed) + threshold

    entries = []
    for first, last in runs_above(smoothed, level, min_width):
        edge_left, edge_right = carrier_edges(smoothed, first, last)
        edge_left += 16 * band_first
        edge_right += 16 * band_first
        centre16 = (edge_left + edge_right) >> 1
        bw16 = edge_right - edge_left
        rate_kbd = (bw16 * 18750) >> 10
        if RATE_MIN_KBD <= rate_kbd <= RATE_MAX_KBD and len(entries) < TABLE_ENTRIES:
            entries.append(entry_word0(centre16, bw16, rate_kbd))
    return entries


# WORD0 FIELDS

def centre_tune(word0):
    return word0 & 0xFFFFFF


def bandwidth16(word0):
    return (word0 >> 24) & 0xFFFF


def rate_kbd(word0):
    return (word0 >> 40) & 0xFFFF


def modulation(word0):
    return (word0 >> 56) & 0x3

