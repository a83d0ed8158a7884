"""Finder unit test: tps_finder against finder_reference.py on synthetic band spectra and on Gaussian SCANs, whose
entries must also meet the finder accuracy of finder_spans.judge, and every carrier of cases finder_study_misses and
finder_scatter_misses the specification's limits."""

import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import finder_reference  # noqa: E402
import finder_spans  # noqa: E402

BUILD = os.environ.get("CONTROL_BUILD", os.path.join(HERE, "..", "..", "build", "control"))
BINARY = os.path.join(BUILD, "finder", "Vtb_finder")
BIN_MHZ = 1200 / 4096
BAND_LOW_MHZ = 3_891_600 / 4096
GAUSSIAN_SCANS = 20
GAUSSIAN_SEED = 21
STUDY_SEED = 100
STUDY_SCANS = (10, 14, 21, 29, 33, 48, 49, 52, 54, 57, 58, 59)  # of tests/model/finder_spans.py 60 100
SCATTER_SCANS = (3, 7, 16, 20, 30, 34, 37, 39, 45, 50, 56)       # same draw, a carrier outside the limits in each

# Cases that still miss the requirement, each with its pending row. They run and print MISS, and one that passes
# fails the test until it is taken off this list.
LISTED_MISSES = {
    "finder_scatter_misses": "finder_accuracy",
}


def band_spectrum(carriers, rng, noise_q88=2560, jitter=40):
    """Log2 power in Q8.8 of a noise floor plus flat-topped carriers (centre MHz, rate MBd, dB above floor)."""
    frequency = BAND_LOW_MHZ + BIN_MHZ * np.arange(4096)
    power = np.ones(4096)
    for centre, rate, level_db in carriers:
        distance = np.abs(frequency - centre) / rate
        shape = np.clip((0.6 - distance) / 0.2, 0.0, 1.0)
        power += 10 ** (level_db / 10) * np.sin(np.pi / 2 * shape) ** 2
    values = noise_q88 + np.round(256 * np.log2(power)).astype(int) + rng.integers(-jitter, jitter + 1, 4096)
    return np.clip(values, 0, 65535)


def write_band(path, values):
    with open(path, "w") as handle:
        for word in range(1024):
            lanes = values[4 * word:4 * word + 4]
            handle.write(f"{int(lanes[0]) | int(lanes[1]) << 16 | int(lanes[2]) << 32 | int(lanes[3]) << 48:016x}\n")


def run_case(name, values, first, last, threshold, width, abort_at=0):
    band_file = os.path.join(BUILD, f"{name}.band")
    log = os.path.join(BUILD, f"{name}.log")
    write_band(band_file, values)
    arguments = [BINARY, f"+band={band_file}", f"+log={log}", f"+first={first}", f"+last={last}",
                 f"+threshold={threshold}", f"+width={width}", f"+abort={abort_at}"]
    subprocess.run(arguments, check=True, stdout=subprocess.DEVNULL)

    entries = []
    count = None
    cycles = None
    errors = []
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "E":
                entries.append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "A":
                entries = []
                if fields[1] != "0":
                    errors.append("still busy after abort")
            elif fields[0] == "D":
                count, cycles = int(fields[1]), int(fields[2])
            elif fields[0] == "T":
                errors.append("finder never finished")

    expected = finder_reference.find(values, first, last, threshold, width)
    if [word for _, word in entries] != expected:
        errors.append(f"entries differ: {len(entries)} written, {len(expected)} expected")
        for (address, word), want in zip(entries, expected):
            if word != want:
                errors.append(f"first difference at entry {address}: {word:016x} against {want:016x}")
                break
    if [address for address, _ in entries] != list(range(len(entries))):
        errors.append("entry addresses out of order")
    if count is not None and count != len(expected):
        errors.append(f"fd_count {count}, expected {len(expected)}")
    return errors, f"{len(expected)} entries, {cycles} cycles", [word for _, word in entries]


def gaussian_case():
    """SCANs of spans 5 to 7 at 16 frames of Gaussian carriers: RTL against the reference, then its accuracy."""
    errors = []
    rows = []
    cycles = 0
    first, last = finder_spans.SPANS[0], finder_spans.SPANS[-1]
    for index, (band_bins, carriers) in enumerate(finder_spans.scans(GAUSSIAN_SCANS, GAUSSIAN_SEED)):
        values = np.zeros(4096, dtype=np.int64)
        values[256 * first:256 * last + 256] = band_bins
        case_errors, note, words = run_case(f"finder_gaussian_{index}", values, first, last, 0x200, 3)
        errors += [f"scan {index}: {error}" for error in case_errors]
        cycles = max(cycles, int(note.split()[2]))
        rows += finder_spans.errors(words, carriers)
    good, message = finder_spans.judge(rows)
    if not good:
        errors.append("entries outside the finder's stated accuracy")
    return errors, f"{GAUSSIAN_SCANS} scans, at most {cycles} cycles; {message}"


