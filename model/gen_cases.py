#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py: test case generator for the beam_refine testbench
# -----------------------------------------------------------------------------

import argparse
import bisect
import pathlib
import sys

import numpy

import beam_refine_model as model

CASES_DIR   = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE  = (-2048, 2047)
RESULTS     = 2
SWEEP_CASES = 9
CARRY_CASES = 4


# -----------------------------------------------------------------------------
# Stimulus construction
# -----------------------------------------------------------------------------

def quantize(values):
    return [(int(numpy.clip(numpy.rint(x.real), -2048, 2047)),
             int(numpy.clip(numpy.rint(x.imag), -2048, 2047))) for x in values]


def steering(angle):
    return numpy.exp(1j * numpy.pi * numpy.arange(model.ELEMENTS) * numpy.sin(angle))


def channel(rng, count, strong=500.0, weak=150.0, noise=60.0):
    main = steering(rng.uniform(-1.2, 1.2))
    second = steering(rng.uniform(-1.2, 1.2))
    samples = []
    for _ in range(count):
        gains = (rng.normal(size=2) + 1j * rng.normal(size=2)) / numpy.sqrt(2)
        noise_part = (rng.normal(size=model.ELEMENTS)
                      + 1j * rng.normal(size=model.ELEMENTS)) * noise
        samples.append(quantize(strong * gains[0] * main + weak * gains[1] * second + noise_part))
    return samples, main


def random_codebook(rng):
    words = rng.integers(0, 1 << 32, size=(model.CODEWORDS, 4), dtype=numpy.uint64)
    return [sum(int(part) << (32 * q) for q, part in enumerate(row)) for row in words]


def direction_phases(direction):
    states = numpy.rint(numpy.angle(direction) * model.PHASE_STATES / (2 * numpy.pi))
    return [int(p) % model.PHASE_STATES for p in states]


def place_near(rng, codebook, direction, count):
    base = direction_phases(direction)
    indices = rng.choice(model.CODEWORDS, size=count, replace=False)
    for index in indices:
        offset = int(rng.integers(0, model.PHASE_STATES))
        steps = rng.integers(-1, 2, size=model.ELEMENTS)
        phases = [(p + offset + int(d)) % model.PHASE_STATES for p, d in zip(base, steps)]
        codebook[int(index)] = model.phases_word(phases)
    return sorted(int(i) for i in indices)


def join(chain0, chain1):
    return [(a, b) for a, b in zip(chain0, chain1)]


def chain_vector(samples, iterations):
    matrix = model.covariance(samples)
    s, k = model.shift_and_start(matrix)
    narrowed = model.narrow_matrix(matrix, s)
    return model.power_iterate(narrowed, k, iterations)[0], narrowed


# -----------------------------------------------------------------------------
# Case output
# -----------------------------------------------------------------------------

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# The seed table is read at the unrounded mantissa, whose entry and the next
# one a rounding carry chooses between.
def table_index(total):
    shift = 2 * ((total.bit_length() + 1) // 2) - model.M_BITS
    top = total >> shift if shift >= 0 else total << -shift
    return model.seed_index(top)


def table_indices(results):
    return {table_index(debug["S"]) for r in results for _, debug in r["trace"] if debug["S"]}


table_reached = set()


def write_case(out, name, beats, iterations, codebooks):
    snapshots, frame_errors = model.parse_stream(beats)
    results = model.refine(snapshots, iterations, *codebooks)
    table_reached.update(table_indices(results))

    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "config.hex", [f"{len(snapshots):04x}", f"{iterations:04x}",
                                        f"{len(beats):04x}", f"{RESULTS:04x}"])
    write_lines(folder / "beats.hex", [f"{beat:025x}" for beat in beats])
    for chain, codebook in enumerate(codebooks):
        write_lines(folder / f"codebook{chain}.hex", [f"{word:032x}" for word in codebook])
    write_lines(folder / "expect.hex", [f"{model.pack_result(r):035x}" for r in results])
    write_lines(folder / "shift.hex", [f"{r['shift'] & 0x3F:02x}" for r in results])
    write_lines(folder / "frame_errors.hex", [f"{frame_errors:02x}"])

    fields = []
    for r in results:
        fields.append(f"c{r['chain']} shift {r['shift']:3d} start {r['start']:2d} "
                      f"best {r['index']:3d} gain {r['gain']:8d} steps {len(r['steps']):2d}")
    print(f"{name:<12s} snapshots {len(snapshots):2d} it {iterations:2d} "
          f"errors {frame_errors}  " + "  ".join(fields))
    return snapshots, frame_errors, results


