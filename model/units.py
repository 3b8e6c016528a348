import math

# pattern table: configuration -> (k', l0)
PATTERN = [(9, 5), (11, 9), (9, 9), (7, 9), (9, 12), (8, 5), (10, 9), (8, 9), (6, 9), (8, 12)]
PERIODS = [5, 10, 20, 40, 80]
THRESHOLDS = [-36, -25, -12, 1, 13, 23, 31, 43, 55, 62, 75, 87, 99, 112, 121]
HYPOTHESES = 48
ENTRIES = [(i, k) for i in range(8) for k in range(i, 8)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def field(word, low, bits, signed=True):
    value = (word >> low) & ((1 << bits) - 1)
    return wrap(value, bits) if signed else value


def put(value, low, bits):
    return (value & ((1 << bits) - 1)) << low


def unpack_element(tdata):
    """Four antennas of one beat as (re, im) pairs."""
    return [(field(tdata, 32 * a, 16), field(tdata, 32 * a + 16, 16)) for a in range(4)]


def pack_element(samples):
    word = 0
    for a, (re, im) in enumerate(samples):
        word |= put(re, 32 * a, 16) | put(im, 32 * a + 16, 16)
    return word


# patterns and occasions

def rs_positions(config):
    """Position in the block -> port pair, for the eight-port CSI-RS."""
    prime = PATTERN[config][0]
    return {prime: 0, prime - 6: 1, prime - 1: 2, prime - 7: 3}


def im_positions(config):
    prime = PATTERN[config][0]
    return (prime, prime - 6)


def first_symbol(config):
    return PATTERN[config][1]


def occasion_falls(period_code, offset, subframe, sfn):
    period = PERIODS[period_code]
    if period == 5:
        phase = subframe % 5
    else:
        phase = 10 * (sfn % (period // 10)) + subframe
    return phase == offset


# estimator

def descramble(x_re, x_im, c0, c1):
    a = 1 - 2 * c0
    b = 1 - 2 * c1
    return wrap(a * x_re + b * x_im, 17), wrap(a * x_im - b * x_re, 17)


def half_sum_word(pairs):
    """Half-0 word: two pairs of 20-bit sums, pairs[q][0] real, [1] imaginary."""
    word = 0
    for q, (re, im) in enumerate(pairs):
        word |= put(re, 40 * q, 20) | put(im, 40 * q + 20, 20)
    return word


def round_estimate(value):
    return clamp((value + 8) >> 4, 16)


def estimate_ports(first, second):
    """Port estimates (even, odd) of one pair and antenna from the half sums."""
    even = tuple(round_estimate(first[j] + second[j]) for j in range(2))
    odd = tuple(round_estimate(first[j] - second[j]) for j in range(2))
    return even, odd


def estimate_word(ports):
    """Four ports of one memory, ports[v] = (re, im)."""
    word = 0
    for v, (re, im) in enumerate(ports):
        word |= put(re, 32 * v, 16) | put(im, 32 * v + 16, 16)
    return word


def pilot_sums(pilots, sb_size):
    """Sums of the descrambled pilots of one occasion.

    pilots holds (half, rb, pair, c0, c1, samples) for one process. The result
    maps (half, sb) to sums[pair][antenna] = [re, im], each 20 bits.
    """
    sums = {}
    for half, rb, pair, c0, c1, samples in pilots:
        key = (half, rb // sb_size)
        if key not in sums:
            sums[key] = [[[0, 0] for _ in range(4)] for _ in range(4)]
        for a, (x_re, x_im) in enumerate(samples):
            y_re, y_im = descramble(x_re, x_im, c0, c1)
            total = sums[key][pair][a]
            total[0] = wrap(total[0] + y_re, 20)
            total[1] = wrap(total[1] + y_im, 20)
    return sums


def estimator_words(pilots, sb_size):
    """Final (lo, hi) words of u_est_lo and u_est_hi per (sb, antenna)."""
    sums = pilot_sums(pilots, sb_size)
    words = {}
    for (half, sb) in sums:
        if half != 1:
            continue
        first = sums.get((0, sb))
        second = sums[(1, sb)]
        for a in range(4):
            ports = []
            for pair in range(4):
                s0 = first[pair][a] if first else [0, 0]
                ports.extend(estimate_ports(s0, second[pair][a]))
            words[(sb, a)] = (estimate_word(ports[0:4]), estimate_word(ports[4:8]))
    return words


# covariance accumulator

COV_LAYOUT = [
    [("d", 0), ("d", 1), ("d", 2), ("d", 3)],
    [("re", 0, 1), ("im", 0, 1), ("re", 0, 2), ("im", 0, 2)],
    [("re", 0, 3), ("im", 0, 3), ("re", 1, 2), ("im", 1, 2)],
    [("re", 1, 3), ("im", 1, 3), ("re", 2, 3), ("im", 2, 3)],
]


def covariance_terms(samples):
    terms = {}
    for a in range(4):
        re, im = samples[a]
        terms[("d", a)] = (re * re + im * im) >> 6
        for b in range(a + 1, 4):
            re_b, im_b = samples[b]
            terms[("re", a, b)] = (re * re_b + im * im_b) >> 6
            terms[("im", a, b)] = (im * re_b - re * im_b) >> 6
    return terms


def covariance_words(elements, sb_size):
    """Four u_cov words per subband from (rb, samples) of one CSI-IM occasion."""
    totals = {}
    for rb, samples in elements:
        sb = rb // sb_size
        total = totals.setdefault(sb, {})
        for name, value in covariance_terms(samples).items():
            total[name] = (total.get(name, 0) + value) & 0xFFFFFFFF
    words = {}
    for sb, total in totals.items():
        for w, layout in enumerate(COV_LAYOUT):
            word = 0
            for slot, name in enumerate(layout):
                word |= put(total[name], 32 * slot, 32)
            words[(sb, w)] = word
    return words


# former

def leading_one(value):
    return max(value.bit_length() - 1, 0)


def reciprocal(mantissa):
    return ((1 << 19) - 1) // mantissa


def normalize(power):
    exponent = leading_one(power)
    value = max(power, 1)
    if exponent >= 7:
        mantissa = value >> (exponent - 7)
    else:
        mantissa = value << (7 - exponent)
    return exponent, mantissa


def channel_from_words(est_lo, est_hi):
    """h[a][i] = (re, im) for antenna a and port i (0 to 7)."""
    channel = []
    for a in range(4):
        ports = []
        for word in (est_lo[a], est_hi[a]):
            for v in range(4):
                ports.append((field(word, 32 * v, 16), field(word, 32 * v + 16, 16)))
        channel.append(ports)
    return channel


def former(est_lo, est_hi, cov_word0):
    """36 Gram entries (re, im) from the four words of each estimate memory."""
    channel = channel_from_words(est_lo, est_hi)
    scales = []
    for a in range(4):
        exponent, mantissa = normalize(field(cov_word0, 32 * a, 32, signed=False))
        scales.append((reciprocal(mantissa), exponent + 4))
    entries = []
    for i, k in ENTRIES:
        total_re = 0
        total_im = 0
        for a in range(4):
            re_i, im_i = channel[a][i]
            re_k, im_k = channel[a][k]
            q_re = re_i * re_k + im_i * im_k
            q_im = re_i * im_k - im_i * re_k
            factor, shift = scales[a]
            total_re += (q_re * factor) >> shift
            total_im += (q_im * factor) >> shift
        entries.append((clamp(total_re, 24), clamp(total_im, 24)))
    return entries


def gram_word(entry):
    return put(entry[0], 0, 24) | put(entry[1], 24, 24)


# lanes

def round_half_up(value):
    return math.floor(value + 0.5)


WEIGHTS = [(round_half_up(2047 * math.cos(2 * math.pi * t / 32)),
            round_half_up(2047 * math.sin(2 * math.pi * t / 32))) for t in range(32)]


def beams(hypothesis):
    if hypothesis < 32:
        return hypothesis, None
    beam = 2 * (hypothesis - 32)
    return beam, (beam + 8) % 32


def beam_sums(gram, beam):
    """Accumulators S and C (re, im) of one weight path, 36 bits each."""
    total_s = 0
    total_c_re = 0
    total_c_im = 0
    for (i, k), (g_re, g_im) in zip(ENTRIES, gram):
        u_re, u_im = WEIGHTS[(beam * ((k % 4) - (i % 4))) % 32]
        p_re = (g_re * u_re - g_im * u_im) >> 11
        p_im = (g_re * u_im + g_im * u_re) >> 11
        if i == k:
            total_s = wrap(total_s + p_re, 36)
        elif (i < 4) == (k < 4):
            total_s = wrap(total_s + 2 * p_re, 36)
        else:
            total_c_re = wrap(total_c_re + p_re, 36)
            total_c_im = wrap(total_c_im + p_im, 36)
    return total_s, total_c_re, total_c_im


def cophase_real(c_re, c_im, n):
    """Re(j^n C)."""
    return (c_re, -c_im, -c_re, c_im)[n]


def log_metric(value):
    if value <= 0:
        return 0
    position = leading_one(value)
    if position >= 4:
        fraction = (value >> (position - 4)) & 15
    else:
        fraction = (value << (4 - position)) & 15
    return 16 * position + fraction


def lane_metrics(gram, hypothesis, cqi_offset):
    """Metrics M(0) .. M(3) of one hypothesis, 16-bit signed."""
    beam, second = beams(hypothesis)
    s, c_re, c_im = beam_sums(gram, beam)
    if second is None:
        return [wrap(log_metric(s + 2 * cophase_real(c_re, c_im, n)) - cqi_offset, 16)
                for n in range(4)]
    s2, c2_re, c2_im = beam_sums(gram, second)
    metrics = []
    for n in range(2):
        first_layer = log_metric(s + 2 * cophase_real(c_re, c_im, n))
        second_layer = log_metric(s2 - 2 * cophase_real(c2_re, c2_im, n))
        metrics.append(wrap(first_layer + second_layer - 2 * cqi_offset - 32, 16))
    return metrics + [0, 0]


def subband_metrics(gram, cqi_offset):
    return [lane_metrics(gram, h, cqi_offset) for h in range(HYPOTHESES)]


# selector

def rank_of(hypothesis):
    return 1 if hypothesis < 32 else 2


def best_choice(metrics):
    """(h, n, value) of the largest metric, ties to the lowest 4h + n."""
    best = None
    for h in range(HYPOTHESES):
        for n in range(4 if h < 32 else 2):
            value = metrics[h][n]
            if best is None or value > best[2]:
                best = (h, n, value)
    return best


def cqi(value, scale):
    return sum(1 for threshold in THRESHOLDS if value >= threshold * scale)


def subband_word(h, n, subband_cqi, metric):
    return put(h, 0, 6) | put(n, 6, 2) | put(subband_cqi, 8, 4) | put(metric, 16, 16)


def metric_word(metrics):
    word = 0
    for n in range(4):
        word |= put(metrics[n], 16 * n, 16)
    return word


def accumulate(sums, metrics):
    """Wideband sums after one more subband, saturating at 16 bits."""
    if sums is None:
        return [list(row) for row in metrics]
    return [[clamp(sums[h][n] + metrics[h][n], 16) for n in range(4)] for h in range(HYPOTHESES)]


def select(per_subband):
    """Selector over a whole search, per_subband[sb] = 48 x 4 metrics.

    Returns the wideband choice, the wideband sums and the subband results.
    """
    sums = None
    subbands = []
    for metrics in per_subband:
        sums = accumulate(sums, metrics)
        h, n, value = best_choice(metrics)
        subbands.append((h, n, cqi(value, rank_of(h)), value))
    h, n, value = best_choice(sums)
    rank = rank_of(h)
    wideband = (h, n, rank, cqi(value, len(per_subband) * rank), value)
    return wideband, sums, subbands


# report words

def report_word0(process, aperiodic, wideband, count, num_sb):
    h, n, rank, wideband_cqi, value = wideband
    return (put(process, 0, 2) | put(aperiodic, 2, 1) | put(rank - 1, 3, 1) | put(h, 4, 6)
            | put(n, 10, 2) | put(wideband_cqi, 12, 4) | put(count, 16, 16)
            | put(value, 32, 16) | put(num_sb, 48, 5))


def differential_code(subband_cqi, wideband_cqi):
    if subband_cqi < wideband_cqi:
        return 3
    return min(subband_cqi - wideband_cqi, 2)


def report_word1(subbands, wideband_cqi):
    word = 0
    for s, (_, _, subband_cqi, _) in enumerate(subbands):
        word |= put(differential_code(subband_cqi, wideband_cqi), 2 * s, 2)
    return word