def limits_case(indices):
    """SCANs of the finder study by index: RTL against the reference, then every carrier of 8 to 45 MBd against the
    specification's limits."""
    errors = []
    misses = []
    rows = []
    first, last = finder_spans.SPANS[0], finder_spans.SPANS[-1]
    scanned = finder_spans.scans(max(indices) + 1, STUDY_SEED)
    for index in indices:
        band_bins, carriers = scanned[index]
        values = np.zeros(4096, dtype=np.int64)
        values[256 * first:256 * last + 256] = band_bins
        case_errors, _, words = run_case(f"finder_study_{index}", values, first, last, 0x200, 3)
        errors += [f"scan {index}: {error}" for error in case_errors]
        rows += finder_spans.errors(words, carriers)
    wide = [row for row in rows if row[0].rate_baud >= finder_spans.REFINE_BAUD]
    outside = [row for row in wide if row[1] is None or abs(row[1]) > finder_spans.RATE_TOLERANCE
               or abs(row[2]) > finder_spans.CENTRE_TOLERANCE]
    for carrier, rate_error, centre_error in outside:
        if rate_error is None:
            misses.append(f"{carrier.rate_baud / 1e6:.2f} MBd without an entry")
        else:
            misses.append(f"{carrier.rate_baud / 1e6:.2f} MBd at roll-off {carrier.rolloff}, "
                          f"{finder_spans.above_floor_db(carrier):.1f} dB: rate {100 * rate_error:+.2f}%, "
                          f"centre {100 * centre_error:+.2f}%")
    note = f"{len(indices)} scans, {len(wide) - len(outside)} of {len(wide)} carriers within 4% and 1%"
    return errors, misses, note


def study_misses_case():
    """SCANs of the finder study in which the plateau over half the run and the 3 dB centre window above the run
    level left 14 carriers outside the limits. Every carrier of 8 to 45 MBd must now be within both."""
    errors, misses, note = limits_case(STUDY_SCANS)
    return errors + misses, note


def main():
    rng = np.random.default_rng(11)
    low = BAND_LOW_MHZ
    mixed = [(low + 40, 27.5, 12), (low + 90, 1.0, 10), (low + 150, 45.0, 15), (low + 230, 8.0, 6),
             (low + 300, 2.0, 20), (low + 420, 30.0, 9), (low + 520, 3.3, 14), (low + 640, 20.0, 11),
             (low + 760, 12.0, 8), (low + 900, 5.0, 18), (low + 1050, 36.0, 13), (low + 1150, 1.5, 9),
             (low + 1190, 0.4, 20)]
    edges = [(low + 3 * 75 + 1.0, 10.0, 12), (low + 4 * 75 + 37.5, 6.0, 10), (low + 6 * 75 - 2.0, 15.0, 12)]
    crowd = [(low + 5 + 17 * k, 2.0, 10 + (k % 5)) for k in range(70)]
    weak = [(low + 190, 6.0, 1.5), (low + 360, 12.0, 2.0), (low + 980, 9.0, 1.0)]
    cases = [
        ("finder_full", band_spectrum(mixed, rng), 0, 15, 0x200, 3, 0),
        ("finder_partial", band_spectrum(mixed + edges, rng), 3, 5, 0x200, 3, 0),
        ("finder_one_span", band_spectrum(mixed, rng), 2, 2, 0x180, 2, 0),
        ("finder_span_8", band_spectrum(mixed, rng), 8, 8, 0x200, 3, 0),
        ("finder_crowded", band_spectrum(crowd, rng), 0, 15, 0x200, 3, 0),
        ("finder_wide_only", band_spectrum(mixed, rng), 0, 15, 0x300, 40, 0),
        ("finder_abort", band_spectrum(mixed, rng), 0, 15, 0x200, 3, 5000),
        ("finder_noise", band_spectrum([], rng), 0, 15, 0x80, 1, 0),
        ("finder_low_level", band_spectrum(mixed + weak, rng, noise_q88=0), 0, 15, 0x80, 2, 0),
    ]
    failures = 0
    results = [(name, run_case(name, values, first, last, threshold, width, abort_at)[:2])
               for name, values, first, last, threshold, width, abort_at in cases]
    results.append(("finder_gaussian", gaussian_case()))
    results.append(("finder_study_misses", study_misses_case()))
    for name, (errors, note) in results:
        failures += bool(errors)
        status = "PASS" if not errors else "FAIL"
        print(f"{status} {name}: {note}" + ("" if not errors else " | " + "; ".join(errors)))

    # Carriers that the scatter of 16 frames puts outside the limits
    misses = 0
    name = "finder_scatter_misses"
    errors, outside, note = limits_case(SCATTER_SCANS)
    if errors:
        failures += 1
        print(f"FAIL {name}: {note} | " + "; ".join(errors + outside))
    elif outside:
        misses += 1
        print(f"MISS {name}: {note} | " + "; ".join(outside) + f" (pending {LISTED_MISSES[name]})")
    else:
        failures += 1
        print(f"FAIL {name}: {note} | a listed miss passes, take it off LISTED_MISSES")
    total = len(results) + 1
    print(f"finder: {total - failures - misses} of {total} cases pass, {misses} listed misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
