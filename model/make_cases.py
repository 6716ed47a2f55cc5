"""Writes the bench's vectors to tests/cases/ from the lane model.

Bursts are normal bursts through random four-tap channels on four branches,
with a co-channel interferer on another training sequence and white noise.
"""

import argparse
import pathlib

import numpy as np

import stirc_model as model

BURSTS = 16
SEED = 20261220


def gsm_symbols(rng, tsc):
    bits = np.zeros(model.BURST_BEATS, dtype=int)
    bits[3:61] = rng.integers(0, 2, 58)
    train = [(1 - s) // 2 for s in model.training_symbols(tsc)]
    bits[61:87] = train
    bits[87:145] = rng.integers(0, 2, 58)
    bits[148:] = rng.integers(0, 2, model.BURST_BEATS - 148)
    return bits


def channel(rng, amplitude, profile=(1.0, 0.7, 0.4, 0.2)):
    profile = np.array(profile)
    taps = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
    return amplitude * taps * profile / np.sqrt(2)


def received(bits, taps, delay):
    symbols = 1 - 2 * bits
    out = np.zeros((model.BURST_BEATS, 4), dtype=complex)
    for n in range(model.BURST_BEATS):
        for k in range(4):
            m = n - delay - k
            if 0 <= m < model.BURST_BEATS:
                out[n] += taps[:, k] * symbols[m]
    return out


def pack(samples):
    beats = []
    for n in range(model.BURST_BEATS):
        word = 0
        for branch in range(4):
            re = int(np.clip(np.round(samples[n, branch].real), -2048, 2047)) & 0xFFF
            im = int(np.clip(np.round(samples[n, branch].imag), -2048, 2047)) & 0xFFF
            word |= ((im << 12) | re) << (24 * branch)
        beats.append(word)
    return beats


def make_burst(rng, index, tsc_table):
    carrier = int(rng.integers(0, 128))
    tsc = tsc_table[carrier]
    tag = 0x1000 + index
    delay = int(rng.integers(-3, 4))
    amplitude = [500.0, 300.0, 120.0, 900.0][index % 4]
    bits = gsm_symbols(rng, tsc)
    wanted = received(bits, channel(rng, amplitude), delay)
    other_tsc = (tsc + 1 + int(rng.integers(0, 7))) % 8
    sir_db = float(rng.uniform(0.0, 10.0))
    other_bits = gsm_symbols(rng, other_tsc)
    other = received(other_bits, channel(rng, amplitude * 10 ** (-sir_db / 20)), int(rng.integers(-3, 4)))
    noise = amplitude * 0.05 * (rng.normal(size=wanted.shape) + 1j * rng.normal(size=wanted.shape))
    if index == BURSTS - 1:
        samples = np.zeros_like(wanted)
    elif index == BURSTS - 2:
        samples = 4 * (wanted + other)
    else:
        samples = wanted + other + noise
    beats = pack(samples)
    result = model.lane(beats, tsc)
    header = model.header_word(carrier, tsc, result["offset"], tag)
    words = model.decision_words(header, result["decisions"])
    sent = [int(bits[m]) for m in model.DATA_SYMBOLS]
    errors = sum(int(d[0] != s) for d, s in zip(result["decisions"], sent))
    head_beat = (tag << 16) | carrier
    return head_beat, beats, words, errors, delay, result["offset"], sir_db


STRESS_SEED = 20261221
STRESS_POOL = 700
STRESS_TRIES = 200
SINGLE_PATH = (1.0, 0.0, 0.0, 0.0)


def path_differences(stream, c, offset):
    """metric difference of the traced state at each data decision, and the final difference"""
    delay = offset - 3
    table = model.expected_table(c)
    metric = [0 if state == 0 else model.PM_START for state in range(model.STATES)]
    steps = []
    for step in range(model.TRELLIS_STEPS):
        index = step + delay
        y = stream[index] if 0 <= index < model.BURST_BEATS else (0, 0)
        new_metric = []
        bits = 0
        differences = []
        for state in range(model.STATES):
            newest = state & 1
            cands = []
            for oldest in range(2):
                prev = (state >> 1) | (oldest << 3)
                hyp = prev ^ 15 if newest else prev
                bm = model.branch_metric(y, table[hyp], newest == 1)
                cands.append(model.wrap(metric[prev] + bm, model.PM_BITS))
            difference = model.wrap(cands[0] - cands[1], model.PM_BITS)
            pick = 1 if difference > 0 else 0
            new_metric.append(cands[pick])
            bits |= pick << state
            differences.append(difference)
        metric = new_metric
        steps.append((bits, differences))
    final = model.wrap(metric[0] - metric[8], model.PM_BITS)
    state = 8 if final > 0 else 0
    traced = []
    for step in range(model.TRELLIS_STEPS - 1, 3, -1):
        bits, differences = steps[step]
        if step - 4 in model.DATA_SYMBOLS:
            traced.append((state, differences[state]))
        state = (state >> 1) | (((bits >> state) & 1) << 3)
    return traced, final


def whitened_peaks(result):
    """the unscaled whitened channel, whose largest part sets the shift"""
    channel = result["channel"]
    w = result["solution"]["w"]
    values = []
    for k in range(5):
        acc_re = 0
        acc_im = 0
        for i in range(8):
            branch = i % 4
            tap = k if i < 4 else k - 1
            if 0 <= tap < model.TAPS:
                prod = model.cmul_conj(channel[branch][tap], w[i])
                acc_re += prod[0]
                acc_im += prod[1]
        values.append((acc_re, acc_im))
    return values


def stress_burst(rng, tsc_table, amplitude, noise, sir_db, delay, load, profile=(1.0, 0.7, 0.4, 0.2)):
    carrier = int(rng.integers(0, 128))
    tsc = tsc_table[carrier]
    bits = gsm_symbols(rng, tsc)
    samples = received(bits, channel(rng, amplitude, profile), delay)
    if sir_db is not None:
        other_tsc = (tsc + 1 + int(rng.integers(0, 7))) % 8
        other_bits = gsm_symbols(rng, other_tsc)
        other_taps = channel(rng, amplitude * 10 ** (-sir_db / 20))
        samples = samples + received(other_bits, other_taps, int(rng.integers(-3, 4)))
    samples = samples + amplitude * noise * (rng.normal(size=samples.shape) + 1j * rng.normal(size=samples.shape))
    beats = pack(samples)
    result = model.lane(beats, tsc, load)
    traced, final = path_differences(result["stream"], result["solution"]["c"], result["offset"])
    lengths = sorted((model.bitlen(abs(part)) for value in whitened_peaks(result) for part in value), reverse=True)
    return {
        "carrier": carrier,
        "beats": beats,
        "load": load,
        "words": model.decision_words(model.header_word(carrier, tsc, result["offset"], 0), result["decisions"]),
        "offset": result["offset"],
        "shift": result["solution"]["shift"],
        "norm": result["solution"]["norm"],
        "peak": lengths[0],
        "unique": lengths[1] < lengths[0],
        "next": lengths[1],
        "saturated": sum(int(abs(d) >= 128) for _, d in traced),
        "edge": {state for state, d in traced if d == -128},
        "text": f"amplitude {amplitude:7.1f} noise {noise:5.2f} sir {'none' if sir_db is None else f'{sir_db:+5.1f}'} "
                f"delay {delay:+d} load {load:3d}",
    }


def stress_set(tsc_table):
    """bursts that reach the clamps, saturation points and rare metric differences"""
    rng = np.random.default_rng(STRESS_SEED)
    chosen = []

    # every offset, with a strong interferer at the extremes
    for delay in range(-3, 4):
        sir = -3.0 if abs(delay) == 3 else 6.0
        chosen.append(stress_burst(rng, tsc_table, 700.0, 0.3, sir, delay, 16))

    # full scale and tiny signals
    chosen.append(stress_burst(rng, tsc_table, 3000.0, 0.0, None, 0, 16))
    chosen.append(stress_burst(rng, tsc_table, 2500.0, 0.02, 0.0, 1, 16))
    chosen.append(stress_burst(rng, tsc_table, 12.0, 1.0, None, -1, 16))
    chosen.append(stress_burst(rng, tsc_table, 30.0, 0.8, 3.0, 2, 16))
    chosen.append(stress_burst(rng, tsc_table, 3.0, 2.0, None, 0, 16))

    # the widest whitened channel, whose peak needs 31 bits
    for _ in range(16):
        burst = stress_burst(rng, tsc_table, float(rng.uniform(2800.0, 4000.0)), 0.0, None, int(rng.integers(-3, 4)), 16)
        if burst["shift"] >= 20:
            chosen.append(burst)
            break

    # loading values other than the reset value
    for load, amplitude, noise in [(0, 400.0, 0.0), (1, 60.0, 0.5), (0x7F, 900.0, 1.2), (0x80, 20.0, 0.02), (0xFF, 1500.0, 0.0)]:
        chosen.append(stress_burst(rng, tsc_table, amplitude, noise, 4.0, int(rng.integers(-3, 4)), load))

    # a pool searched for a single largest part of each length, and for a difference of
    # exactly -128 at each state, the one value whose reliability saturates through the
    # rounding carry
    peaks = {burst["peak"] for burst in chosen if burst["unique"]}
    edges = set().union(*(burst["edge"] for burst in chosen))
    for _ in range(STRESS_POOL):
        if rng.integers(0, 2):
            amplitude = float(np.exp(rng.uniform(np.log(0.5), np.log(3500.0))))
            noise = float(rng.choice([0.0, 0.01, 0.1, 0.5, 2.0, 10.0, 40.0]))
            load = int(rng.choice([0, 1, 16, 0x80, 0xFF]))
        else:
            amplitude = float(rng.uniform(200.0, 900.0))
            noise = float(rng.uniform(1.0, 4.0))
            load = 16
        burst = stress_burst(rng, tsc_table, amplitude, noise, None, int(rng.integers(-3, 4)), load)
        if (burst["unique"] and burst["peak"] not in peaks) or not burst["edge"] <= edges:
            if burst["unique"]:
                peaks.add(burst["peak"])
            edges |= burst["edge"]
            chosen.append(burst)

    # a single path whose 31-bit peak is at least three bits above every other part, so
    # that the top bit alone sets the shift
    for _ in range(STRESS_TRIES):
        burst = stress_burst(rng, tsc_table, float(rng.uniform(3500.0, 4000.0)), 0.01, None, int(rng.integers(-3, 4)), 16,
                             SINGLE_PATH)
        if burst["peak"] == 31 and burst["next"] <= 28:
            chosen.append(burst)
            break
    else:
        raise SystemExit("no single-path burst with a clear 31-bit peak")
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rng = np.random.default_rng(SEED)
    tsc_table = [int(t) for t in rng.integers(0, 8, 128)]
    burst_lines = []
    decision_lines = []
    summary = []
    for index in range(BURSTS):
        head, beats, words, errors, delay, offset, sir = make_burst(rng, index, tsc_table)
        burst_lines.append(f"{head:024x}")
        burst_lines.extend(f"{beat:024x}" for beat in beats)
        decision_lines.extend(f"{word:08x}" for word in words)
        summary.append(f"burst {index:2d} delay {delay:+d} offset {offset} sir {sir:4.1f} dB bit errors {errors}")

    note = "// generated by model/make_cases.py from the lane model; do not edit\n"
    (out / "tsc_table.hex").write_text(note + "\n".join(f"{t:x}" for t in tsc_table) + "\n")
    (out / "bursts.hex").write_text(note + "\n".join(burst_lines) + "\n")
    (out / "decisions.hex").write_text(note + "\n".join(decision_lines) + "\n")
    (out / "summary.txt").write_text("generated by model/make_cases.py\n" + "\n".join(summary) + "\n")
    print("\n".join(summary))

    stress = stress_set(tsc_table)
    stress_lines = []
    stress_words = []
    stress_summary = []
    for index, burst in enumerate(stress):
        stress_lines.append(f"{(0x3000 + index) << 16 | burst['carrier']:024x}")
        stress_lines.extend(f"{beat:024x}" for beat in burst["beats"])
        stress_words.extend(f"{word:08x}" for word in burst["words"])
        edge = " ".join(str(state) for state in sorted(burst["edge"]))
        stress_summary.append(f"stress {index:2d} {burst['text']} offset {burst['offset']} shift {burst['shift']:+3d} "
                              f"norm {burst['norm']:2d} peak {burst['peak']:2d}{'' if burst['unique'] else ' shared'} saturated {burst['saturated']:3d} edge {edge}")
    (out / "stress_bursts.hex").write_text(note + "\n".join(stress_lines) + "\n")
    (out / "stress_decisions.hex").write_text(note + "\n".join(stress_words) + "\n")
    (out / "stress_loads.hex").write_text(note + "\n".join(f"{burst['load']:02x}" for burst in stress) + "\n")
    (out / "stress_summary.txt").write_text("generated by model/make_cases.py\n" + "\n".join(stress_summary) + "\n")
    print("\n".join(stress_summary))


if __name__ == "__main__":
    main()
