"""Writes input and expected vectors for the solver's unit testbench from the lane model.

Each input line holds {covariance entries 25..0, channel, diag_load}, each expected line
{drain state, whitened, shift (8 bits), weights}, as hex. The drain state is the low 114 bits
of the whitened channel's register while the whitened sums drain, before the scale overwrites
it: reciprocals 0 to 3, each {length, reciprocal}, above the divider's {remainder, mantissa,
count} from the division of D[7]. Most cases come from bursts through the lane model; the
rest are chosen to reach the clamps and saturation points of the solver.
"""

import argparse
import builtins
import linecache
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import make_cases  # noqa: E402
import stirc_model as model  # noqa: E402

SEED = 20261221

hits = {}


def count(name):
    hits[name] = hits.get(name, 0) + 1


def site_names():
    """solver line number of each saturation point"""
    lines = linecache.getlines(model.__file__)
    names = {}
    substitution = 0
    for number, text in enumerate(lines, start=1):
        if "return (sat(value[0], 16)" in text:
            names[number] = "element sat16"
        elif "sat(divide(value[0], recip, length), 16)" in text:
            names[number] = "L sat16"
        elif "acc[i] = (sat(acc[i][0]" in text:
            names[number] = "decomposition sat18"
        elif "acc = (sat(acc[0] - asr(prod[0], 14), 18)" in text:
            names[number] = "z sat18" if substitution == 0 else "w sat18"
            substitution += 1
        elif "q.append((sat(divide(" in text:
            names[number] = "q sat18"
        elif "sat(scale(v[0], shift), 12)" in text:
            names[number] = "c sat12"
    return names


SITES = site_names()
plain_sat = model.sat


def traced_sat(value, bits):
    result = plain_sat(value, bits)
    if result != value:
        frame = sys._getframe(1)
        while frame is not None and frame.f_code.co_filename != model.__file__:
            frame = frame.f_back
        if frame is not None:
            count(SITES.get(frame.f_lineno, f"other sat{bits}"))
    return result


def traced_max(*args, **kwargs):
    in_solve = sys._getframe(1).f_code.co_name == "solve"
    if in_solve and len(args) == 2 and args[0] == 1 and isinstance(args[1], int) and args[1] < 1:
        count("D clamped low")
    return builtins.max(*args, **kwargs)


def traced_min(*args, **kwargs):
    in_solve = sys._getframe(1).f_code.co_name == "solve"
    if in_solve and len(args) == 2 and args[0] == 32767 and isinstance(args[1], int) and args[1] > 32767:
        count("D clamped high")
    return builtins.min(*args, **kwargs)


model.sat = traced_sat
model.max = traced_max
model.min = traced_min


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def pack_inputs(r0, r1, channel, diag_load):
    entries = []
    for p in range(4):
        for q in range(p + 1):
            entries.append(r0[p][q])
    for p in range(4):
        for q in range(4):
            entries.append(r1[p][q])
    word = 0
    for index, (re, im) in enumerate(entries):
        word |= ((wrap(im, 30) << 30) | wrap(re, 30)) << (60 * index)
    packed_channel = 0
    for b in range(4):
        for k in range(4):
            re, im = channel[b][k]
            packed_channel |= ((wrap(im, 12) << 12) | wrap(re, 12)) << (24 * (b * 4 + k))
    value = (word << (384 + 8)) | (packed_channel << 8) | diag_load
    return f"{value:0488x}"


def drain_state(d):
    state = 0
    for i in range(4):
        recip, length = model.reciprocal(d[i])
        state |= ((length << 16) | recip) << (34 + 20 * i)
    # the restoring division leaves 2^29 mod the mantissa, with its count at 0
    mantissa = d[7] << (15 - model.bitlen(d[7]))
    state |= (((1 << 29) % mantissa) << 19) | (mantissa << 4)
    return state


def pack_expected(solution):
    weights = 0
    for i, (re, im) in enumerate(solution["w"]):
        weights |= ((wrap(im, 18) << 18) | wrap(re, 18)) << (36 * i)
    whitened = 0
    for k, (re, im) in enumerate(solution["c"]):
        whitened |= ((wrap(im, 12) << 12) | wrap(re, 12)) << (24 * k)
    value = (drain_state(solution["d"]) << 416) | (whitened << (288 + 8)) | (wrap(solution["shift"], 8) << 288) | weights
    return f"{value:0133x}"


def burst_case(rng, index):
    tsc = int(rng.integers(0, 8))
    amplitude = [500.0, 300.0, 120.0, 900.0, 40.0, 2000.0, 8.0][index % 7]
    bits = make_cases.gsm_symbols(rng, tsc)
    delay = int(rng.integers(-3, 4))
    wanted = make_cases.received(bits, make_cases.channel(rng, amplitude), delay)
    other_tsc = (tsc + 1 + int(rng.integers(0, 7))) % 8
    sir_db = float(rng.uniform(-5.0, 15.0))
    other_bits = make_cases.gsm_symbols(rng, other_tsc)
    other = make_cases.received(other_bits, make_cases.channel(rng, amplitude * 10 ** (-sir_db / 20)),
                                int(rng.integers(-3, 4)))
    noise = amplitude * float(rng.uniform(0.01, 0.3)) * (rng.normal(size=wanted.shape)
                                                       + 1j * rng.normal(size=wanted.shape))
    samples = wanted + other + noise
    if index % 11 == 5:
        samples = 4 * samples
    beats = make_cases.pack(samples)
    diag_load = 16 if index % 3 == 0 else int(rng.integers(0, 256))
    result = model.lane(beats, tsc, diag_load)
    return result["r0"], result["r1"], result["channel"], diag_load


