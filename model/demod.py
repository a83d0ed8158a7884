import math
from dataclasses import dataclass, field

# PASS LENGTHS
ACQUIRE_SAMPLES = 1856          # interpolated samples, CMA then DD-LMS
CMA_SYMBOLS = 464               # acquire symbols adapted by CMA
MEASURE_SAMPLES = 2176          # 128 lead-in plus 2,048 summed
MEASURE_FIRST_SYMBOL = 64
MEASURE_SYMBOLS = 1024

# SAMPLES
HALF_SAMPLES = 2048
SAMPLE_SHIFT = 4                # buffer samples are 16 bits, the demodulator keeps the top 12

# TIMING LOOP
FRAC_BITS = 20
MU_BITS = 6
STEP_NOMINAL = 943718           # 0.9 input samples per interpolated sample
STEP_MIN = 1 << 19
STEP_MAX = (1 << FRAC_BITS) - 1
TIMING_LATENCY = 12             # position cycles from a strobe to the first use of its step
LEVEL_SAMPLES = 64              # acquire samples whose |I| + |Q| give the carrier level
LEVEL_THRESHOLDS = (21700, 25800, 30700, 36500)   # that sum at RMS 4,467, 5,312, 6,317 and 7,512 at 16 bits
LEVEL_START = 72                # first acquire strobe whose detector output is scaled
PHASE_SEARCH_CYCLES = 23        # hand-over iterations that bring the restart position into [1, 1 + 2 step)
TIMING_HOLD_SYMBOLS = 192       # acquire symbols with the timing integral frozen while the rate detector pulls
TIMING_PRESET = 1 << 14         # timing integral at the start of a half, a rate 1.77% above the estimate
TIMING_NARROW_SYMBOL = 384      # first acquire symbol whose integral gain is narrowed, as in the whole measure pass
TIMING_NARROW_SHIFT = 2         # added to the timing ki shift, the sum clamped to 15

# RATE DETECTOR
# Leaky sums of two magnitude differences form a timing phasor: strobe against midpoint, and the two quarter points
# (sums of neighbouring samples) against each other. The sign of its rotation over RATE_LAG symbols steps the timing
# integral in the first part of the acquire pass, one symbol after the detector decides. Each sign has a hysteresis
# of level_sum >> RATE_HYSTERESIS_SHIFT from RATE_HYSTERESIS_SYMBOL on.
RATE_LEAK = 3
RATE_LAG = 5
RATE_FIRST_SYMBOL = 8
RATE_HYSTERESIS_SYMBOL = 40
RATE_HYSTERESIS_SHIFT = 7
RATE_NARROW_SYMBOL = 256
RATE_LAST_SYMBOL = 512
RATE_WIDE_STEP = 1024           # integral step per symbol of rotation, then half of it from RATE_NARROW_SYMBOL

# HAND-OVER
SPAN_SAMPLES = 1024             # last acquire samples whose length gives the restart rate

# EQUALIZER
TAP_BITS = 20                   # Q2.18
WEIGHT_BITS = 10                # multiplier operand, Q2.8
OPERAND_SHIFT = 2               # samples enter the filter multipliers as 10 bits
UPDATE_SHIFT = 4                # errors and samples enter the update multipliers as 8 bits
UPDATE_GAIN = 2                 # tap step is (gradient << 2) >> step shift
LMS_DELAY = 10                  # symbols between an error and the filter that first sees its update
LEVEL_SYMBOL = 48               # first acquire symbol filtered with the taps set from the level
LEVEL_INDEX_LOW = 16            # level sum >> 10 at the first entry of the tap table
LEVEL_TABLE = [round(0.87 * 19911 / (i + LEVEL_INDEX_LOW + 0.5)) for i in range(32)]

# CARRIER LOOP AND ERROR
THETA_BITS = 24
CORDIC_ITERATIONS = 10
CORDIC_ATAN = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_ITERATIONS)]
LOCK_LIMIT = 7 << 19            # mean |phase error| below 7/32 of a sector over 1,024 symbols
FREQUENCY_SHIFT = 6             # frequency aid step 2^-6 of the rotation per symbol spanned, in units of theta
FREQUENCY_SYMBOLS = ACQUIRE_SAMPLES // 2    # acquire symbols with the frequency aid, the whole pass
FREQUENCY_GATE = 7              # rotations from 7/8 of the half sector on are dropped
WIDE_SYMBOL = 450               # first acquire symbol of the widened carrier loop and of two-symbol rotations
WIDE_MEASURE_END = 320          # first measure symbol with the configured carrier gains
WIDE_KP = 1                     # taken from the proportional shift there, down to 0
WIDE_KI = 2                     # taken from the integral shift there, down to 0


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


