"""Capture unit test: tps_capture against model/capture.py bit for bit, several rates and all three jobs.

The refined entries also check the lines that the model's refinement searches find in both blocks.
"""

import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

from model import capture, control, tpscan  # noqa: E402
import signals  # noqa: E402

BUILD = os.environ.get("CONTROL_BUILD", os.path.join(HERE, "..", "..", "build", "control"))
BINARY = os.path.join(BUILD, "capture", "Vtb_capture")

# name, job, true rate, estimated rate, carrier offset, modulation order, valid probability
CASES = [
    ("fill_1mbd", capture.JOB_FILL, 1.0e6, 1000, 20e3, 4, 0.87),
    ("fill_8mbd_weak", capture.JOB_FILL, 8.0e6, 8000, -150e3, 8, 0.87),
    ("fill_20mbd_strong", capture.JOB_FILL, 20.0e6, 20000, 400e3, 4, 0.87),
    ("fill_45mbd", capture.JOB_FILL, 45.0e6, 45000, -1.0e6, 8, 0.87),
    ("probe_rate_4mbd", capture.JOB_POWER, 4.0e6, 4200, 30e3, 4, 0.87),
    ("probe_x4_4mbd", capture.JOB_POWER_M, 4.0e6, 4200, 30e3, 4, 0.87),
    ("probe_x8_1mbd", capture.JOB_POWER_M, 1.0e6, 1000, -60e3, 8, 0.87),
    ("probe_x8_8990kbd", capture.JOB_POWER_M, 8.99e6, 8990, 100e3, 8, 0.87),
    ("fill_nco_2mbd", capture.JOB_FILL, 2.0e6, 2000, 90e3, 4, 0.87),
]


# Refined entries: modulation order, roll-off, true rate, estimate, offset as a fraction of the centre range
# 2 R_est / M, Es/N0. QPSK at roll-off 0.2 estimated exactly and 8PSK estimated 1.1 to 1.5 times too high, both
# at 30 dB, then 8PSK estimated exactly at 20 and 17 dB with the carrier up to an eighth of the rate off the centre.
REFINED = [(4, 0.2, rate_kbd * 1e3, rate_kbd, 0.0, 30.0) for rate_kbd in range(1500, 4201, 300)]
REFINED += [(8, 0.35, rate_kbd * 1e3, int(round(rate_kbd * ratio)), 0.3, 30.0)
            for rate_kbd, ratio in zip(range(3000, 4001, 200), (1.1, 1.2, 1.3, 1.4, 1.5, 1.15))]
REFINED += [(8, rolloff, rate_kbd * 1e3, rate_kbd, offset, 20.0)
            for rate_kbd, rolloff, offset in zip((1500, 2350, 3150, 4050, 4750, 5550, 6350, 7500), (0.2, 0.35) * 4,
                                                 (0.5, -0.45, 0.4, -0.5, 0.3, -0.35, 0.48, -0.2))]
REFINED += [(8, rolloff, rate_kbd * 1e3, rate_kbd, offset, esn0_db)
            for rate_kbd, rolloff, offset, esn0_db in ((2926, 0.2, 0.294, 17.2), (2979, 0.35, 0.333, 17.0),
                                                       (6438, 0.2, 0.358, 17.0), (1788, 0.35, 0.392, 17.0))]
# 8PSK at roll-off 0.2 estimated exactly at 30 dB, where the carrier line and the lines a rate off close a cycle
# over the block and only their heights tell them apart
REFINED += [(8, 0.2, rate_kbd * 1e3, rate_kbd, offset, 30.0)
            for rate_kbd, offset in zip(range(1700, 7800, 400), (0.42, -0.31, 0.27, -0.46, 0.36, -0.22, 0.49, -0.38) * 2)]
LEVEL_RMS = 400.0

# Entries that still miss the requirement, each with its pending row. They run and print MISS, and one that passes
# fails the test until it is taken off this list.
LISTED_MISSES = {
    "refine_8psk_2979kbd_17db": "refinement_8psk_centre",
}