def stream(snapshots):
    return [beat for snapshot in snapshots for beat in model.snapshot_beats(snapshot)]


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def channel_case(out, name, seed, count, iterations, scales=(1.0, 1.0)):
    rng = numpy.random.default_rng(seed)
    chains = [channel(rng, count, 500 * scale, 150 * scale, 60 * scale) for scale in scales]
    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    for codebook, (_, direction) in zip(codebooks, chains):
        place_near(rng, codebook, direction, 4)
    snapshots = join(chains[0][0], chains[1][0])
    _, _, results = write_case(out, name, stream(snapshots), iterations, codebooks)
    assert results[0]["covariance"] != results[1]["covariance"]
    return results


def case_snap1_it1(out):
    rng = numpy.random.default_rng(12)
    chain0, direction = channel(rng, 1)

    # this column rounds the normalizer mantissa up to 2^24
    chain1 = [(0, 0)] * model.ELEMENTS
    chain1[0] = (1432, 0)
    chain1[1] = (307, 1)

    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    place_near(rng, codebooks[0], direction, 4)
    _, _, results = write_case(out, "snap1_it1", stream(join(chain0, [chain1])), 1, codebooks)
    assert results[1]["saturations"]["m"] > 0


def case_snap5_it16(out):
    results = channel_case(out, "snap5_it16", 13, 5, 16, scales=(0.125, 0.02))
    assert results[0]["shift"] == 0 and results[1]["shift"] < 0


def case_zero(out):
    rng = numpy.random.default_rng(3)
    zero = [(0, 0)] * model.ELEMENTS
    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    _, _, results = write_case(out, "zero", stream([(zero, zero)] * 3), 8, codebooks)
    for r in results:
        assert (r["shift"], r["start"]) == (0, 0)
        assert r["vector"] == model.start_vector(0)


def case_rank_one(out):
    rng = numpy.random.default_rng(4)
    chain0, _ = channel(rng, 1)

    # one strong element drives the scaled value into saturation
    chain1 = [(int(rng.integers(-1, 2)), int(rng.integers(-1, 2))) for _ in range(model.ELEMENTS)]
    chain1[5] = (1900, -700)

    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    _, _, results = write_case(out, "rank_one", stream([(chain0[0], chain1)] * 4), 8, codebooks)
    assert results[1]["saturations"]["scale"] > 0


def equal_magnitude(rng, count):
    points = [(2000, 0), (1200, 1600), (1600, 1200)]
    points = points + [(-q, p) for p, q in points]
    points = points + [(-p, -q) for p, q in points]
    return [[points[int(n)] for n in rng.integers(0, len(points), size=model.ELEMENTS)]
            for _ in range(count)]


def case_equal_diag(out):
    rng = numpy.random.default_rng(5)
    iterations = 2
    chain0 = equal_magnitude(rng, 6)
    chain1 = equal_magnitude(rng, 6)
    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    _, _, results = write_case(out, "equal_diag", stream(join(chain0, chain1)), iterations, codebooks)
    for r in results:
        diagonal = {r["covariance"][i][i] for i in range(model.ELEMENTS)}
        assert len(diagonal) == 1 and r["start"] == 0
        for other in range(1, model.ELEMENTS):
            assert model.power_iterate(r["narrowed"], other, iterations)[0] != r["vector"]
    return codebooks


def antiphase_chain(rng, amplitude):
    # Two snapshots give a rank-two matrix whose largest diagonal is the start
    # element, while the dominant vector sits mostly on another element in
    # antiphase to it. The iteration then broadcasts a real part below -0.75.
    strong, start = (int(i) for i in rng.choice(model.ELEMENTS, 2, replace=False))
    main = (rng.normal(size=model.ELEMENTS) + 1j * rng.normal(size=model.ELEMENTS)) * 0.08
    main[strong] = -0.8
    main[start] = numpy.sqrt(rng.uniform(0.05, 0.2))
    main /= numpy.linalg.norm(main)
    other = -numpy.conj(main[start]) * main
    other[start] += 1
    other /= numpy.linalg.norm(other)
    ratio = rng.uniform(0.7, 0.85)
    return [quantize(amplitude * main), quantize(amplitude * numpy.sqrt(ratio) * other)]


