"""Plain numpy version of the finder rules, written from the specification, for the finder unit test."""

import numpy as np


def smooth(values):
    padded = np.concatenate(([values[0]], values, [values[-1]])).astype(np.int64)
    return (padded[:-2] + 2 * padded[1:-1] + padded[2:] + 2) >> 2


def find(band, span_first, span_last, threshold, min_width):
    """Returns the table word 0 of every entry found, in order of rising frequency."""
    first = 256 * span_first
    last = 256 * max(span_first, span_last) + 255
    s = smooth(np.asarray(band[first:last + 1], dtype=np.int64))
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

    def value(position):
        return int(s[min(max(position, 0), len(s) - 1)])

    entries = []
    for start, end in runs:
        if end - start + 1 < min_width:
            continue
        peak = int(s[start:end + 1].max())
        half = peak - 256
        hits = [k for k in range(start, end + 1) if s[k] >= half]
        left, right = hits[0], hits[-1]

        den = value(left) - value(left - 1)
        if den <= 0:
            edge_left = 16 * (first + left)
        else:
            num = max(half - value(left - 1), 0)
            edge_left = 16 * (first + left - 1) + min(16, (16 * num) // den)

        den = value(right) - value(right + 1)
        if den <= 0:
            edge_right = 16 * (first + right)
        else:
            num = value(right) - half
            edge_right = 16 * (first + right) + min(16, (16 * num) // den)

        centre16 = (edge_left + edge_right) >> 1
        bandwidth = edge_right - edge_left
        rate = (bandwidth * 18750) >> 10
        if 1000 <= rate <= 45000 and len(entries) < 64:
            tune = 3_891_600 + 75 * centre16
            entries.append(tune | min(bandwidth, 0xFFFF) << 24 | (rate & 0xFFFF) << 40 | 1 << 58)
    return entries
