"""Bit-exact reference model of one grunion-stirc lane.

Every operation works on Python integers with the shifts, saturation and
order of the hardware, so that its outputs match the RTL bit for bit.
"""

TSC_BITS = [
    0x0970897,
    0x0B778B7,
    0x10EE90E,
    0x11ED11E,
    0x06B906B,
    0x13AC13A,
    0x29F629F,
    0x3BC4BBC,
]

BURST_BEATS = 156
TRAINING_START = 61
TAPS = 4
LAGS = 10
OFFSETS = 7
STATES = 16
TRELLIS_STEPS = 148
COV_FIRST = 4
COV_LAST = 25
REL_SHIFT = 4
BM_SHIFT = 3
BM_MAX = 511
PM_BITS = 13
PM_START = 512
C_BITS = 11
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def asr(value, shift):
    return value >> shift


def bitlen(value):
    return value.bit_length()


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def training_symbols(tsc):
    word = TSC_BITS[tsc]
    bits = [(word >> (25 - i)) & 1 for i in range(26)]
    return [1 - 2 * bit for bit in bits]


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a times the conjugate of b"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def unpack_beat(word):
    """four complex samples (branches 0 to 3) of one 96-bit beat"""
    samples = []
    for branch in range(4):
        field = (word >> (24 * branch)) & 0xFFFFFF
        real = wrap(field & 0xFFF, 12)
        imag = wrap(field >> 12, 12)
        samples.append((real, imag))
    return samples


def estimate(samples, tsc):
    """channel estimate at the best of seven timing offsets"""
    train = training_symbols(tsc)
    core = train[5:21]
    corr = [[(0, 0)] * LAGS for _ in range(4)]
    for branch in range(4):
        for lag in range(LAGS):
            acc_re = 0
            acc_im = 0
            for i in range(16):
                sample = samples[TRAINING_START + 2 + i + lag][branch]
                acc_re += core[i] * sample[0]
                acc_im += core[i] * sample[1]
            corr[branch][lag] = (acc_re, acc_im)

    best_energy = -1
    best_offset = 0
    for offset in range(OFFSETS):
        energy = 0
        for branch in range(4):
            for tap in range(TAPS):
                value = corr[branch][offset + tap]
                energy += abs(value[0]) + abs(value[1])
        if energy > best_energy:
            best_energy = energy
            best_offset = offset

    channel = [[(asr(corr[b][best_offset + k][0], 4), asr(corr[b][best_offset + k][1], 4))
                for k in range(TAPS)] for b in range(4)]
    return best_offset, channel


def known_symbol(train, index):
    """training symbol at burst position index, or None outside the training sequence"""
    position = index - TRAINING_START
    if 0 <= position < 26:
        return train[position]
    return None


def residuals(samples, tsc, offset, channel):
    """residual e_b[n] for n from COV_FIRST-1 to COV_LAST past the training start and delay"""
    train = training_symbols(tsc)
    delay = offset - 3
    result = {}
    for n_rel in range(COV_FIRST - 1, COV_LAST + 1):
        n = TRAINING_START + delay + n_rel
        row = []
        for branch in range(4):
            acc_re = samples[n][branch][0]
            acc_im = samples[n][branch][1]
            for tap in range(TAPS):
                symbol = known_symbol(train, n - delay - tap)
                acc_re -= symbol * channel[branch][tap][0]
                acc_im -= symbol * channel[branch][tap][1]
            row.append((sat(acc_re, 12), sat(acc_im, 12)))
        result[n] = row
    return result


def covariance(samples, tsc, offset, channel):
    """R0 (lag 0, lower triangle) and R1 (lag 1, full) of the residual"""
    delay = offset - 3
    error = residuals(samples, tsc, offset, channel)
    r0 = [[(0, 0)] * 4 for _ in range(4)]
    r1 = [[(0, 0)] * 4 for _ in range(4)]
    for n_rel in range(COV_FIRST, COV_LAST + 1):
        n = TRAINING_START + delay + n_rel
        now = error[n]
        before = error[n - 1]
        for p in range(4):
            for q in range(4):
                if q <= p:
                    prod = cmul_conj(now[p], now[q])
                    r0[p][q] = (r0[p][q][0] + prod[0], r0[p][q][1] + prod[1])
                prod = cmul_conj(now[p], before[q])
                r1[p][q] = (r1[p][q][0] + prod[0], r1[p][q][1] + prod[1])
    for p in range(4):
        r0[p][p] = (r0[p][p][0], 0)
    return r0, r1


