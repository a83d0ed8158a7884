"""Sequencer unit test: commands, refinement arithmetic and limits, ping-pong order, statistics and fabric-reset
aborts."""

import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

from model import control  # noqa: E402
import finder_reference  # noqa: E402
from test_finder import BAND_LOW_MHZ, band_spectrum, write_band  # noqa: E402

BUILD = os.environ.get("CONTROL_BUILD", os.path.join(HERE, "..", "..", "build", "control"))
BINARY = os.path.join(BUILD, "sequencer", "Vtb_sequencer")
RATE_PEAKS = (250, 262)
CARRIER_PEAKS = (1020, 37)
MODULATIONS = {0: 1, 1: 0, 2: 0, 3: 2}


def parse(log):
    steps = {}
    current = None
    for line in open(log):
        fields = line.split()
        if fields[0] == "STEP":
            current = fields[1]
            steps[current] = []
        elif current is not None:
            steps[current].append(fields)
    return steps


def dumps(records, label):
    table = {}
    for fields in records:
        if fields[0] == "DUMP" and fields[1] == label:
            table[int(fields[2])] = int(fields[3], 16)
    return table


def check_scan(records, label, entries, spans, errors):
    tunes = [int(f[2]) for f in records if f[0] == "TUNE"]
    want = [4_044_800 + 307_200 * span for span in spans]
    if tunes != want:
        errors.append(f"{label}: tune words {tunes} against {want}")
    events = [f for f in records if f[0] == "EVT"]
    if len(events) != 1 or events[0][2] != "0" or int(events[0][3]) != len(entries):
        errors.append(f"{label}: events {events}, expected one scan event with {len(entries)} entries")
    table = dumps(records, label)
    for index in range(64):
        word0 = table[index] & (1 << 64) - 1
        word1 = table[index] >> 64
        if index < len(entries):
            if word0 != entries[index] or word1 != 0:
                errors.append(f"{label}: entry {index} is {table[index]:032x}")
        elif word0 >> 58 & 1:
            errors.append(f"{label}: entry {index} left valid")


def check_measure(records, scanned, errors):
    table = dumps(records, "measure")
    before = {index: word | MODULATIONS.get(index, 0) << 56 for index, word in enumerate(scanned)}
    run = 0
    probes = 0
    tunes = []
    captures = []
    halves = []
    for index in range(64):
        if index >= len(scanned):
            continue
        word0 = before[index]
        settings = control.entry_settings(word0, 8000)
        got = table[index]
        if settings is None:
            if got & (1 << 64) - 1 != word0:
                errors.append(f"measure: skipped entry {index} changed to {got:032x}")
            continue
        tunes.append(settings["centre"])
        expected0 = word0
        refined = settings["refine"]
        if refined:
            captures.append((1, settings["probe"], 0))
            captures.append((2, settings["probe"], 0))
            result = control.refine_entry(settings, RATE_PEAKS[probes % 2], CARRIER_PEAKS[probes % 2])
            probes += 1
            expected0 = (expected0 & ~0xFFFFFF) | result["centre"]
            expected0 = (expected0 & ~(0xFFFF << 40)) | result["rate"] << 40
            captures.append((0, result["fill"], result["nco_step"]))
        else:
            captures.append((0, settings["fill"], 0))
        locked = run & 1
        flags = (locked << 5) | (int(refined) << 4) | (1 << 3) | (1 << 2) | MODULATIONS.get(index, 0)
        expected0 = (expected0 & ~(0xFF << 56)) | flags << 56
        expected1 = (0x20000 + run) << 32 | (0x1000 + run)
        if got != expected1 << 64 | expected0:
            errors.append(f"measure: entry {index} is {got:032x}, expected {expected1 << 64 | expected0:032x}")
        halves.append(run % 2)
        run += 1
    seen_tunes = [int(f[2]) for f in records if f[0] == "TUNE"]
    if seen_tunes != tunes:
        errors.append(f"measure: tune words {seen_tunes} against {tunes}")
    seen_captures = [(int(f[2]), (int(f[5]), int(f[6])), int(f[7])) for f in records if f[0] == "CAP"]
    if seen_captures != captures:
        errors.append(f"measure: capture settings {seen_captures} against {captures}")
    seen_halves = [int(f[2]) for f in records if f[0] == "DSTART"]
    if seen_halves != halves:
        errors.append(f"measure: demodulated halves {seen_halves} against {halves}")
    events = [f for f in records if f[0] == "EVT"]
    if len(events) != 1 or events[0][2] != "1":
        errors.append(f"measure: events {events}")
    return run


