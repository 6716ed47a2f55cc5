"""Writes the Viterbi unit testbench's vectors from the lane model.

Each burst gives its offset, whitened channel, header, prefiltered stream, the
model's survivor words and the 16 decision words. Bursts come from the lane
model on normal bursts, from random streams and from corner cases.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import make_cases  # noqa: E402
import stirc_model as model  # noqa: E402

SEED = 20261221
LANE_BURSTS = 64
RANDOM_BURSTS = 24


def lane_burst(rng, index):
    tsc = int(rng.integers(0, 8))
    delay = int(rng.integers(-3, 4))
    amplitude = [500.0, 300.0, 120.0, 900.0, 60.0, 1500.0][index % 6]
    bits = make_cases.gsm_symbols(rng, tsc)
    wanted = make_cases.received(bits, make_cases.channel(rng, amplitude), delay)
    other_tsc = (tsc + 1 + int(rng.integers(0, 7))) % 8
    sir_db = float(rng.uniform(-3.0, 12.0))
    other_bits = make_cases.gsm_symbols(rng, other_tsc)
    other = make_cases.received(other_bits, make_cases.channel(rng, amplitude * 10 ** (-sir_db / 20)),
                                int(rng.integers(-3, 4)))
    noise = amplitude * 0.05 * (rng.normal(size=wanted.shape) + 1j * rng.normal(size=wanted.shape))
    samples = wanted + other + noise
    if index % 16 == 7:
        samples = 4 * samples
    beats = make_cases.pack(samples)
    result = model.lane(beats, tsc)
    return tsc, result["offset"], result["solution"]["c"], result["stream"]


def random_taps(rng, limit=2047):
    return [(int(rng.integers(-limit - 1, limit + 1)), int(rng.integers(-limit - 1, limit + 1)))
            for _ in range(5)]


def random_stream(rng, limit=32767):
    return [(int(rng.integers(-limit - 1, limit + 1)), int(rng.integers(-limit - 1, limit + 1)))
            for _ in range(model.BURST_BEATS)]


def clean_stream(rng, taps, delay):
    """noise-free output of the taps for random symbols"""
    symbols = [1 - 2 * int(b) for b in rng.integers(0, 2, model.BURST_BEATS)]
    stream = []
    for n in range(model.BURST_BEATS):
        re = 0
        im = 0
        for k in range(5):
            m = n - delay - k
            if 0 <= m < model.BURST_BEATS:
                re += symbols[m] * taps[k][0]
                im += symbols[m] * taps[k][1]
        stream.append((re, im))
    return stream


def corner_cases(rng):
    zero_taps = [(0, 0)] * 5
    zero_stream = [(0, 0)] * model.BURST_BEATS
    high_taps = [(-2048, -2048)] * 5
    low_taps = [(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048), (2047, -2048)]
    cases = []
    for offset in (0, 6):
        cases.append((offset, zero_taps, zero_stream))
        cases.append((offset, random_taps(rng), zero_stream))
        cases.append((offset, [random_taps(rng)[0]] + [(0, 0)] * 4, random_stream(rng)))
        cases.append((offset, zero_taps, random_stream(rng)))
        cases.append((offset, high_taps, [(int(rng.choice([-32768, 32767])), int(rng.choice([-32768, 32767])))
                                          for _ in range(model.BURST_BEATS)]))
        cases.append((offset, low_taps, random_stream(rng)))
        taps = random_taps(rng, 600)
        cases.append((offset, taps, clean_stream(rng, taps, offset - 3)))
        cases.append((offset, [(256, 0), (0, 0), (0, 0), (0, 0), (0, 0)],
                      [(0, int(v)) for v in rng.integers(-4000, 4000, model.BURST_BEATS)]))
        cases.append((offset, random_taps(rng, 63), random_stream(rng, 300)))
    for offset in range(1, 6):
        taps = random_taps(rng, 1000)
        cases.append((offset, taps, clean_stream(rng, taps, offset - 3)))
    return cases


def pack_taps(taps):
    word = 0
    for k, (re, im) in enumerate(taps):
        word |= (((im & 0xFFF) << 12) | (re & 0xFFF)) << (24 * k)
    return word


def pack_survivor(bits, rels):
    word = bits
    for state, rel in enumerate(rels):
        word |= rel << (16 + 3 * state)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/vit")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rng = np.random.default_rng(SEED)
    bursts = []
    for index in range(LANE_BURSTS):
        tsc, offset, taps, stream = lane_burst(rng, index)
        bursts.append(("lane", tsc, offset, taps, stream))
    for _ in range(RANDOM_BURSTS):
        bursts.append(("random", int(rng.integers(0, 8)), int(rng.integers(0, 7)), random_taps(rng),
                       random_stream(rng)))
    for offset, taps, stream in corner_cases(rng):
        bursts.append(("corner", int(rng.integers(0, 8)), offset, taps, stream))

    files = {name: [] for name in ("offset", "whitened", "header", "stream", "survivor", "word")}
    kinds = {}
    for index, (kind, tsc, offset, taps, stream) in enumerate(bursts):
        carrier = int(rng.integers(0, 128))
        tag = int(rng.integers(0, 1 << 16))
        header = model.header_word(carrier, tsc, offset, tag)
        decisions, survivors = model.viterbi(stream, taps, offset)
        words = model.decision_words(header, decisions)
        files["offset"].append(f"{offset:x}")
        files["whitened"].append(f"{pack_taps(taps):030x}")
        files["header"].append(f"{header:08x}")
        files["stream"].extend(f"{((im & 0xFFFF) << 16) | (re & 0xFFFF):08x}" for re, im in stream)
        files["survivor"].extend(f"{pack_survivor(bits, rels):016x}" for bits, rels in survivors)
        files["word"].extend(f"{word:08x}" for word in words)
        kinds[kind] = kinds.get(kind, 0) + 1

    note = "// generated by tests/unit/gen_lane_viterbi.py from the lane model\n"
    for name, lines in files.items():
        (out / f"{name}.hex").write_text(note + "\n".join(lines) + "\n")
    (out / "count.hex").write_text(note + f"{len(bursts):x}\n")
    print(f"{len(bursts)} bursts: " + ", ".join(f"{n} {k}" for k, n in kinds.items()))


if __name__ == "__main__":
    main()