def reciprocal(d_value):
    """16-bit normalised reciprocal and the shift that goes with it"""
    length = bitlen(d_value)
    mantissa = d_value << (15 - length)
    return (1 << 29) // mantissa, length


def divide(value, recip, length):
    """value over D in Q14, from the reciprocal"""
    return asr(value * recip, length)


def solve(r0, r1, channel, diag_load):
    """LDL decomposition of the 8 x 8 covariance, prefilter weights and whitened channel"""
    max_diag = max(r0[p][p][0] for p in range(4))
    norm = max(0, bitlen(max_diag) - 14)

    def element(i, j):
        if i < 4 and j < 4:
            value = r0[i][j]
        elif i >= 4 and j >= 4:
            value = r0[i - 4][j - 4]
        else:
            value = r1[j][i - 4]
            value = (value[0], -value[1])
        value = (asr(value[0], norm), asr(value[1], norm))
        if i == j:
            value = (value[0] + diag_load, 0)
        return (sat(value[0], 16), sat(value[1], 16))

    stacked = [[(0, 0)] * 5 for _ in range(8)]
    for k in range(5):
        for b in range(4):
            if k < TAPS:
                stacked[b][k] = channel[b][k]
            if k >= 1:
                stacked[4 + b][k] = channel[b][k - 1]

    m = [[(0, 0)] * 8 for _ in range(8)]
    d = [0] * 8
    recips = [(0, 0)] * 8

    def lower(i, k):
        recip, length = recips[k]
        value = m[i][k]
        return (sat(divide(value[0], recip, length), 16), sat(divide(value[1], recip, length), 16))

    for j in range(8):
        acc = [element(i, j) if i >= j else (0, 0) for i in range(8)]
        for k in range(j):
            l_jk = lower(j, k)
            for i in range(j, 8):
                prod = cmul_conj(m[i][k], l_jk)
                acc[i] = (sat(acc[i][0] - asr(prod[0], 14), 18), sat(acc[i][1] - asr(prod[1], 14), 18))
        d[j] = max(1, min(32767, acc[j][0]))
        recips[j] = reciprocal(d[j])
        for i in range(j + 1, 8):
            m[i][j] = acc[i]

    g = [stacked[i][1] for i in range(8)]
    z = [(0, 0)] * 8
    for i in range(8):
        acc = g[i]
        for k in range(i):
            prod = cmul(lower(i, k), z[k])
            acc = (sat(acc[0] - asr(prod[0], 14), 18), sat(acc[1] - asr(prod[1], 14), 18))
        z[i] = acc

    q = []
    for i in range(8):
        recip, length = recips[i]
        q.append((sat(divide(z[i][0], recip, length), 18), sat(divide(z[i][1], recip, length), 18)))

    w = [(0, 0)] * 8
    for i in reversed(range(8)):
        acc = q[i]
        for k in range(i + 1, 8):
            prod = cmul_conj(w[k], lower(k, i))
            acc = (sat(acc[0] - asr(prod[0], 14), 18), sat(acc[1] - asr(prod[1], 14), 18))
        w[i] = acc

    c_raw = []
    for k in range(5):
        acc_re = 0
        acc_im = 0
        for i in range(8):
            prod = cmul_conj(stacked[i][k], w[i])
            acc_re += prod[0]
            acc_im += prod[1]
        c_raw.append((acc_re, acc_im))

    peak = max(max(abs(v[0]), abs(v[1])) for v in c_raw)
    shift = max(-8, min(23, bitlen(peak) - C_BITS))
    c = [(sat(scale(v[0], shift), 12), sat(scale(v[1], shift), 12)) for v in c_raw]
    return {"norm": norm, "d": d, "w": w, "shift": shift, "c": c}


def scale(value, shift):
    if shift >= 0:
        return asr(value, shift)
    return value << -shift


