"""Plain numpy version of the finder rules, written from the specification, for the finder unit test."""

import numpy as np


def smooth(values):
    padded = np.concatenate(([values[0]], values, [values[-1]])).astype(np.int64)
    return (padded[:-2] + 2 * padded[1:-1] + padded[2:] + 2) >> 2


def find(band, span_first, span_last, threshold, min_width):
    """Returns the table word 0 of every entry found, in order of rising frequency."""
    first = 256 * span_first
    last = 256 * max(span_first, span_last) + 255
    p = np.asarray(band[first:last + 1], dtype=np.int64)
    s = smooth(p)
    floor = int((s.reshape(-1, 16).sum(axis=1) >> 4).min())
    level = floor + threshold
    above = s > level

    runs = []
    index = 0
    while index < len(s):
        if above[index]:
            start = index
            while index < len(s) and above[index]:
                index += 1
            runs.append((start, index - 1))
        else:
            index += 1

    entries = []
    for start, end in runs:
        if end - start + 1 < min_width:
            continue
        width = end - start + 1
        count = 1
        while 2 * count <= (width // 2 + width // 4):
            count *= 2
        middle = (start + end + 1) // 2 - count // 2
        plateau = int(s[middle:middle + count].sum()) // count

        split = (start + end) // 2
        width_bins = s if width >= 16 else p
        area = 0
        balance = 0
        for k in range(max(start - 2, 0), min(end + 2, len(s) - 1) + 1):
            area += min(max(int(width_bins[k]) - (plateau - 376), 0), 256)
            weight = min(max(int(s[k]) - (floor + 256), 0), 512)
            if k > split:
                balance += weight
            elif k < split:
                balance -= weight
        bandwidth = (area + 136) // 16
        centre16 = (1024 * (first + split) + balance + 32) // 64
        rate = (bandwidth * 18750) >> 10
        if 1000 <= rate <= 46800 and len(entries) < 64:
            tune = 3_891_600 + 75 * centre16
            written = min(rate, 45000)
            entries.append(tune | min(bandwidth, 0xFFFF) << 24 | written << 40 | 1 << 58)
    return entries