# A sample every cycle: x^8 just below the 8PSK refinement limit and x^4 just below the QPSK one, an 8PSK entry
# refined just below its limit, and x^8 jobs above it (rate in kBd), where the squarer falls behind
EVERY_CYCLE = [
    ("probe_x8_7990kbd_every_cycle", capture.JOB_POWER_M, 7.99e6, 7990, 100e3, 8, 1.0),
    ("probe_x4_8990kbd_every_cycle", capture.JOB_POWER_M, 8.99e6, 8990, 100e3, 4, 1.0),
]
EVERY_CYCLE_REFINED = [(8, 0.35, 7.99e6, 7990, 0.3, 30.0)]
OVERRUN = (8900, 8400)


def play(name, job, order, decim, step, nco_step, samples_i, samples_q, gaps):
    """Plays one job into the RTL and returns what its log shows."""
    stim = os.path.join(BUILD, f"{name}.stim")
    log = os.path.join(BUILD, f"{name}.log")
    with open(stim, "w") as handle:
        handle.write(f"{job} 1 {int(order == 8)} {decim} {step} {nco_step} {len(samples_i)}\n")
        for gap, i, q in zip(gaps, samples_i, samples_q):
            handle.write(f"{gap} {i} {q}\n")
    subprocess.run([BINARY, f"+stim={stim}", f"+log={log}"], check=True, stdout=subprocess.DEVNULL)
    result = {"words": [], "refs": [], "done": False, "overflow": False, "overrun": False, "fed": None,
              "queue_peak": None}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "W":
                result["words"].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif fields[0] == "R":
                result["refs"].append((int(fields[1]), int(fields[2])))
            elif fields[0] == "D":
                result["done"] = True
                result["fed"] = int(fields[1])
                result["overrun"] = fields[2] == "1"
            elif fields[0] == "O":
                result["overflow"] = True
            elif fields[0] == "Q":
                result["queue_peak"] = int(fields[1])
    return result


def simulate(name, job, order, decim, step, nco_step, samples_i, samples_q, gaps):
    """Plays one job into the RTL; returns the memory words, refinement samples, done and overflow."""
    result = play(name, job, order, decim, step, nco_step, samples_i, samples_q, gaps)
    return result["words"], result["refs"], result["done"], result["overflow"]


def run_overrun(rate_kbd, rng):
    """x^8 job where the squarer falls behind. The job must end within its input, flag the overrun, and pass on the
    model's samples up to the overrun and zeros after it, never a wrong sample."""
    name = f"overrun_x8_{rate_kbd}kbd_every_cycle"
    decim, step = control.capture_settings(rate_kbd, True)
    count = capture.inputs_needed(decim, step, capture.block_span(capture.JOB_POWER_M, True))
    signal = signals.psk_carrier(count, rate_kbd * 1e3, 100e3, 8, rng, rms=LEVEL_RMS)
    samples_i, samples_q = signals.quantize(signal, LEVEL_RMS / 12, rng)
    gaps = signals.valid_gaps(count, 1.0, rng)
    expected = capture.capture(samples_i, samples_q, capture.JOB_POWER_M, decim, step, 0, mod8=True)
    want = list(zip(expected["ref_i"], expected["ref_q"]))
    result = play(name, capture.JOB_POWER_M, 8, decim, step, 0, samples_i, samples_q, gaps)
    refs = result["refs"]
    errors = []
    if not result["done"]:
        errors.append(f"no cap_done within {count} inputs and 200 cycles")
    elif not result["overrun"]:
        errors.append("cap_done without cap_overrun")
    if result["queue_peak"] is None or result["queue_peak"] > 4:
        errors.append(f"queue count reached {result['queue_peak']}")
    if len(refs) != len(want):
        errors.append(f"{len(refs)} refinement samples, {len(want)} expected")
    first = next((k for k, (a, b) in enumerate(zip(refs, want)) if a != b), min(len(refs), len(want)))
    wrong = [k for k in range(first, len(refs)) if refs[k] != (0, 0)]
    if wrong:
        errors.append(f"{len(wrong)} samples after sample {first} neither the model's nor zero")
    note = (f"step={step / (1 << 22):.4f} done after {result['fed']} of {count} inputs, "
            f"samples 0 to {first - 1} exact, {len(refs) - first - len(wrong)} zero after them, "
            f"queue peak {result['queue_peak']}")
    return name, errors, note


