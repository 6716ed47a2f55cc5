"""Writes the vectors of the estimator and MAC array unit testbenches from the lane model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import stirc_model as model  # noqa: E402

SEED = 20261221
RANDOM_BURSTS = 24


def read_hex(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            lines.append(int(line, 16))
    return lines


def bench_bursts():
    """the sixteen bursts of the lane bench, with their training codes"""
    cases = ROOT / "tests" / "cases"
    table = read_hex(cases / "tsc_table.hex")
    words = read_hex(cases / "bursts.hex")
    bursts = []
    for index in range(len(words) // 157):
        head = words[index * 157]
        beats = words[index * 157 + 1:(index + 1) * 157]
        bursts.append((beats, table[head & 0x7F]))
    return bursts


def pack_beats(samples):
    beats = []
    for row in samples:
        word = 0
        for branch, (re, im) in enumerate(row):
            word |= (((im & 0xFFF) << 12) | (re & 0xFFF)) << (24 * branch)
        beats.append(word)
    return beats


def pack_channel(channel):
    word = 0
    for b in range(4):
        for k in range(4):
            re, im = channel[b][k]
            word |= (((im & 0xFFF) << 12) | (re & 0xFFF)) << (24 * (b * 4 + k))
    return word


def pack_weights(weights):
    word = 0
    for i, (re, im) in enumerate(weights):
        word |= (((im & 0x3FFFF) << 18) | (re & 0x3FFFF)) << (36 * i)
    return word


def random_samples(rng, low=-2048, high=2047):
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(4)] for _ in range(156)]


def training_burst(rng, tsc, delay, amplitude):
    """known symbols through a random four-tap channel at a given delay"""
    symbols = [rng.choice((1, -1)) for _ in range(156)]
    for i, symbol in enumerate(model.training_symbols(tsc)):
        symbols[61 + i] = symbol
    taps = [[(rng.gauss(0, amplitude), rng.gauss(0, amplitude)) for _ in range(4)] for _ in range(4)]
    samples = []
    for n in range(156):
        row = []
        for b in range(4):
            re = rng.gauss(0, amplitude * 0.05)
            im = rng.gauss(0, amplitude * 0.05)
            for k in range(4):
                m = n - delay - k
                if 0 <= m < 156:
                    re += taps[b][k][0] * symbols[m]
                    im += taps[b][k][1] * symbols[m]
            row.append((max(-2048, min(2047, round(re))), max(-2048, min(2047, round(im)))))
        samples.append(row)
    return samples


def random_weights(rng, bits=18):
    top = (1 << (bits - 1)) - 1
    return [(rng.randint(-top - 1, top), rng.randint(-top - 1, top)) for _ in range(8)]


def random_channel(rng):
    return [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)] for _ in range(4)]


def build_cases():
    rng = random.Random(SEED)
    cases = []

    # bench bursts with the lane's own estimate and solution
    for beats, tsc in bench_bursts():
        samples = [model.unpack_beat(beat) for beat in beats]
        offset, channel = model.estimate(samples, tsc)
        r0, r1 = model.covariance(samples, tsc, offset, channel)
        solution = model.solve(r0, r1, channel, 16)
        cases.append((samples, tsc, offset, channel, solution["w"], solution["shift"]))

    # every timing offset from the estimator
    for delay in range(-3, 4):
        tsc = rng.randrange(8)
        samples = training_burst(rng, tsc, delay, 300.0)
        offset, channel = model.estimate(samples, tsc)
        cases.append((samples, tsc, offset, channel, random_weights(rng, 12), rng.randint(-8, 23)))

    # random samples, random inputs to the MAC array, every forced offset
    for index in range(RANDOM_BURSTS):
        tsc = rng.randrange(8)
        samples = random_samples(rng)
        if index % 3 == 0:
            offset, channel = model.estimate(samples, tsc)
        else:
            offset, channel = index % 7, random_channel(rng)
        shift = [-8, 23, rng.randint(-8, 23)][index % 3]
        cases.append((samples, tsc, offset, channel, random_weights(rng), shift))

    # full scale: largest magnitudes, saturated residuals and outputs
    for tsc in (0, 7):
        samples = [[(-2048, -2048)] * 4 for _ in range(156)]
        cases.append((samples, tsc, 3, [[(2047, 2047)] * 4] * 4, [(-131072, -131072)] * 8, -8))
        samples = [[(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)] for _ in range(156)]
        cases.append((samples, tsc, 6, [[(-2048, 2047)] * 4] * 4, [(131071, -131072)] * 8, 23))

    # the largest correlation magnitudes at one lag
    for tsc in (2, 5):
        core = model.training_symbols(tsc)[5:21]
        samples = random_samples(rng, -100, 100)
        for i in range(16):
            value = -2048 if core[i] > 0 else 2047
            samples[63 + i + 4] = [(value, value)] * 4
        offset, channel = model.estimate(samples, tsc)
        cases.append((samples, tsc, offset, channel, random_weights(rng), 0))

    # equal energies at every offset, so the first offset must win
    samples = [[(5, -3)] * 4 for _ in range(156)]
    offset, channel = model.estimate(samples, 1)
    cases.append((samples, 1, offset, channel, random_weights(rng), 4))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "mac"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = build_cases()
    beats_lines = []
    estimate_lines = []
    input_lines = []
    cov_lines = []
    stream_lines = []
    offsets = set()
    saturated_residual = False
    saturated_stream = False
    for samples, tsc, offset, channel, weights, shift in cases:
        beats = pack_beats(samples)
        beats_lines.extend(f"{beat:024x}" for beat in beats)

        best, estimate = model.estimate(samples, tsc)
        offsets.add(best)
        estimate_lines.append(f"{(best << 384) | pack_channel(estimate):097x}")

        word = (tsc << 684) | (offset << 680) | ((shift & 0xFF) << 672)
        word |= (pack_channel(channel) << 288) | pack_weights(weights)
        input_lines.append(f"{word:0172x}")

        error = model.residuals(samples, tsc, offset, channel)
        saturated_residual |= any(abs(v) >= 2047 for row in error.values() for e in row for v in e)
        r0, r1 = model.covariance(samples, tsc, offset, channel)
        entries = [r0[p][q] for p in range(4) for q in range(p + 1)]
        entries += [r1[p][q] for p in range(4) for q in range(4)]
        for re, im in entries:
            assert -(1 << 29) <= re < (1 << 29) and -(1 << 29) <= im < (1 << 29)
            cov_lines.append(f"{((im & 0x3FFFFFFF) << 30) | (re & 0x3FFFFFFF):015x}")

        stream = model.prefilter(samples, weights, shift)
        saturated_stream |= any(abs(v) >= 32767 for y in stream for v in y)
        stream_lines.extend(f"{((im & 0xFFFF) << 16) | (re & 0xFFFF):08x}" for re, im in stream)

    assert offsets == set(range(7)), offsets
    assert saturated_residual and saturated_stream

    note = "// generated by tests/unit/gen_lane_mac.py from the lane model\n"
    (out / "count.hex").write_text(note + f"{len(cases):x}\n")
    (out / "beats.hex").write_text(note + "\n".join(beats_lines) + "\n")
    (out / "estimate.hex").write_text(note + "\n".join(estimate_lines) + "\n")
    (out / "mac_inputs.hex").write_text(note + "\n".join(input_lines) + "\n")
    (out / "covariance.hex").write_text(note + "\n".join(cov_lines) + "\n")
    (out / "stream.hex").write_text(note + "\n".join(stream_lines) + "\n")
    print(f"{len(cases)} cases, estimator offsets {sorted(offsets)}")


if __name__ == "__main__":
    main()
