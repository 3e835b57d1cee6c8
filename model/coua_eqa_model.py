# Coua-EQA reference model

ROWS = 128
LANES = 64
SYMBOLS = ROWS * LANES
TAPS = 36
MAIN_TAP = 4
PINNED_TAPS = (3, 4)
PLANES = 10
PEAK_MAX = 31


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign_bit(sample):
    return 1 if sample < 0 else 0


# Window layout

def planes_from_symbols(samples, decisions, errors):
    rows = len(samples) // LANES
    planes = [[0] * rows for _ in range(PLANES)]
    for n in range(rows * LANES):
        row, lane = divmod(n, LANES)
        code = samples[n] & 0x7F
        bits = [(code >> b) & 1 for b in range(7)]
        bits += [decisions[n] & 1, (decisions[n] >> 1) & 1, errors[n] & 1]
        for plane, bit in enumerate(bits):
            planes[plane][row] |= bit << lane
    return planes


def symbols_from_planes(planes):
    rows = len(planes[0])
    samples, decisions, errors = [], [], []
    for row in range(rows):
        for lane in range(LANES):
            bits = [(planes[p][row] >> lane) & 1 for p in range(PLANES)]
            code = sum(bit << b for b, bit in enumerate(bits[:7]))
            samples.append(wrap(code, 7))
            decisions.append(bits[7] | (bits[8] << 1))
            errors.append(bits[9])
    return samples, decisions, errors


# Correlation

def correlate(samples, errors, taps=TAPS):
    count = len(samples)
    signs = [sign_bit(x) for x in samples]
    result = []
    for k in range(taps):
        positive = 0
        valid = 0
        for n in range(count):
            m = n + MAIN_TAP - k
            if m < 0 or m >= count:
                continue
            valid += 1
            positive += errors[n] ^ signs[m]
        result.append(2 * positive - valid)
    return result


# Leaky sign-sign update

def update_tap(coef, corr, step, leak, clamp, deadzone):
    value = wrap(coef, 12)
    if abs(corr) > deadzone:
        if corr > 0:
            value = wrap(value - step, 12)
        else:
            value = wrap(value + step, 12)

    magnitude = max(abs(value) - leak, 0)
    value = wrap(magnitude if value >= 0 else -magnitude, 12)

    value = max(-clamp, min(clamp, value))
    return wrap(value, 10)


def update_taps(coefs, corrs, step, leak, clamp, deadzone):
    result = []
    for k, (coef, corr) in enumerate(zip(coefs, corrs)):
        if k in PINNED_TAPS:
            result.append(wrap(coef, 10))
        else:
            result.append(update_tap(coef, corr, step, leak, clamp, deadzone))
    return result


# CTLE statistics

def ctle_statistics(samples, decisions):
    high = sum(abs(samples[n] - samples[n - 1]) for n in range(1, len(samples)))
    low = sum(abs(samples[n] + samples[n - 1]) for n in range(1, len(samples)))
    level_sum = [0] * 4
    level_count = [0] * 4
    for x, d in zip(samples, decisions):
        level_sum[d] += x
        level_count[d] += 1
    return {"hf": high, "lf": low, "level_sum": level_sum, "level_count": level_count}


def peak_step(peak, hf, lf, target, hysteresis, enable):
    if not enable:
        return peak
    if 256 * hf < target * lf:
        return min(peak + 1, PEAK_MAX)
    if 256 * hf > (target + hysteresis) * lf:
        return max(peak - 1, 0)
    return peak


# One iteration

def iteration(planes, coefs, settings, peak):
    samples, decisions, errors = symbols_from_planes(planes)
    corrs = correlate(samples, errors)
    new_coefs = update_taps(coefs, corrs, settings["step"], settings["leak"],
                            settings["clamp"], settings["deadzone"])
    stats = ctle_statistics(samples, decisions)
    new_peak = peak_step(peak, stats["hf"], stats["lf"], settings["target"],
                         settings["hysteresis"], settings["ctle_enable"])
    return {"corr": corrs, "coef": new_coefs, "peak": new_peak, **stats}