OFFSET_ENTRIES = ((0, 4000 << 40 | 6_000_000), (1, 7900 << 40 | 5_000_000), (2, 1 << 56 | 6000 << 40 | 7_000_000))
OFFSET_PEAKS = (205, 524, 600)


def check_offsets(records, errors):
    """Carrier lines in bins 205, -500 and -424: +800.8 kHz at 4,000 kBd, -3,857 kHz at 7,900 kBd (QPSK, near the
    end of the range) and -1,242 kHz at 6,000 kBd (8PSK), so NCO steps of 134,349, -647,167 and -208,404."""
    table = dumps(records, "offsets")
    captures = []
    for (index, word0), peak in zip(OFFSET_ENTRIES, OFFSET_PEAKS):
        word0 |= 1 << 58
        settings = control.entry_settings(word0, 8000)
        result = control.refine_entry(settings, 256, peak)
        captures += [(1, settings["probe"], 0), (2, settings["probe"], 0), (0, result["fill"], result["nco_step"])]
        written = table[index] & (1 << 64) - 1
        if written & 0xFFFFFF != result["centre"] or written >> 40 & 0xFFFF != result["rate"]:
            errors.append(f"offsets: entry {index} is {written:016x}, expected centre {result['centre']} "
                          f"and rate {result['rate']}")
    seen = [(int(f[2]), (int(f[5]), int(f[6])), int(f[7])) for f in records if f[0] == "CAP"]
    if seen != captures:
        errors.append(f"offsets: capture settings {seen} against {captures}")


LIMIT_ENTRIES = (1 << 56 | 8900 << 40 | 6_000_000, 1 << 56 | 7990 << 40 | 5_000_000, 8900 << 40 | 7_000_000,
                 1 << 56 | 7000 << 40 | 8_000_000, 1 << 56 | 8000 << 40 | 9_000_000)
LIMIT_PEAKS = {1: 37, 2: 1000}
LIMIT_OVERRUN = 3


def check_limits(records, errors):
    """At REFINE_CFG 9,000 the 8PSK entries of 8,900 and 8,000 kBd are filled unrefined, and those of 7,990 kBd
    (8PSK) and 8,900 kBd (QPSK) are refined. The 7,000 kBd 8PSK entry's x^8 job overruns, so that entry is filled at
    its own centre and rate, and it is written once, with refined = 0."""
    if not any(f[0] == "EVT" and f[2] == "1" for f in records):
        errors.append("limits: the MEASURE did not complete")
    table = dumps(records, "limits")
    captures = []
    for index, word0 in enumerate(LIMIT_ENTRIES):
        word0 |= 1 << 58
        settings = control.entry_settings(word0, 9000)
        expected = word0
        refined = settings["refine"] and index != LIMIT_OVERRUN
        if settings["refine"]:
            captures += [(1, settings["probe"], 0), (2, settings["probe"], 0)]
        if refined:
            result = control.refine_entry(settings, 256, LIMIT_PEAKS[index])
            captures.append((0, result["fill"], result["nco_step"]))
            expected = (expected & ~0xFFFFFF) | result["centre"]
            expected = (expected & ~(0xFFFF << 40)) | result["rate"] << 40
        else:
            captures.append((0, settings["fill"], 0))
        written = table[index] & (1 << 64) - 1
        flags = written >> 56
        if written & (1 << 56) - 1 != expected & (1 << 56) - 1 or (flags >> 4 & 1) != refined:
            errors.append(f"limits: entry {index} is {written:016x}, expected word {expected:016x} and "
                          f"refined = {int(refined)}")
        writes = [f for f in records if f[0] == "TW" and int(f[2]) == index]
        if len(writes) != 1 + refined:
            errors.append(f"limits: entry {index} written {len(writes)} times")
    seen = [(int(f[2]), (int(f[5]), int(f[6])), int(f[7])) for f in records if f[0] == "CAP"]
    if seen != captures:
        errors.append(f"limits: capture settings {seen} against {captures}")
    if sum(1 for f in records if f[0] == "OVERRUN") != 1:
        errors.append("limits: the stand-in capture did not report one overrun")


