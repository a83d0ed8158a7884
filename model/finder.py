import numpy as np

TABLE_ENTRIES = 64
BAND_BIN0_TUNE = 3_891_600
TUNE_PER_BIN16 = 75
RATE_MIN_KBD = 1000
RATE_MAX_KBD = 45000
RATE_ENTRY_KBD = 46800     # 45 MBd read 4% high still gives an entry, at 45,000 kBd
RATE_WINDOW_DROP = 376     # 4.4 dB below the plateau level
WINDOW = 256               # 3 dB
BANDWIDTH_OFFSET = 136     # rounding plus half a bin, in 1/256 bin
SMOOTHED_WIDTH = 16        # runs of at least this many bins take their width from the smoothed bins
CENTRE_FLOOR = 256         # the centre window starts 3 dB above the floor
CENTRE_WINDOW = 512        # and is 6 dB wide
EDGE_BINS = 2              # bins read beyond each end of a run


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


def plateau_bins(first, last):
    """The 2^k bins in the middle of the run, 2^k the largest power of two not above three quarters of its width."""
    width = last - first + 1
    part = max((width >> 1) + (width >> 2), 1)
    count = 1 << (part.bit_length() - 1)
    start = ((first + last + 1) >> 1) - (count >> 1)
    return start, start + count - 1, count.bit_length() - 1


def clipped(values, low, window=WINDOW):
    return np.clip(values.astype(np.int64) - low, 0, window)


def carrier_edges(band, smoothed, first, last, floor):
    """Centre16 and bw16 of one run, relative to the first scanned bin."""
    start, end, shift = plateau_bins(first, last)
    plateau = int(smoothed[start:end + 1].sum()) >> shift

    low = max(first - EDGE_BINS, 0)
    high = min(last + EDGE_BINS, len(smoothed) - 1)
    split = (first + last) >> 1
    bins = np.arange(low, high + 1)

    width_bins = smoothed if last - first + 1 >= SMOOTHED_WIDTH else band
    rate_area = BANDWIDTH_OFFSET + int(clipped(width_bins[low:high + 1], plateau - RATE_WINDOW_DROP).sum())
    centre_weight = clipped(smoothed[low:high + 1], floor + CENTRE_FLOOR, CENTRE_WINDOW)
    balance = 1024 * split + 32 + int(centre_weight[bins > split].sum()) - int(centre_weight[bins < split].sum())
    return balance >> 6, rate_area >> 4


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
    floor = noise_floor(smoothed)

    entries = []
    for first, last in runs_above(smoothed, floor + threshold, min_width):
        centre16, bw16 = carrier_edges(band, smoothed, first, last, floor)
        centre16 += 16 * band_first
        rate_kbd = (bw16 * 18750) >> 10
        if RATE_MIN_KBD <= rate_kbd <= RATE_ENTRY_KBD and len(entries) < TABLE_ENTRIES:
            entries.append(entry_word0(centre16, bw16, min(rate_kbd, RATE_MAX_KBD)))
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