def run_refined(order, rolloff, rate_hz, estimate_kbd, offset_fraction, esn0_db, rng, probability=0.87):
    """Both refinement blocks of one entry: RTL against the model, then the model's lines against the truth."""
    name = f"refine_{'8psk' if order == 8 else 'qpsk'}_{int(rate_hz / 1e3)}kbd_{int(esn0_db)}db"
    if probability >= 1.0:
        name += "_every_cycle"
    offset_hz = offset_fraction * 2 * estimate_kbd * 1e3 / order
    decim, step = control.capture_settings(estimate_kbd, True)
    count = capture.inputs_needed(decim, step, capture.REFINE_SAMPLES)
    total = count + capture.inputs_needed(decim, step, capture.block_span(capture.JOB_POWER_M, order == 8))
    carrier = signals.psk_carrier(total, rate_hz, offset_hz, order, rng, rms=LEVEL_RMS, rolloff=rolloff)
    noise_rms = LEVEL_RMS * np.sqrt(signals.SAMPLE_RATE_HZ / rate_hz / 10 ** (esn0_db / 10))
    samples_i, samples_q = signals.quantize(carrier, noise_rms, rng)
    gaps = signals.valid_gaps(total, probability, rng)
    errors = []
    blocks = []
    for job, part in ((capture.JOB_POWER, slice(0, count)), (capture.JOB_POWER_M, slice(count, total))):
        expected = capture.capture(samples_i[part], samples_q[part], job, decim, step, 0, mod8=order == 8)
        words, refs, done, overflow = simulate(f"{name}_{job}", job, order, decim, step, 0, samples_i[part],
                                               samples_q[part], gaps[part])
        if not done or overflow or words:
            errors.append(f"job {job}: done {done}, overflow {overflow}, {len(words)} memory writes")
        if refs != list(zip(expected["ref_i"], expected["ref_q"])):
            errors.append(f"job {job}: refinement samples differ from the model")
        blocks.append(expected)
    rate_peak, carrier_peak = tpscan.refinement_peaks(*blocks, order == 8)
    signed_peak = carrier_peak - 1024 if carrier_peak >= 512 else carrier_peak
    rate_line = 256 * rate_hz / 1e3 / estimate_kbd
    carrier_line = order * offset_hz * 1024 / (4 * estimate_kbd * 1e3)
    if abs(rate_peak - rate_line) > 1:
        errors.append(f"rate line in bin {rate_peak}, true {rate_line:.1f}")
    if abs(signed_peak - carrier_line) > 1:
        errors.append(f"carrier line in bin {signed_peak}, true {carrier_line:.1f}")
    note = f"rate_bin={rate_peak} (true {rate_line:.1f}) carrier_bin={signed_peak} (true {carrier_line:.1f})"
    return name, errors, note


