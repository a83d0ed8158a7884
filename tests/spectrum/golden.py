#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

FFT_SIZE = 1024


def round_half_away(x):
    return (np.sign(x) * np.floor(np.abs(x) + 0.5)).astype(np.int64)


# WINDOW

def window_table():
    k = np.arange(257)
    return round_half_away(32768.0 * np.cos(2.0 * np.pi * k / FFT_SIZE))


def window_coefficients():
    table = window_table()
    n = np.arange(FFT_SIZE)
    s = np.where(n <= 256, table[np.minimum(n, 256)], 0)
    s = np.where((n > 256) & (n <= 512), -table[np.clip(512 - n, 0, 256)], s)
    s = np.where((n > 512) & (n <= 768), -table[np.clip(n - 512, 0, 256)], s)
    s = np.where(n > 768, table[np.clip(1024 - n, 0, 256)], s)
    return np.minimum(65535, 32768 - s)


def window(x):
    return (x.astype(np.int64) * window_coefficients() + 2048) >> 12


# FFT

def twiddles():
    t = np.arange(512)
    wc = round_half_away(32767.0 * np.cos(2.0 * np.pi * t / FFT_SIZE))
    ws = round_half_away(32767.0 * np.sin(2.0 * np.pi * t / FFT_SIZE))
    return wc, ws


SATURATIONS = [0]


def saturate16(x):
    SATURATIONS[0] += int(np.count_nonzero((x < -32768) | (x > 32767)))
    return np.clip(x, -32768, 32767)


def bit_reverse(k, bits=10):
    out = np.zeros_like(k)
    for b in range(bits):
        out |= ((k >> b) & 1) << (bits - 1 - b)
    return out