def case_antiphase(out, codebooks):
    rng = numpy.random.default_rng(12)
    chain0 = antiphase_chain(rng, 1500.0)
    chain1 = antiphase_chain(rng, 40.0)
    _, _, results = write_case(out, "antiphase", stream(join(chain0, chain1)), 16, codebooks)
    assert results[0]["shift"] > 0 and results[1]["shift"] < 0
    for r in results:
        lowest = min(element[0] for v, _ in r["trace"] for element in v)
        assert lowest < -24576 and r["start"] != r["trace"][-1][0].index(min(r["vector"]))


def case_equal_gain(out):
    rng = numpy.random.default_rng(6)
    chains = [channel(rng, 16) for _ in range(model.CHAINS)]
    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    duplicates = ([37, 200], [0, 128, 255])
    for codebook, (_, direction), indices in zip(codebooks, chains, duplicates):
        word = model.phases_word(direction_phases(direction))
        for n, index in enumerate(indices):
            # copies differ in the ignored bits 7:6 of each element
            ignored = random_codebook(rng)[0] & int("c0" * model.ELEMENTS, 16)
            codebook[index] = word | (ignored if n else 0)
    snapshots = join(chains[0][0], chains[1][0])
    _, _, results = write_case(out, "equal_gain", stream(snapshots), 8, codebooks)
    for r, indices in zip(results, duplicates):
        assert r["index"] == indices[0]
        assert all(r["gains"][i] == max(r["gains"]) for i in indices)
        assert len({codebooks[r["chain"]][i] for i in indices}) == len(indices)


def case_search_tie(out):
    rng = numpy.random.default_rng(8)
    chain0 = [(1500, 0)] * model.ELEMENTS
    chain1 = [(-900, 0)] * model.ELEMENTS
    starts = ([7] * 8 + [9] * 8, [9] * 8 + [7] * 8)
    first_steps = (((0, 1), (8, -1)), ((0, -1), (8, 1)))
    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    placed = []
    for codebook, phases in zip(codebooks, starts):
        index = int(rng.integers(0, model.CODEWORDS))
        codebook[index] = model.phases_word(phases)
        placed.append(index)
    _, _, results = write_case(out, "search_tie", stream([(chain0, chain1)] * 2), 8, codebooks)
    for r, index, (taken, other) in zip(results, placed, first_steps):
        assert len({element for element in r["vector"]}) == 1 and r["vector"][0][1] == 0
        assert r["index"] == index
        step = r["steps"][0]
        assert (step["element"], step["delta"]) == taken and other in step["ties"]


def case_phase_wrap(out):
    rng = numpy.random.default_rng(9)
    chain0 = [(1200, 0)] * model.ELEMENTS
    chain1 = [(300 + 100 * i, 0) for i in range(model.ELEMENTS)]
    starts = ([63] * 4 + [1] * 4 + [0] * 8, [63] * 12 + [0] * 4)
    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    placed = []
    for codebook, phases in zip(codebooks, starts):
        index = int(rng.integers(0, model.CODEWORDS))
        codebook[index] = model.phases_word(phases)
        placed.append(index)
    _, _, results = write_case(out, "phase_wrap", stream([(chain0, chain1)] * 3), 8, codebooks)
    moves = set()
    for r, index in zip(results, placed):
        assert r["index"] == index
        moves |= {(step["from"], step["to"]) for step in r["steps"]}
    assert (63, 0) in moves and (0, 63) in moves


def case_full_scale(out):
    rng = numpy.random.default_rng(10)

    # chain 0: element 0 one LSB short of full scale, the rest random extremes
    chain0 = []
    for n in range(model.MAX_SNAPSHOTS):
        x = [(int(rng.choice(FULL_SCALE)), int(rng.choice(FULL_SCALE))) for _ in range(model.ELEMENTS)]
        x[0] = (2047, -2048) if n == 0 else (-2048, -2048)
        chain0.append(x)

    # chain 1: largest sums, element 15 with opposite Q
    chain1 = [[(-2048, -2048)] * 15 + [(-2048, 2047)] for _ in range(model.MAX_SNAPSHOTS)]

    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    _, _, results = write_case(out, "full_scale", stream(join(chain0, chain1)), 8, codebooks)
    assert results[0]["saturations"]["narrow"] > 0
    assert results[1]["shift"] == 15 and results[1]["covariance"][0][0][0] == 1 << 29


