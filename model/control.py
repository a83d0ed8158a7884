"""Sequencer arithmetic: capture settings from a symbol rate, and the refinement corrections."""

INPUT_KSPS = 100_000          # channelizer sample rate in kHz
RATE_MIN_KBD = 500            # rates are clamped to this range before the settings are made
RATE_MAX_KBD = 45_000
REFINE_LIMIT_KBD = 9_000      # QPSK refinement limit
REFINE_LIMIT_8PSK_KBD = 8_000  # 8PSK refinement limit, where the x^8 job's three squarer passes keep pace
STEP_FRACTION_BITS = 22
NCO_PER_TUNE_NUMERATOR = 41943  # 40.96 NCO steps per tune word, as 41943 / 1024


def clamp_rate(rate_kbd):
    return max(RATE_MIN_KBD, min(RATE_MAX_KBD, rate_kbd))


def capture_settings(rate_kbd, refinement):
    """Decimation n and resampler step (2.22) for 1.8 samples per symbol, or 4 in a refinement block.

    Input samples per output are A / B, with A = 500000 and B = 9 R for 1.8 samples per symbol, or
    A = 100000 and B = 4 R for four. n is the largest value up to 5 that leaves a step of at least 2 (at
    least 1 in a refinement block), else 0, and the step is floor(A 2^22 / (B 2^n)).
    """
    if refinement:
        a, b, margin = 100_000, 4 * rate_kbd, 0
    else:
        a, b, margin = 500_000, 9 * rate_kbd, 1
    decim = 5
    while decim > 0 and a < b << (decim + margin):
        decim -= 1
    step = (a << STEP_FRACTION_BITS) // (b << decim)
    return decim, step


def should_refine(rate_kbd, refine_kbd, mod8):
    limit = REFINE_LIMIT_8PSK_KBD if mod8 else REFINE_LIMIT_KBD
    return rate_kbd < refine_kbd and rate_kbd < limit


def reference_rate(rate_kbd):
    return max(RATE_MIN_KBD, rate_kbd)


def refined_rate(rate_reference, peak_bin):
    """|x|^2 line in bin k of a block at 4 samples per estimated symbol: rate = estimate k / 256."""
    return (rate_reference * peak_bin + 128) >> 8


def carrier_offset(rate_reference, peak_bin, mod8):
    """x^M line in signed bin b: offset = b 4R / (1024 M) kHz, in tune words b R 16 / (1000 M), rounded.

    Returns the signed offset in tune words and the 24-bit NCO step that removes it.
    """
    order = 8 if mod8 else 4
    negative = peak_bin >= 512
    magnitude = 1024 - peak_bin if negative else peak_bin
    words = (16 * magnitude * rate_reference + 500 * order) // (1000 * order)
    increment = ((words * NCO_PER_TUNE_NUMERATOR) + 512) >> 10
    if negative:
        return -words, (-increment) & 0xFFFFFF
    return words, increment


def entry_settings(word0, refine_kbd):
    """What the sequencer does with one table entry before any refinement result is known."""
    valid = (word0 >> 58) & 1
    modulation = (word0 >> 56) & 3
    rate = (word0 >> 40) & 0xFFFF
    centre = word0 & 0xFFFFFF
    if not valid or modulation >= 2:
        return None
    refine = should_refine(rate, refine_kbd, modulation == 1)
    return {
        "centre": centre,
        "rate": rate,
        "mod8": modulation == 1,
        "refine": refine,
        "reference": reference_rate(rate),
        "fill": capture_settings(clamp_rate(rate), False),
        "probe": capture_settings(reference_rate(rate), True) if refine else None,
    }


def refine_entry(settings, rate_peak, carrier_peak):
    """New centre, rate, fill settings and NCO step after the two refinement blocks."""
    reference = settings["reference"]
    rate = refined_rate(reference, rate_peak)
    words, nco_step = carrier_offset(reference, carrier_peak, settings["mod8"])
    return {
        "centre": (settings["centre"] + words) & 0xFFFFFF,
        "rate": rate,
        "nco_step": nco_step,
        "fill": capture_settings(clamp_rate(rate), False),
    }