def random_entry(rng, limit):
    return (int(rng.integers(-limit, limit)), int(rng.integers(-limit, limit)))


def matrix_case(rng, diag_limit, off_limit, channel_limit, junk_imag=True):
    r0 = [[(0, 0)] * 4 for _ in range(4)]
    r1 = [[(0, 0)] * 4 for _ in range(4)]
    for p in range(4):
        for q in range(p + 1):
            if p == q:
                imag = int(rng.integers(-(1 << 29), 1 << 29)) if junk_imag else 0
                r0[p][q] = (int(rng.integers(0, diag_limit + 1)), imag)
            else:
                r0[p][q] = random_entry(rng, off_limit)
        for q in range(4):
            r1[p][q] = random_entry(rng, off_limit)
    channel = [[random_entry(rng, channel_limit) for _ in range(4)] for _ in range(4)]
    channel = [[(max(-2048, min(2047, re)), max(-2048, min(2047, im))) for re, im in row] for row in channel]
    return r0, r1, channel


def corner_cases(rng):
    zero = [[(0, 0)] * 4 for _ in range(4)]
    no_channel = [[(0, 0)] * 4 for _ in range(4)]
    top = (1 << 29) - 1
    cases = []
    for diag_load in (0, 16, 255):
        cases.append((zero, zero, no_channel, diag_load))
    for diag_load in (0, 1, 16):
        _, _, channel = matrix_case(rng, 0, 1, 2048)
        cases.append((zero, zero, channel, diag_load))
    # largest magnitudes everywhere
    for sign in (1, -1):
        r0 = [[(top, 0) if p == q else (sign * top, -sign * top) for q in range(4)] for p in range(4)]
        r1 = [[(-(1 << 29) if sign > 0 else top, sign * top) for q in range(4)] for p in range(4)]
        channel = [[(2047, -2048) if (b + k) % 2 else (-2048, 2047) for k in range(4)] for b in range(4)]
        cases.append((r0, r1, channel, 255))
        cases.append((r0, r1, channel, 0))
    for _ in range(4):
        r0, r1, channel = matrix_case(rng, top, 1 << 29, 2048)
        cases.append((r0, r1, channel, int(rng.integers(0, 256))))
    # indefinite matrices with small diagonals: D clamps, L, z, q and w saturate
    for _ in range(24):
        r0, r1, channel = matrix_case(rng, 1 << int(rng.integers(4, 28)), 1 << int(rng.integers(10, 29)), 2048)
        cases.append((r0, r1, channel, int(rng.integers(0, 4))))
    # no normalization, elements saturate at 16 bits
    for _ in range(8):
        r0, r1, channel = matrix_case(rng, 1 << 13, 1 << 17, 2048)
        cases.append((r0, r1, channel, int(rng.integers(0, 256))))
    # tiny channels for the lower shift clamp
    for _ in range(6):
        r0, r1, channel = matrix_case(rng, 1 << 24, 1 << 20, 2, junk_imag=False)
        cases.append((r0, r1, channel, 16))
    # strong diagonal: large weights and the largest whitened sums
    for _ in range(6):
        r0, r1, channel = matrix_case(rng, 1 << 14, 1 << 6, 2048)
        r0 = [[(1, 0) if p == q else (0, 0) for q in range(4)] for p in range(4)]
        cases.append((r0, [[(0, 0)] * 4 for _ in range(4)], channel, 1))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/solve")
    parser.add_argument("--bursts", type=int, default=160)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rng = np.random.default_rng(SEED)
    cases = corner_cases(rng)
    corner_count = len(cases)
    for index in range(args.bursts):
        cases.append(burst_case(rng, index))

    inputs = []
    expected = []
    shifts = {}
    for r0, r1, channel, diag_load in cases:
        solution = model.solve(r0, r1, channel, diag_load)
        shifts[solution["shift"]] = shifts.get(solution["shift"], 0) + 1
        inputs.append(pack_inputs(r0, r1, channel, diag_load))
        expected.append(pack_expected(solution))

    (out / "solve_inputs.hex").write_text("\n".join(inputs) + "\n")
    (out / "solve_expected.hex").write_text("\n".join(expected) + "\n")
    (out / "solve_count.txt").write_text(f"{len(cases)}\n")
    print(f"{len(cases)} cases ({corner_count} corner, {args.bursts} from bursts)")
    for name in sorted(hits):
        print(f"  {name}: {hits[name]}")
    print("  shifts: " + " ".join(f"{s}:{n}" for s, n in sorted(shifts.items())))


if __name__ == "__main__":
    main()