def case_framing(out):
    rng = numpy.random.default_rng(11)
    chains = [channel(rng, 4) for _ in range(model.CHAINS)]
    snapshots = join(chains[0][0], chains[1][0])
    codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
    for codebook, (_, direction) in zip(codebooks, chains):
        place_near(rng, codebook, direction, 4)

    tlast = 1 << model.TLAST_BIT
    early = model.snapshot_beats(snapshots[0])[:3]
    early[-1] |= tlast
    missing = [beat & ~tlast for beat in model.snapshot_beats(snapshots[1])]
    trailing = [beat & ~tlast for beat in model.snapshot_beats(snapshots[0])[:3]]
    trailing[-1] |= tlast
    beats = early + missing + trailing + stream(snapshots[2:])

    parsed, errors, _ = write_case(out, "framing", beats, 8, codebooks)
    assert parsed == snapshots[2:] and errors == 2


def case_seed_sweep(out):
    # One snapshot of a single plane wave per chain. Its amplitude sets the
    # mantissa of every sum of squares, so a search over amplitudes finds
    # the chains that reach the seed table entries the other cases leave out.
    rng = numpy.random.default_rng(14)
    direction = steering(0.3)
    before = model.saturations.copy()
    candidates = []
    for amplitude in range(300, 1450):
        samples = [quantize(amplitude * direction)]
        matrix = model.covariance(samples)
        shift, start = model.shift_and_start(matrix)
        _, trace = model.power_iterate(model.narrow_matrix(matrix, shift), start, 8)
        reached = {table_index(debug["S"]) for _, debug in trace if debug["S"]}
        candidates.append((samples, reached))
    model.saturations.clear()
    model.saturations.update(before)

    missing = set(range(len(model.SEEDS))) - table_reached
    chosen = []
    while missing:
        samples, reached = max(candidates, key=lambda candidate: len(candidate[1] & missing))
        assert reached & missing, f"no amplitude reaches table entries {sorted(missing)}"
        chosen.append(samples)
        missing -= reached
    if len(chosen) % 2:
        chosen.append(chosen[-1])

    assert len(chosen) // 2 == SWEEP_CASES, f"{len(chosen) // 2} sweep cases, the bench runs {SWEEP_CASES}"
    for number in range(SWEEP_CASES):
        codebooks = [random_codebook(rng) for _ in range(model.CHAINS)]
        snapshots = join(chosen[2 * number], chosen[2 * number + 1])
        write_case(out, f"seed_sweep{number}", stream(snapshots), 8, codebooks)
    assert table_reached == set(range(len(model.SEEDS)))
    return codebooks