def check_abort(records, label, errors):
    if any(f[0] == "EVT" for f in records):
        errors.append(f"{label}: completion event after a fabric reset")
    table = dumps(records, "abort")
    if len(table) != 64 or any(word >> 58 & 1 for word in table.values()):
        errors.append(f"{label}: valid bits not cleared 80 cycles after the fabric reset")
    fabric = [int(f[1]) for f in records if f[0] == "FAB"][0]
    late = [f for f in records if f[0] == "TW" and int(f[1]) > fabric + 1 and f[3] != "0080"]
    if late:
        errors.append(f"{label}: table written after the abort: {late[0]}")
    if not any(f[0] == "IDLE" for f in records):
        errors.append(f"{label}: never idle again")


def statistics(steps, errors):
    ticks = []
    interval_max = 0
    for fields in steps["scan"]:
        if fields[0] == "SPEC":
            ticks = []
        if fields[0] == "TICK":
            ticks.append(int(fields[1]))
            if len(ticks) > 1:
                interval_max = max(interval_max, ticks[-1] - ticks[-2])
    starts = [int(f[1]) for f in steps["measure"] if f[0] == "DSTART"]
    ends = [int(f[1]) for f in steps["measure"] if f[0] == "DDONE"]
    demod_max = max(end - start for start, end in zip(starts, ends))
    stats = [f for f in steps["measure"] if f[0] == "STATS"][0]
    if int(stats[1]) != interval_max or int(stats[2]) != demod_max:
        errors.append(f"statistics {stats[1:]} against frame {interval_max}, demodulator {demod_max}")
    return interval_max, demod_max


def main():
    rng = np.random.default_rng(5)
    low = BAND_LOW_MHZ
    carriers = [(low + 100, 2.0, 14), (low + 300, 20.0, 12), (low + 500, 5.0, 15), (low + 700, 30.0, 10),
                (low + 900, 1.2, 16)]
    values = band_spectrum(carriers, rng)
    band_file = os.path.join(BUILD, "sequencer.band")
    log = os.path.join(BUILD, "sequencer.log")
    write_band(band_file, values)
    subprocess.run([BINARY, f"+log={log}", f"+band={band_file}"], check=True, stdout=subprocess.DEVNULL)

    steps = parse(log)
    errors = []
    for step, records in steps.items():
        errors += [f"{step}: {' '.join(f)}" for f in records if f[0] == "ERR"]
    if "limits" not in steps or not any(f[0] == "END" for f in steps["limits"]):
        errors.append("sequence did not finish")
        print("FAIL sequencer | " + "; ".join(errors))
        return 1

    entries = finder_reference.find(values, 0, 15, 0x200, 3)
    check_scan(steps["scan"], "scan", entries, range(16), errors)
    measured = check_measure(steps["measure"], entries, errors)
    frame_max, demod_max = statistics(steps, errors)
    check_abort(steps["abort_scan"], "abort during scan", errors)
    check_scan(steps["rescan"], "rescan", entries, range(16), errors)
    check_abort(steps["abort_measure"], "abort during measure", errors)
    check_abort(steps["abort_idle"], "fabric reset while idle", errors)
    if any(f[0] in ("TUNE", "SPEC", "CAP", "EVT") for f in steps["start_in_reset"]):
        errors.append("a command was taken while the fabric was in reset")
    check_scan(steps["reversed"], "reversed", finder_reference.find(values, 5, 2, 0x200, 3), [5], errors)
    check_offsets(steps["offsets"], errors)
    check_limits(steps["limits"], errors)

    # After the core reset the scan command of the first cycle must run exactly like the first scan
    after = [f for f in steps["core_reset"] if f[0] in ("RELEASE", "TUNE", "EVT", "DUMP")]
    release = next(k for k, f in enumerate(after) if f[0] == "RELEASE")
    check_scan(after[release:], "core_reset", entries, range(16), errors)

    refined = sum(1 for f in steps["measure"] if f[0] == "CAP" and f[2] == "1")
    note = (f"{len(entries)} entries, {measured} measured, {refined} refined, "
            f"frame max {frame_max}, demodulator max {demod_max}")
    if errors:
        print(f"FAIL sequencer: {note} | " + "; ".join(errors[:8]))
        return 1
    print(f"PASS sequencer: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