def fft(re, im):
    """Scaled radix-2 DIF; returns the spectrum in natural bin order."""
    xr = re.astype(np.int64).copy()
    xi = im.astype(np.int64).copy()
    wc, ws = twiddles()
    p_all = np.arange(FFT_SIZE)
    for stage in range(1, 11):
        h = 512 >> (stage - 1)
        p = p_all[(p_all & h) == 0]
        t = (p % h) * (512 // h)
        ar, ai, br, bi = xr[p], xi[p], xr[p + h], xi[p + h]
        dr, di = ar - br, ai - bi
        xr[p] = (ar + br + 1) >> 1
        xi[p] = (ai + bi + 1) >> 1
        prod_re = dr * wc[t] + di * ws[t]
        prod_im = di * wc[t] - dr * ws[t]
        xr[p + h] = saturate16((prod_re + 32768) >> 16)
        xi[p + h] = saturate16((prod_im + 32768) >> 16)
    index = bit_reverse(p_all)
    return xr[index], xi[index]


def power(xr, xi):
    return (xr * xr + xi * xi) >> 4


# STITCH

def log2_q88(s):
    out = np.zeros(len(s), dtype=np.int64)
    for i, value in enumerate(int(v) for v in s):
        if value == 0:
            continue
        e = value.bit_length() - 1
        f = (value << 8 >> e) & 0xFF
        out[i] = 256 * e + f
    return out


def stitch(avg, avg_log2):
    j = np.arange(256)
    total = np.zeros(256, dtype=np.int64)
    for offset in range(3):
        m = 128 + 3 * j + offset
        total += avg[(m + 512) % FFT_SIZE]
    return log2_q88(total >> avg_log2)


def span_spectrum(frames_re, frames_im, avg_log2):
    """frames_*: list of 12-bit sample frames; returns the 256 band bins."""
    used = min(avg_log2, 4)
    avg = np.zeros(FFT_SIZE, dtype=np.int64)
    for re, im in zip(frames_re[: 1 << used], frames_im[: 1 << used]):
        xr, xi = fft(window(re), window(im))
        avg += power(xr, xi)
    assert avg.max() < (1 << 32)
    return stitch(avg, used)


def band_words(bins, span):
    words = []
    for w in range(64):
        value = 0
        for lane in range(4):
            value |= int(bins[4 * w + lane]) << (16 * lane)
        words.append((64 * span + w, value))
    return words


def refine_peak(re, im, mode, rate_bin):
    """Rate line in bins 160 to 352, or the x^M bin of the largest P[k] + g min(W[k - r], W[k + r]).

    P is the power summed over the job's frames (four for x^8), without its eight low bits for x^4 and ten for
    x^8. W sums three neighbouring bins and g is 2 for x^4 (mode 2) and 4 for x^8 (mode 3).
    """
    p = np.zeros(FFT_SIZE, dtype=np.int64)
    for first in range(0, len(re), FFT_SIZE):
        p += power(*fft(re[first:first + FFT_SIZE], im[first:first + FFT_SIZE]))
    if mode == 1:
        lo, hi = 160, 352
        return lo + int(np.argmax(p[lo : hi + 1]))
    p = p >> (10 if mode == 3 else 8)
    window = p + np.roll(p, 1) + np.roll(p, -1)
    weight = 4 if mode == 3 else 2
    score = p + weight * np.minimum(np.roll(window, rate_bin), np.roll(window, -rate_bin))
    return int(np.argmax(score))


# STIMULUS

def tone_mix(rng, count, tones, noise, limit):
    n = np.arange(count)
    z = noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    for amplitude, frequency in tones:
        z = z + amplitude * np.exp(2j * np.pi * frequency * n + 1j * rng.uniform(0, 2 * np.pi))
    re = np.clip(np.round(z.real), -limit - 1, limit).astype(np.int64)
    im = np.clip(np.round(z.imag), -limit - 1, limit).astype(np.int64)
    return re, im


def stream_frames(re, im, starts):
    """Frames of 1,024 samples at the given span indices; the stream repeats after its length."""
    frames_re = [np.take(re, np.arange(start, start + FFT_SIZE), mode="wrap") for start in starts]
    frames_im = [np.take(im, np.arange(start, start + FFT_SIZE), mode="wrap") for start in starts]
    return frames_re, frames_im


def spectrum_job(rng, span, avg_log2, valid_permille, tones, noise, corners=False, periodic=True):
    frames = 1 << min(avg_log2, 4)
    # A periodic stream repeats every 512 samples, so every aligned frame is the same. An aperiodic one
    # is long enough for the widest frame spacing and is checked against the frame starts the bench saw.
    length = 512 if periodic else 512 * (12 * frames + 2)
    if corners:
        # full-scale corners, the largest bin powers the averaging sums can see
        re = np.where(rng.integers(0, 2, length) == 1, 2047, -2048).astype(np.int64)
        im = np.where(rng.integers(0, 2, length) == 1, 2047, -2048).astype(np.int64)
    else:
        re, im = tone_mix(rng, length, tones, noise, 2047)
    band = []
    if periodic:
        starts = [512 * f for f in range(frames)]
        bins = span_spectrum(*stream_frames(re, im, starts), avg_log2)
        for offset in (1, 256):
            shifted = span_spectrum(*stream_frames(re, im, [s + offset for s in starts]), avg_log2)
            if np.array_equal(shifted, bins):
                raise SystemExit(f"span {span}: frames misaligned by {offset} give the same band bins")
        band = band_words(bins, span)
    return {
        "mode": 0, "span": span, "avg": avg_log2, "valid": valid_permille, "periodic": periodic,
        "samples": list(zip(re, im)), "band": band, "peak": None, "spectrum": [],
    }


def refine_job(rng, mode, valid_permille, corners=False, tones=((12000, -37.4),), rate_bin=256):
    """One refinement job, four blocks for x^8. A carrier job scores its bins with rate_bin, the last rate job's peak."""
    length = 4 * FFT_SIZE if mode == 3 else FFT_SIZE
    n = np.arange(FFT_SIZE)
    if corners:
        # full-scale corners, which drive the butterfly into saturation and the sums to their largest
        re = np.where(rng.integers(0, 2, length) == 1, 32767, -32768).astype(np.int64)
        im = np.where(rng.integers(0, 2, length) == 1, 32767, -32768).astype(np.int64)
    elif mode == 1:
        # a squared-magnitude stream: large DC, a rate line inside the search range
        # and a stronger line outside it that must be ignored
        re = 9000 + 2500 * np.cos(2 * np.pi * 231.3 * n / FFT_SIZE)
        re = re + 4000 * np.cos(2 * np.pi * 420.0 * n / FFT_SIZE)
        re = re + 600 * rng.standard_normal(FFT_SIZE)
        re = np.clip(np.round(re), -32768, 32767).astype(np.int64)
        im = np.zeros(FFT_SIZE, dtype=np.int64)
    else:
        re, im = tone_mix(rng, length, [(amplitude, line / FFT_SIZE) for amplitude, line in tones], 3000, 32767)
    peak = refine_peak(re, im, mode, rate_bin)
    xr, xi = fft(re[-FFT_SIZE:], im[-FFT_SIZE:])
    return {
        "mode": mode, "span": 0, "avg": 0, "valid": valid_permille,
        "samples": list(zip(re, im)), "band": [], "peak": peak, "spectrum": list(zip(xr, xi)),
    }


def block_job(ref_i, ref_q, mode, rate_bin, valid_permille):
    re = np.asarray(ref_i, dtype=np.int64)
    im = np.asarray(ref_q, dtype=np.int64)
    xr, xi = fft(re[-FFT_SIZE:], im[-FFT_SIZE:])
    return {
        "mode": mode, "span": 0, "avg": 0, "valid": valid_permille,
        "samples": list(zip(re, im)), "band": [], "peak": refine_peak(re, im, mode, rate_bin),
        "spectrum": list(zip(xr, xi)),
    }


def entry_jobs(rng):
    """Both refinement blocks of the capture unit test's refined entries, from the capture model."""
    root = pathlib.Path(__file__).resolve().parents[2]
    sys.path.insert(0, str(root))
    sys.path.insert(0, str(root / "tests" / "control"))
    from model import capture, control
    import signals
    import test_capture

    jobs = []
    for order, rolloff, rate_hz, estimate_kbd, offset_fraction, esn0_db in test_capture.REFINED:
        offset_hz = offset_fraction * 2 * estimate_kbd * 1e3 / order
        decim, step = control.capture_settings(estimate_kbd, True)
        count = capture.inputs_needed(decim, step, capture.REFINE_SAMPLES)
        total = count + capture.inputs_needed(decim, step, capture.block_span(capture.JOB_POWER_M, order == 8))
        carrier = signals.psk_carrier(total, rate_hz, offset_hz, order, rng, rms=400.0, rolloff=rolloff)
        noise_rms = 400.0 * np.sqrt(signals.SAMPLE_RATE_HZ / rate_hz / 10 ** (esn0_db / 10))
        sample_i, sample_q = signals.quantize(carrier, noise_rms, rng)
        rate = capture.capture(sample_i[:count], sample_q[:count], capture.JOB_POWER, decim, step, 0, order == 8)
        lines = capture.capture(sample_i[count:], sample_q[count:], capture.JOB_POWER_M, decim, step, 0, order == 8)
        jobs.append(block_job(rate["ref_i"], rate["ref_q"], 1, 256, 330))
        jobs.append(block_job(lines["ref_i"], lines["ref_q"], 2 + int(order == 8), jobs[-1]["peak"], 330))
    return jobs


def build_case(name, seed):
    rng = np.random.default_rng(seed)
    if name == "span1":
        # the first job is cut short by the next start while its stages run
        aborted = spectrum_job(rng, 7, 0, 1000, [(500, 0.1)], 100)
        aborted["abort"] = 3000
        # the second is cut at its only frame end, where the next start must drop the frame's events
        cut = spectrum_job(rng, 11, 0, 1000, [(700, -0.2)], 80)
        cut["abort"] = -1
        jobs = [
            aborted,
            cut,
            spectrum_job(rng, 5, 0, 1000, [(900, 0.11), (300, -0.23)], 40),
            spectrum_job(rng, 9, 0, 1000, [(1500, 0.02)], 250),
            spectrum_job(rng, 15, 1, 1000, [], 0, corners=True),
        ]
    elif name == "span16":
        # the first job is cut short by the next start while its band words are written
        aborted = spectrum_job(rng, 2, 0, 1000, [(500, 0.1)], 100)
        aborted["abort"] = 6300
        jobs = [aborted, spectrum_job(rng, 12, 4, 1000, [(2047, 0.25), (200, -0.3)], 60)]
    elif name == "span16_slow":
        jobs = [spectrum_job(rng, 3, 6, 870, [(700, -0.05), (50, 0.31)], 120)]
    elif name == "aligned":
        jobs = [
            spectrum_job(rng, 4, 1, 1000, [(800, 0.13), (250, -0.27)], 90),
            spectrum_job(rng, 6, 2, 870, [(1200, -0.08)], 150),
            spectrum_job(rng, 8, 2, 1000, [(600, 0.21)], 200, periodic=False),
            spectrum_job(rng, 10, 3, 870, [(900, -0.17), (400, 0.05)], 120, periodic=False),
        ]
    elif name == "refine":
        rate = refine_job(rng, 1, 600)
        # a carrier line at 100 with side lines a rate above (the largest bin) and below
        line = rate["peak"]
        sides = ((6000, 100.0), (7000, 100.0 + line), (4800, 100.0 - line), (1800, 100.0 + 2 * line))
        jobs = [rate, refine_job(rng, 2, 1000, rate_bin=rate["peak"]),
                refine_job(rng, 2, 1000, corners=True, rate_bin=rate["peak"]),
                refine_job(rng, 3, 870, tones=sides, rate_bin=rate["peak"])]
        if jobs[-1]["peak"] != 100:
            raise SystemExit(f"side-line job scores bin {jobs[-1]['peak']}, not the carrier line")
        jobs.append(refine_job(rng, 3, 1000, corners=True, rate_bin=rate["peak"]))
        # the carrier line in the last bin of the score pass
        last = ((9000, -1.0), (5000, -1.0 + rate["peak"]), (5000, -1.0 - rate["peak"]))
        jobs.append(refine_job(rng, 2, 1000, tones=last, rate_bin=rate["peak"]))
        if jobs[-1]["peak"] != 1023:
            raise SystemExit(f"last-bin job scores bin {jobs[-1]['peak']}")
    elif name == "refine_entries":
        jobs = entry_jobs(rng)
    else:
        raise SystemExit(f"unknown case {name}")
    return jobs


def write_case(path, jobs, corrupt):
    with open(path, "w") as f:
        f.write(f"jobs {len(jobs)}\n")
        for job in jobs:
            abort = job.get("abort", 0)
            f.write(f"job {job['mode']} {job['span']} {job['avg']} {job['valid']} {abort} {len(job['samples'])}\n")
            for re, im in job["samples"]:
                f.write(f"{int(re)} {int(im)}\n")
            band = list(job["band"])
            if corrupt and band:
                addr, value = band[17]
                band[17] = (addr, value ^ (1 << 37))
            f.write(f"band {len(band)}\n")
            for addr, value in band:
                f.write(f"{addr} {value:016x}\n")
            peak = job["peak"] if job["peak"] is not None else -1
            if corrupt and peak >= 0:
                peak ^= 1
            f.write(f"peak {peak}\n")
            spectrum = list(job["spectrum"])
            if corrupt and spectrum:
                spectrum[300] = (spectrum[300][0] ^ 1, spectrum[300][1])
            f.write(f"spectrum {len(spectrum)}\n")
            for re, im in spectrum:
                f.write(f"{int(re)} {int(im)}\n")


def read_result(path):
    """Frame starts and band words of each finished spectrum job, as written by the bench."""
    results = {}
    job = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "job":
            job = int(fields[1])
            results[job] = {"starts": [], "band": []}
        elif fields[0] == "start":
            results[job]["starts"].append(int(fields[1]))
        elif fields[0] == "word":
            results[job]["band"].append((int(fields[1]), int(fields[2], 16)))
    return results


def verify(jobs, path, shift):
    results = read_result(path)
    errors = 0
    checked = 0
    for index, job in enumerate(jobs):
        if job["mode"] != 0 or job.get("abort", 0) != 0:
            continue
        if index not in results:
            print(f"FAIL job {index}: no result from the bench")
            errors += 1
            continue
        result = results[index]
        frames = 1 << min(job["avg"], 4)
        if len(result["starts"]) != frames:
            print(f"FAIL job {index}: {len(result['starts'])} frame starts, {frames} expected")
            errors += 1
            continue
        re = np.array([sample[0] for sample in job["samples"]], dtype=np.int64)
        im = np.array([sample[1] for sample in job["samples"]], dtype=np.int64)
        starts = [start + shift for start in result["starts"]]
        expected = dict(band_words(span_spectrum(*stream_frames(re, im, starts), job["avg"]), job["span"]))
        written = dict(result["band"])
        bad = [address for address in expected if written.get(address) != expected[address]]
        if bad or len(written) != len(expected):
            print(f"FAIL job {index}: {len(bad)} band words differ from frames at {starts}")
            errors += 1
        checked += 1
        print(f"job {index} span {job['span']} frames at {result['starts']}")
    if checked == 0:
        print("FAIL no spectrum job to verify")
        errors += 1
    print("PASS" if errors == 0 else f"FAIL {errors} errors")
    return errors == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("output", type=pathlib.Path, nargs="?")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--verify", type=pathlib.Path, help="check the band words of a bench result file")
    parser.add_argument("--shift", type=int, default=0, help="move the verified frame starts by this many samples")
    args = parser.parse_args()
    jobs = build_case(args.case, args.seed)
    if args.verify:
        raise SystemExit(0 if verify(jobs, args.verify, args.shift) else 1)
    write_case(args.output, jobs, args.corrupt)


if __name__ == "__main__":
    main()