# A rounding carry of the mantissa reads the next seed entry. At most entry
# boundaries the two Newton steps give the same root from either entry, so
# the cases carry into those where they don't, and into the table's upper
# half, where the index takes one bit less of the mantissa.
def carry_entries():
    entries = []
    for index in range(1, len(model.SEEDS)):
        boundary = boundary_mantissa(index)
        below = model.SEEDS.copy()
        below[index] = below[index - 1]
        if model.rsqrt_newton(boundary) != newton_with(below, boundary):
            entries.append(index)
    return entries + [len(model.SEEDS) // 2]


def boundary_mantissa(index):
    half = len(model.SEEDS) // 2
    if index >= half:
        return (1 << (model.M_BITS - 1)) | ((index - half) << (model.M_BITS - 6))
    return (1 << (model.M_BITS - 2)) | (index << (model.M_BITS - 7))


def newton_with(table, mantissa):
    saved = model.SEEDS.copy()
    model.SEEDS[:] = table
    try:
        return model.rsqrt_newton(mantissa)
    finally:
        model.SEEDS[:] = saved


def element_square(samples, shift, i):
    column = [model.cmul_conj(x[0], x[i]) for x in samples]
    entry = (model.narrow(sum(c[0] for c in column), shift),
             model.narrow(sum(c[1] for c in column), shift))
    y = model.cmul(entry, (model.VECTOR_ONE, 0))
    return sum(model.sat_s(model.rne(part, model.Y_SHIFT), model.T_BITS) ** 2 for part in y)


def first_total(samples):
    # sum of squares of the first iteration, with element 0 as the start
    shift = sum(x[0][0] ** 2 + x[0][1] ** 2 for x in samples).bit_length() - 15
    return sum(element_square(samples, shift, i) for i in range(model.ELEMENTS))


def carry_attempt(rng, index):
    # Element 0 is the start element at full scale in every snapshot. Elements
    # 1 to 13 take most of the remaining sum, and elements 14 and 15, in the
    # first snapshot only, bring the total into the half step below the
    # entry's boundary, which rounds up onto it.
    snapshots = model.MAX_SNAPSHOTS // 4
    boundary = boundary_mantissa(index)
    exponent = 19
    low = (2 * boundary - 1) << (2 * exponent - model.M_BITS - 1)
    high = boundary << (2 * exponent - model.M_BITS)

    samples = [[(2047, 0)] + [(0, 0)] * (model.ELEMENTS - 1) for _ in range(snapshots)]
    wanted = (low + high) // 2 - first_total(samples)
    direction = rng.normal(size=13) + 1j * rng.normal(size=13)
    sums = direction * numpy.sqrt(wanted / 64) / numpy.linalg.norm(direction)
    for j, value in enumerate(sums, start=1):
        parts = value / snapshots + (rng.normal(size=snapshots) + 1j * rng.normal(size=snapshots)) * 20
        parts[-1] += value - parts.sum()
        for n, part in enumerate(quantize(parts)):
            samples[n][j] = part

    # The rounded sums miss by more than the fine elements reach, so one
    # coarse element is moved, the one that lands closest.
    shift = (snapshots * 2047 ** 2).bit_length() - 15
    target = (low + high) // 2 - 1000000
    settings = []
    for j in range(1, 14):
        last = samples[-1][j]
        others = first_total(samples) - element_square(samples, shift, j)
        for step in range(-300, 301):
            samples[-1][j] = (last[0] + step, last[1])
            settings.append((abs(others + element_square(samples, shift, j) - target), j, samples[-1][j]))
        samples[-1][j] = last
    _, j, value = min(settings)
    samples[-1][j] = value

    base = first_total(samples)
    fine = {}
    for real in range(-120, 121):
        for imag in range(-120, 121):
            samples[0][14] = (real, imag)
            fine.setdefault(element_square(samples, shift, 14), (real, imag))
    squares = sorted(fine)
    for first in sorted(squares, key=lambda square: abs(2 * square - (low - base))):
        place = bisect.bisect_left(squares, low - base - first)
        if place < len(squares) and base + first + squares[place] < high:
            samples[0][14] = fine[first]
            samples[0][15] = fine[squares[place]]
            break
    total = first_total(samples)
    assert low <= total < high, f"no fine setting carries into seed entry {index}"
    return samples


def with_entry_below(index, action):
    saved = model.SEEDS.copy()
    model.SEEDS[index] = model.SEEDS[index - 1]
    try:
        return action()
    finally:
        model.SEEDS[:] = saved


def carry_chain(rng, index, codebook):
    # Where the two entries give different roots, a draw is kept only if the
    # chain's result also differs, so that the bench sees which was read.
    half = len(model.SEEDS) // 2
    for _ in range(50):
        samples = carry_attempt(rng, index)
        result = model.refine_chain(samples, 1, codebook)
        other = with_entry_below(index, lambda: model.refine_chain(samples, 1, codebook))
        if index == half or (other["index"], other["gain"], other["phases"]) != \
                (result["index"], result["gain"], result["phases"]):
            return samples
    raise AssertionError(f"no draw shows seed entry {index} in the result")


def case_seed_carry(out, codebooks):
    rng = numpy.random.default_rng(15)
    entries = carry_entries()
    assert len(entries) == 2 * CARRY_CASES, f"{len(entries)} carry entries, the bench runs {2 * CARRY_CASES}"
    for number in range(CARRY_CASES):
        pair = entries[2 * number:2 * number + 2]
        chains = [carry_chain(rng, index, codebook) for index, codebook in zip(pair, codebooks)]
        _, _, results = write_case(out, f"seed_carry{number}", stream(join(*chains)), 1, codebooks)
        for r, index in zip(results, pair):
            debug = r["trace"][0][1]
            assert r["start"] == 0 and debug["idx"] == index and table_index(debug["S"]) == index - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    out = parser.parse_args().out

    channel_case(out, "workload", 1, 64, 8)
    case_snap1_it1(out)
    case_snap5_it16(out)
    case_zero(out)
    case_rank_one(out)
    shared_codebooks = case_equal_diag(out)
    case_antiphase(out, shared_codebooks)
    case_equal_gain(out)
    case_search_tie(out)
    case_phase_wrap(out)
    case_full_scale(out)
    case_framing(out)
    case_seed_carry(out, case_seed_sweep(out))

    hit = sorted(model.saturations.items())
    print("saturation sites hit: " + ", ".join(f"{site} {count}" for site, count in hit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