SINE_TABLE = [round_half_away(1024 * math.sin(2 * math.pi * i / 512)) for i in range(129)]

# CYCLE SCHEDULE
START_CYCLES = 1                # dem_start to the acquire pass start
PASS_PRELOAD = 10               # pass start and read-ahead before the first interpolated sample
PASS_DRAIN = 28                 # last sample to the cycle after the last tap update
HANDOVER_CYCLES = 4             # span, extrapolation, restart point and launch, besides the phase search


def demod_cycles():
    """Cycles from dem_start to dem_done; the same for every half."""
    acquire = PASS_PRELOAD + ACQUIRE_SAMPLES + PASS_DRAIN
    handover = HANDOVER_CYCLES + PHASE_SEARCH_CYCLES
    measure = PASS_PRELOAD + MEASURE_SAMPLES + PASS_DRAIN
    return START_CYCLES + acquire + handover + measure


# ARITHMETIC HELPERS
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unsigned_field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def magnitude(re, im):
    """max + min / 2 of the two parts."""
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


def hysteresis_sign(value, threshold, negative):
    if value > threshold:
        return False
    if value < -threshold:
        return True
    return negative


def level_class(level_sum):
    return sum(1 for threshold in LEVEL_THRESHOLDS if level_sum > threshold)


def level_taps(taps, radius, level_sum):
    """Taps loaded at LEVEL_SYMBOL: a centre of R / level and its two neighbours at 3/16 of it."""
    index = min(31, max(0, (level_sum >> 10) - LEVEL_INDEX_LOW))
    centre = saturate(min(radius, 2047) * LEVEL_TABLE[index], TAP_BITS)
    taps_re = [0] * taps
    position = 1 + 2 * ((taps - 1) // 4)
    taps_re[position] = centre
    taps_re[position - 1] = (centre >> 3) + (centre >> 4)
    taps_re[position + 1] = (centre >> 3) + (centre >> 4)
    return taps_re, [0] * taps


@dataclass
class LoopConfig:
    carrier_kp: int = 3
    carrier_ki: int = 9
    timing_kp: int = 3
    timing_ki: int = 9
    cma_step: int = 2
    lms_step: int = 2
    cma_radius: int = 384

    @classmethod
    def from_registers(cls, loop_cfg, cma_radius):
        return cls(carrier_kp=unsigned_field(loop_cfg, 0, 4),
                   carrier_ki=unsigned_field(loop_cfg, 4, 4),
                   timing_kp=unsigned_field(loop_cfg, 8, 4),
                   timing_ki=unsigned_field(loop_cfg, 12, 4),
                   cma_step=unsigned_field(loop_cfg, 16, 4),
                   lms_step=unsigned_field(loop_cfg, 20, 4),
                   cma_radius=cma_radius & 0xFFFF)

    def loop_cfg(self):
        return (self.carrier_kp | self.carrier_ki << 4 | self.timing_kp << 8 | self.timing_ki << 12
                | self.cma_step << 16 | self.lms_step << 20)


@dataclass
class LoopState:
    taps_re: list = field(default_factory=list)
    taps_im: list = field(default_factory=list)
    timing_integral: int = 0
    level_class: int = 0
    theta: int = 0
    nu: int = 0
    span_start: int = 0


def mid_part(value, three_quarters):
    """Detector operand from the midpoint sample, at 3/4 in the odd level classes."""
    return (value >> 2) - (value >> 4) if three_quarters else value >> 2


# INTERPOLATOR
def farrow(window, mu):
    """Catmull-Rom cubic between window[1] and window[2] at fraction mu / 2^6."""
    xm1, x0, x1, x2 = window
    c3 = -xm1 + 3 * x0 - 3 * x1 + x2
    c2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
    c1 = x1 - xm1
    t2 = c2 + ((c3 * mu) >> MU_BITS)
    t1 = c1 + ((t2 * mu) >> MU_BITS)
    return saturate(x0 + ((t1 * mu + (1 << MU_BITS)) >> (MU_BITS + 1)), 12)


# CORDIC
def cordic_angle(re, im):
    x = re << 2
    y = im << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
    return z & 0xFFFF


# REFERENCE POINT
def sine_lookup(angle9):
    quadrant = angle9 >> 7
    index = angle9 & 127
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[128 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[128 - index]


def reference_point(angle16, radius):
    radius = min(radius, 2047)
    angle9 = ((angle16 + 64) >> 7) & 511
    cosine = sine_lookup((angle9 + 128) & 511)
    sine = sine_lookup(angle9)
    d_re = saturate((radius * cosine + (1 << 9)) >> 10, 12)
    d_im = saturate((radius * sine + (1 << 9)) >> 10, 12)
    return d_re, d_im


# ONE PASS
def run_pass(samples, state, cfg, mod8, n_out, start_delta, measure):
    """Run one pass over the half and update state in place.

    start_delta is the first position minus one, Q1.20, in [0, 2). Returns the position after the last sample
    (Q12.20) and the error, signal and lock sums of the measured symbols.
    """
    taps = len(state.taps_re)
    sector_bits = 3 if mod8 else 2
    error_bits = 16 - sector_bits

    # position and window
    window_base = start_delta >> FRAC_BITS
    frac = start_delta & ((1 << FRAC_BITS) - 1)
    start_step = min(STEP_MAX, max(STEP_MIN, STEP_NOMINAL - state.timing_integral))
    symbol_steps = []

    # interpolated stream
    z_re = []
    z_im = []

    def z_at(n):
        return (z_re[n], z_im[n]) if n >= 0 else (0, 0)

    # loop states
    timing_integral = state.timing_integral
    theta = state.theta
    nu = state.nu
    taps_re = list(state.taps_re)
    taps_im = list(state.taps_im)
    last_phi = 0
    earlier_phi = 0
    frequency_step = 0
    errors = []
    regressors = []
    lms_shifts = []
    first_update = 0 if measure else LEVEL_SYMBOL

    err_sum = 0
    sig_sum = 0
    lock_sum = 0
    level_sum = 0
    strobe_sum = 0
    quarter_sum = 0
    strobe_negative = False
    quarter_negative = False
    pending_term = 0
    history = []
    summed_end = MEASURE_FIRST_SYMBOL + MEASURE_SYMBOLS

    def apply_update(j):
        e_re, e_im = (v >> UPDATE_SHIFT for v in errors[j])
        shift = lms_shifts[j]
        for i, (r_re, r_im) in enumerate(regressors[j]):
            r_re >>= UPDATE_SHIFT
            r_im >>= UPDATE_SHIFT
            g_re = e_re * r_re + e_im * r_im
            g_im = e_im * r_re - e_re * r_im
            taps_re[i] = saturate(taps_re[i] - ((g_re << UPDATE_GAIN) >> shift), TAP_BITS)
            taps_im[i] = saturate(taps_im[i] - ((g_im << UPDATE_GAIN) >> shift), TAP_BITS)

    for n in range(n_out):
        # interpolate
        sample_index = n - TIMING_LATENCY
        step = symbol_steps[sample_index // 2] if sample_index >= 0 else start_step
        # A symbol is summed only while its samples lie inside the half.
        if measure and window_base + 3 >= HALF_SAMPLES:
            summed_end = min(summed_end, n >> 1)
        window = [samples[(window_base + i) % HALF_SAMPLES] for i in range(4)]
        window = [(i_part >> SAMPLE_SHIFT, q_part >> SAMPLE_SHIFT) for i_part, q_part in window]
        mu = frac >> (FRAC_BITS - MU_BITS)
        z_re.append(farrow([s[0] for s in window], mu))
        z_im.append(farrow([s[1] for s in window], mu))
        if not measure and n < LEVEL_SAMPLES:
            level_sum += abs(z_re[n]) + abs(z_im[n])
            if n == LEVEL_SAMPLES - 1:
                state.level_class = level_class(level_sum)
        frac += step
        window_base += frac >> FRAC_BITS
        frac &= (1 << FRAC_BITS) - 1
        if not measure and n == n_out - SPAN_SAMPLES - 1:
            state.span_start = ((window_base + 1) << FRAC_BITS) + frac

        # timing error detector, loop filter and step
        if n % 2 == 0:
            late_re, late_im = z_at(n)
            mid_re, mid_im = z_at(n - 1)
            early_re, early_im = z_at(n - 2)
            scaled = measure or n >= LEVEL_START
            mid_re = mid_part(mid_re, scaled and state.level_class & 1)
            mid_im = mid_part(mid_im, scaled and state.level_class & 1)
            product = (((late_re - early_re) >> 4) * mid_re
                       + ((late_im - early_im) >> 4) * mid_im)
            ted = saturate(product, 16)
            if scaled:
                ted >>= state.level_class >> 1
            k = n // 2

            # rate detector on the sums through symbol k - 1, its step taken at symbol k + 1
            frequency_term = 0
            if not measure:
                frequency_term = pending_term
                pending_term = 0
                threshold = level_sum >> RATE_HYSTERESIS_SHIFT if k >= RATE_HYSTERESIS_SYMBOL else 0
                strobe_negative = hysteresis_sign(strobe_sum, threshold, strobe_negative)
                quarter_negative = hysteresis_sign(quarter_sum, threshold, quarter_negative)
                history.append((strobe_negative, quarter_negative))
                strobe_lag, quarter_lag = history[k - RATE_LAG] if k >= RATE_LAG else (False, False)
                detector = (strobe_negative != quarter_lag) - (quarter_negative != strobe_lag)
                if RATE_FIRST_SYMBOL <= k < RATE_LAST_SYMBOL:
                    step_size = RATE_WIDE_STEP if k < RATE_NARROW_SYMBOL else RATE_WIDE_STEP >> 1
                    pending_term = detector * step_size
                early = z_at(n - 2)
                middle = z_at(n - 1)
                strobe = (magnitude(*early) + magnitude(late_re, late_im)
                          - 2 * magnitude(*middle))
                quarter = (magnitude(middle[0] + late_re, middle[1] + late_im)
                           - magnitude(early[0] + middle[0], early[1] + middle[1]))
                strobe_sum += strobe - (strobe_sum >> RATE_LEAK)
                quarter_sum += quarter - (quarter_sum >> RATE_LEAK)

            # loop filter
            proportional = (ted << 8) >> cfg.timing_kp
            held = not measure and k < TIMING_HOLD_SYMBOLS
            narrow = measure or k >= TIMING_NARROW_SYMBOL
            integral_shift = min(15, cfg.timing_ki + TIMING_NARROW_SHIFT) if narrow else cfg.timing_ki
            integral_term = 0 if held else (ted << 8) >> integral_shift
            timing_integral = saturate(timing_integral + integral_term + frequency_term, 19)
            step_value = STEP_NOMINAL - timing_integral - proportional
            symbol_steps.append(min(STEP_MAX, max(STEP_MIN, step_value)))
            continue

        # equalizer output of symbol k, taps updated through symbol k - 1 - LMS_DELAY
        k = n // 2
        if not measure and k == LEVEL_SYMBOL:
            taps_re, taps_im = level_taps(taps, cfg.cma_radius, level_sum)
        if k - 1 - LMS_DELAY >= first_update:
            apply_update(k - 1 - LMS_DELAY)
        regressor = [z_at(n - i) for i in range(taps)]
        acc_re = 0
        acc_im = 0
        for i, (r_re, r_im) in enumerate(regressor):
            w_re = taps_re[i] >> (TAP_BITS - WEIGHT_BITS)
            w_im = taps_im[i] >> (TAP_BITS - WEIGHT_BITS)
            r_re >>= OPERAND_SHIFT
            r_im >>= OPERAND_SHIFT
            acc_re += w_re * r_re - w_im * r_im
            acc_im += w_re * r_im + w_im * r_re
        y_re = saturate((acc_re + (1 << 5)) >> 6, 12)
        y_im = saturate((acc_im + (1 << 5)) >> 6, 12)

        # carrier loop
        phi = cordic_angle(y_re, y_im)
        psi = (phi - (theta >> (THETA_BITS - 16))) & 0xFFFF
        phase_error = (psi & ((1 << error_bits) - 1)) - (1 << (error_bits - 1))
        wide = k < WIDE_MEASURE_END if measure else k >= WIDE_SYMBOL
        carrier_kp = max(0, cfg.carrier_kp - WIDE_KP) if wide else cfg.carrier_kp
        carrier_ki = max(0, cfg.carrier_ki - WIDE_KI) if wide else cfg.carrier_ki
        proportional = (phase_error << 8) >> carrier_kp
        integral = (phase_error << 8) >> carrier_ki
        span = 2 if wide else 1
        rotation = wrap(phi - (earlier_phi if wide else last_phi) - span * (nu >> (THETA_BITS - 16)), error_bits)
        theta = (theta + nu + proportional) & ((1 << THETA_BITS) - 1)
        nu = wrap(nu + integral + frequency_step, THETA_BITS)

        # frequency aid, one symbol late
        near_wrap = abs(rotation) >= FREQUENCY_GATE << (error_bits - 4)
        aided = not measure and k < FREQUENCY_SYMBOLS and not near_wrap
        frequency_step = (rotation << 8) >> (FREQUENCY_SHIFT + span - 1) if aided else 0
        earlier_phi = last_phi
        last_phi = phi

        # error against the reference point
        cma = not measure and k < CMA_SYMBOLS
        angle = phi if cma else (phi - phase_error) & 0xFFFF
        d_re, d_im = reference_point(angle, cfg.cma_radius)
        e_re = saturate(y_re - d_re, 12)
        e_im = saturate(y_im - d_im, 12)
        errors.append((e_re, e_im))
        regressors.append(regressor)
        lms_shifts.append(cfg.cma_step if cma else cfg.lms_step)

        # energy sums and lock
        if measure and MEASURE_FIRST_SYMBOL <= k < summed_end:
            err_sum = min(0xFFFFFFFF, err_sum + e_re * e_re + e_im * e_im)
            sig_sum = min(0xFFFFFFFF, sig_sum + d_re * d_re + d_im * d_im)
            lock_sum += abs(phase_error) << (sector_bits - 2)

    # drain: remaining tap updates
    for j in range(max(first_update, n_out // 2 - 1 - LMS_DELAY), n_out // 2):
        apply_update(j)

    state.taps_re = taps_re
    state.taps_im = taps_im
    state.timing_integral = timing_integral
    state.theta = theta
    state.nu = nu
    end_position = ((window_base + 1) << FRAC_BITS) + frac
    return end_position, err_sum, sig_sum, lock_sum


def restart_position(end_position, state):
    """Position and carrier phase at which the measure pass starts.

    The end of the acquire pass is extrapolated back by 1,856 samples at the rate that its last 1,024 samples
    took, then moved by whole symbols into [1, 1 + 2 step).
    """
    span = end_position - state.span_start
    symbol = 2 * (span >> 10)
    position = state.span_start - (span >> 1) - (span >> 2) - (span >> 4)
    theta = (state.theta - ((state.nu << 10) - (state.nu << 6) - (state.nu << 5))) & ((1 << THETA_BITS) - 1)
    low = 1 << FRAC_BITS
    for _ in range(PHASE_SEARCH_CYCLES):
        if position < low:
            position += symbol
            theta = (theta + state.nu) & ((1 << THETA_BITS) - 1)
        elif position >= low + symbol:
            position -= symbol
            theta = (theta - state.nu) & ((1 << THETA_BITS) - 1)
    if position < low or position >= low + symbol:
        position = low
    return position - low, theta


def initial_taps(taps, radius):
    centre = 1 + 2 * ((taps - 1) // 4)
    taps_re = [0] * taps
    radius = min(radius, 2047)
    taps_re[centre] = saturate((radius << 9) + (radius << 8), TAP_BITS)
    return taps_re, [0] * taps


def demodulate(samples, mod8, cfg, taps=4):
    """Demodulate one buffer half.

    samples: 2,048 (I, Q) pairs of 16-bit signed integers. mod8: True for 8PSK.
    Returns a dict with err_sum, sig_sum, locked and cycles.
    """
    state = LoopState()
    state.timing_integral = TIMING_PRESET
    state.taps_re, state.taps_im = initial_taps(taps, cfg.cma_radius)
    end_position, _, _, _ = run_pass(samples, state, cfg, mod8, ACQUIRE_SAMPLES, 0, measure=False)
    delta, state.theta = restart_position(end_position, state)
    _, err_sum, sig_sum, lock_sum = run_pass(samples, state, cfg, mod8, MEASURE_SAMPLES, delta, measure=True)
    return {"err_sum": err_sum, "sig_sum": sig_sum, "locked": int(lock_sum < LOCK_LIMIT),
            "cycles": demod_cycles(), "lock_sum": lock_sum}


def mer_db(result):
    if result["err_sum"] == 0:
        return float("inf")
    return 10 * math.log10(result["sig_sum"] / result["err_sum"])