def prefilter(samples, w, shift):
    """whitened stream y[n] = w^H x[n], x[n] = [r[n]; r[n-1]]"""
    stream = []
    for n in range(BURST_BEATS):
        acc_re = 0
        acc_im = 0
        for i in range(8):
            if i < 4:
                sample = samples[n][i]
            elif n > 0:
                sample = samples[n - 1][i - 4]
            else:
                sample = (0, 0)
            prod = cmul_conj(sample, w[i])
            acc_re += prod[0]
            acc_im += prod[1]
        stream.append((sat(scale(acc_re, shift), 16), sat(scale(acc_im, shift), 16)))
    return stream


def expected_table(c):
    """noise-free output for each of the 16 hypotheses with a[m] = +1; the other 16 are their negatives"""
    table = []
    for index in range(16):
        acc_re = c[0][0]
        acc_im = c[0][1]
        for k in range(1, 5):
            symbol = 1 - 2 * ((index >> (k - 1)) & 1)
            acc_re += symbol * c[k][0]
            acc_im += symbol * c[k][1]
        table.append((acc_re, acc_im))
    return table


def branch_metric(y, expect, negate):
    if negate:
        expect = (-expect[0], -expect[1])
    dist = abs(y[0] - expect[0]) + abs(y[1] - expect[1])
    return min(BM_MAX, asr(dist, BM_SHIFT))


def viterbi(stream, c, offset):
    """16-state Viterbi over 148 symbols, with a 3-bit reliability per decision"""
    delay = offset - 3
    table = expected_table(c)
    metric = [0 if state == 0 else PM_START for state in range(STATES)]
    survivors = []
    for step in range(TRELLIS_STEPS):
        index = step + delay
        y = stream[index] if 0 <= index < BURST_BEATS else (0, 0)
        new_metric = []
        bits = 0
        rels = []
        for state in range(STATES):
            newest = state & 1
            cands = []
            for oldest in range(2):
                prev = (state >> 1) | (oldest << 3)
                hyp = prev ^ 15 if newest else prev
                bm = branch_metric(y, table[hyp], newest == 1)
                cands.append(wrap(metric[prev] + bm, PM_BITS))
            diff = wrap(cands[0] - cands[1], PM_BITS)
            pick = 1 if diff > 0 else 0
            new_metric.append(cands[pick])
            bits |= pick << state
            rels.append(min(7, asr(abs(diff), REL_SHIFT)))
        metric = new_metric
        survivors.append((bits, rels))

    diff = wrap(metric[0] - metric[8], PM_BITS)
    state = 8 if diff > 0 else 0
    decisions = {}
    final_rel = min(7, asr(abs(diff), REL_SHIFT))
    for k in range(4):
        decisions[TRELLIS_STEPS - 1 - k] = ((state >> k) & 1, final_rel if k == 3 else 7)
    for step in range(TRELLIS_STEPS - 1, 3, -1):
        bits, rels = survivors[step]
        oldest = (bits >> state) & 1
        decisions[step - 4] = (oldest, rels[state])
        state = (state >> 1) | (oldest << 3)
    return [decisions[m] for m in DATA_SYMBOLS], survivors


def decision_words(header, decisions):
    """header word and 15 words of eight 4-bit decisions"""
    words = [header]
    for word_index in range(15):
        word = 0
        for slot in range(8):
            k = word_index * 8 + slot
            if k < len(decisions):
                bit, rel = decisions[k]
                word |= ((bit << 3) | rel) << (4 * slot)
        words.append(word)
    return words


def lane(beats, tsc, diag_load=16):
    """one burst through the lane: beats are the 156 sample beats, without the header"""
    samples = [unpack_beat(beat) for beat in beats]
    offset, channel = estimate(samples, tsc)
    r0, r1 = covariance(samples, tsc, offset, channel)
    solution = solve(r0, r1, channel, diag_load)
    stream = prefilter(samples, solution["w"], solution["shift"])
    decisions, survivors = viterbi(stream, solution["c"], offset)
    return {
        "offset": offset,
        "channel": channel,
        "r0": r0,
        "r1": r1,
        "solution": solution,
        "stream": stream,
        "survivors": survivors,
        "decisions": decisions,
    }


def header_word(carrier, tsc, offset, tag):
    return (tag << 16) | (offset << 12) | (tsc << 8) | carrier