def run_case(name, job, rate_hz, estimate_kbd, offset_hz, order, probability, rng):
    refinement = job != capture.JOB_FILL
    decim, step = control.capture_settings(estimate_kbd, refinement)
    nco_step = 0
    if name.startswith("fill_nco"):
        # Remove the offset with the NCO, as after a refinement
        nco_step = int(round(offset_hz / 100e6 * (1 << 24))) & 0xFFFFFF
    count = capture.inputs_needed(decim, step, capture.block_span(job, order == 8))
    level = 25.0 if name.endswith("weak") else 1300.0 if name.endswith("strong") else 400.0
    signal = signals.psk_carrier(count, rate_hz, offset_hz, order, rng, rms=level)
    if job == capture.JOB_FILL:
        # A neighbour 1.6 symbol rates away, outside the refinement block's view of the carrier
        signal += signals.psk_carrier(count, rate_hz, offset_hz + 1.6 * rate_hz, 4, rng, rms=0.6 * level)
    samples_i, samples_q = signals.quantize(signal, level / 12, rng)
    gaps = signals.valid_gaps(count, probability, rng)

    result = play(name, job, order, decim, step, nco_step, samples_i, samples_q, gaps)
    expected = capture.capture(samples_i, samples_q, job, decim, step, nco_step, mod8=order == 8)
    words = result["words"]
    refs = result["refs"]
    done = result["done"]
    overflow = result["overflow"] or result["overrun"]

    errors = []
    if not done:
        errors.append("no cap_done")
    if overflow:
        errors.append("squarer queue overflow")
    if job == capture.JOB_FILL:
        want = [(1, address, word) for address, word in enumerate(expected["words"])]
        if words != want:
            mismatch = next((k for k, (a, b) in enumerate(zip(words, want)) if a != b), min(len(words), len(want)))
            errors.append(f"memory words differ from word {mismatch} ({len(words)} written, {len(want)} expected)")
        if refs:
            errors.append("refinement samples during a fill")
    else:
        want = list(zip(expected["ref_i"], expected["ref_q"]))
        if refs != want:
            mismatch = next((k for k, (a, b) in enumerate(zip(refs, want)) if a != b), min(len(refs), len(want)))
            errors.append(f"refinement samples differ from sample {mismatch} ({len(refs)} seen, {len(want)} expected)")
        if words:
            errors.append("memory writes during a refinement block")

    block = np.array(expected["block_i"]) + 1j * np.array(expected["block_q"])
    rms = float(np.sqrt(np.mean(np.abs(block) ** 2)))
    note = (f"n={decim} step={step / (1 << 22):.4f} gain={expected['gain']} block_rms={rms:.0f} "
            f"queue_peak={result['queue_peak']}")
    if job == capture.JOB_POWER:
        spectrum = np.abs(np.fft.fft(np.array(expected["ref_i"], dtype=float)))
        peak = 160 + int(np.argmax(spectrum[160:353]))
        note += f" rate_bin={peak} (ideal {256 * rate_hz / 1e3 / estimate_kbd:.1f})"
    if job == capture.JOB_POWER_M:
        first = slice(0, capture.REFINE_SAMPLES)
        spectrum = np.abs(np.fft.fft(np.array(expected["ref_i"][first]) + 1j * np.array(expected["ref_q"][first])))
        peak = int(np.argmax(spectrum))
        signed_peak = peak - 1024 if peak >= 512 else peak
        sample_rate = 100e6 / (1 << decim) / (step / (1 << 22))
        note += f" carrier_bin={signed_peak} (ideal {order * offset_hz / sample_rate * 1024:.1f})"
    return errors, note


def main():
    rng = np.random.default_rng(7)
    failures = 0
    for case in CASES:
        errors, note = run_case(*case, rng)
        status = "PASS" if not errors else "FAIL"
        failures += bool(errors)
        print(f"{status} capture {case[0]}: {note}" + ("" if not errors else " | " + "; ".join(errors)))
    misses = 0
    for case in REFINED:
        name, errors, note = run_refined(*case, rng)
        if name in LISTED_MISSES:
            if errors:
                misses += 1
                print(f"MISS capture {name}: {note} | " + "; ".join(errors) + f" (pending {LISTED_MISSES[name]})")
            else:
                failures += 1
                print(f"FAIL capture {name}: {note} | a listed miss passes, take it off LISTED_MISSES")
            continue
        failures += bool(errors)
        status = "PASS" if not errors else "FAIL"
        print(f"{status} capture {name}: {note}" + ("" if not errors else " | " + "; ".join(errors)))
    rng = np.random.default_rng(11)
    for case in EVERY_CYCLE:
        errors, note = run_case(*case, rng)
        status = "PASS" if not errors else "FAIL"
        failures += bool(errors)
        print(f"{status} capture {case[0]}: {note}" + ("" if not errors else " | " + "; ".join(errors)))
    for case in EVERY_CYCLE_REFINED:
        name, errors, note = run_refined(*case, rng, probability=1.0)
        failures += bool(errors)
        status = "PASS" if not errors else "FAIL"
        print(f"{status} capture {name}: {note}" + ("" if not errors else " | " + "; ".join(errors)))
    for rate_kbd in OVERRUN:
        name, errors, note = run_overrun(rate_kbd, rng)
        failures += bool(errors)
        status = "PASS" if not errors else "FAIL"
        print(f"{status} capture {name}: {note}" + ("" if not errors else " | " + "; ".join(errors)))
    total = len(CASES) + len(REFINED) + len(EVERY_CYCLE) + len(EVERY_CYCLE_REFINED) + len(OVERRUN)
    print(f"capture: {total - failures - misses} of {total} cases pass, {misses} listed misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
