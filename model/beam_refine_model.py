#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# beam_refine_model.py: bit-exact reference model of beam_refine
# -----------------------------------------------------------------------------

import argparse
import collections
import math
import sys

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

ELEMENTS         = 16
CHAINS           = 2
CODEWORDS        = 256
PHASE_STATES     = 64
SAMPLE_BITS      = 12
BEAT_ELEMENTS    = 4
BEATS_PER_CHAIN  = ELEMENTS // BEAT_ELEMENTS
BEATS            = CHAINS * BEATS_PER_CHAIN
TLAST_BIT        = 96
MAX_SNAPSHOTS    = 64
MAX_ITERATIONS   = 16
MAX_SEARCH_STEPS = 16

COV_BITS         = 16
VECTOR_BITS      = 16
VECTOR_ONE       = 32767
SHIFT_BITS       = 6
Y_SHIFT          = 12
T_BITS           = 24
M_BITS           = 24
SEED_ENTRIES     = 64
SEED_FRACTION    = 16
SQUARE_BITS      = 19
PRODUCT_BITS     = 19
ROOT_BITS        = 18
THREE_Q16        = 3 << SEED_FRACTION
NEWTON_STEPS     = 2
CORR_SHIFT       = 14
CORR_BITS        = 20
GAIN_SHIFT       = 13
GAIN_BITS        = 24

# Saturation events by site, for case construction and coverage checks
saturations = collections.Counter()


# -----------------------------------------------------------------------------
# Integer primitives
# -----------------------------------------------------------------------------

def rne(x, n):
    if n <= 0:
        return x << -n
    quotient, remainder = divmod(x, 1 << n)
    half = 1 << (n - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat_s(x, w, site=None):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    if low <= x <= high:
        return x
    if site:
        saturations[site] += 1
    return high if x > high else low


def sat_u(x, w, site=None):
    high = (1 << w) - 1
    if 0 <= x <= high:
        return x
    if site:
        saturations[site] += 1
    return high if x > high else 0


def to_signed(value, w):
    value &= (1 << w) - 1
    return value - (1 << w) if value >> (w - 1) else value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    # conj(a) * b
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


# -----------------------------------------------------------------------------
# Snapshot stream
# -----------------------------------------------------------------------------

def pack_beat(elements, tlast):
    word = 0
    for n, (real, imag) in enumerate(elements):
        field = (real & 0xFFF) | ((imag & 0xFFF) << SAMPLE_BITS)
        word |= field << (24 * n)
    return word | (int(tlast) << TLAST_BIT)


def unpack_beat(beat):
    elements = []
    for n in range(BEAT_ELEMENTS):
        field = (beat >> (24 * n)) & 0xFFFFFF
        elements.append((to_signed(field, SAMPLE_BITS),
                         to_signed(field >> SAMPLE_BITS, SAMPLE_BITS)))
    return elements, bool((beat >> TLAST_BIT) & 1)


def snapshot_beats(snapshot):
    beats = []
    for chain in range(CHAINS):
        for b in range(BEATS_PER_CHAIN):
            elements = snapshot[chain][BEAT_ELEMENTS * b:BEAT_ELEMENTS * (b + 1)]
            last = chain == CHAINS - 1 and b == BEATS_PER_CHAIN - 1
            beats.append(pack_beat(elements, last))
    return beats


def parse_stream(beats):
    snapshots = []
    frame_errors = 0
    current = []
    dropping = False

    for beat in beats:
        elements, last = unpack_beat(beat)

        # drop up to and including the next tlast
        if dropping:
            if last:
                dropping = False
            continue

        current.append(elements)
        if len(current) < BEATS:
            if last:
                frame_errors += 1
                current = []
            continue

        # eighth beat
        if last:
            flat = [e for beat_elements in current for e in beat_elements]
            snapshots.append((flat[:ELEMENTS], flat[ELEMENTS:]))
        else:
            frame_errors += 1
            dropping = True
        current = []

    return snapshots, frame_errors


# -----------------------------------------------------------------------------
# Covariance, shift and narrowing
# -----------------------------------------------------------------------------

def covariance(samples):
    matrix = [[(0, 0)] * ELEMENTS for _ in range(ELEMENTS)]
    for x in samples:
        for i in range(ELEMENTS):
            for j in range(ELEMENTS):
                product = cmul_conj(x[j], x[i])
                old = matrix[i][j]
                matrix[i][j] = (old[0] + product[0], old[1] + product[1])
    return matrix


def shift_and_start(matrix):
    diagonal = [matrix[i][i][0] for i in range(ELEMENTS)]
    largest = max(diagonal)
    start = diagonal.index(largest)
    if largest == 0:
        return 0, start
    return largest.bit_length() - 15, start


def narrow(r, s):
    return sat_s(rne(r, s), COV_BITS, "narrow")


def narrow_matrix(matrix, s):
    return [[(narrow(entry[0], s), narrow(entry[1], s)) for entry in row]
            for row in matrix]


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------

def _rounded_rsqrt(numerator, denominator):
    # round half even of 2^16 / sqrt(numerator / denominator), exact
    scaled = (1 << (2 * SEED_FRACTION + 2)) * denominator
    twice = math.isqrt(scaled // numerator)
    base = twice // 2
    if twice % 2 == 0:
        return base
    if twice * twice * numerator == scaled:
        return base + (base & 1)
    return base + 1


def seed_table():
    table = []
    for idx in range(SEED_ENTRIES):
        if idx >= 32:
            table.append(_rounded_rsqrt(64 + 2 * (idx - 32) + 1, 128))
        else:
            table.append(_rounded_rsqrt(64 + 2 * idx + 1, 256))
    return table


SEEDS = seed_table()


def seed_index(m):
    if (m >> 23) & 1:
        return 32 + ((m >> 18) & 0x1F)
    return (m >> 17) & 0x1F


def rsqrt_newton(m):
    r = SEEDS[seed_index(m)]
    for _ in range(NEWTON_STEPS):
        a = sat_u(rne(r * r, 16), SQUARE_BITS, "newton_square")
        b = sat_u(rne(m * a, 24), PRODUCT_BITS, "newton_product")
        c = max(0, THREE_Q16 - b)
        r = sat_u(rne(r * c, 17), ROOT_BITS, "newton_root")
    return r


# -----------------------------------------------------------------------------
# Normalizer and power iteration
# -----------------------------------------------------------------------------

def normalize(y_list, previous=None):
    t = [(sat_s(rne(y[0], Y_SHIFT), T_BITS, "t"),
          sat_s(rne(y[1], Y_SHIFT), T_BITS, "t")) for y in y_list]
    total = sum(real * real + imag * imag for real, imag in t)
    debug = {"t": t, "S": total}
    if total == 0:
        return previous, debug

    e = (total.bit_length() + 1) // 2
    m = sat_u(rne(total, 2 * e - M_BITS), M_BITS, "m")
    r = rsqrt_newton(m)
    debug.update(e=e, M=m, idx=seed_index(m), r=r)

    v = [(sat_s(rne(real * r, e + 1), VECTOR_BITS, "scale"),
          sat_s(rne(imag * r, e + 1), VECTOR_BITS, "scale")) for real, imag in t]
    return v, debug


def start_vector(k):
    v = [(0, 0)] * ELEMENTS
    v[k] = (VECTOR_ONE, 0)
    return v


def matrix_vector(narrowed, v):
    y = []
    for row in narrowed:
        real = 0
        imag = 0
        for entry, element in zip(row, v):
            product = cmul(entry, element)
            real += product[0]
            imag += product[1]
        y.append((real, imag))
    return y


def power_iterate(narrowed, k, iterations):
    v = start_vector(k)
    trace = []
    for _ in range(iterations):
        v, debug = normalize(matrix_vector(narrowed, v), v)
        trace.append((v, debug))
    return v, trace


# -----------------------------------------------------------------------------
# Phase weights
# -----------------------------------------------------------------------------

def quarter_table():
    table = []
    for k in range(PHASE_STATES // 4 + 1):
        exact = 32768 * math.sin(2 * math.pi * k / PHASE_STATES)
        fraction = exact - math.floor(exact)
        if k % 16:
            # no value sits near a rounding tie, so double precision is exact
            assert abs(fraction - 0.5) > 1e-6
        table.append(min(VECTOR_ONE, round(exact)))
    return table


QUARTER = quarter_table()


def sine(p):
    p %= PHASE_STATES
    if p <= 16:
        return QUARTER[p]
    if p <= 32:
        return QUARTER[32 - p]
    if p <= 48:
        return -QUARTER[p - 32]
    return -QUARTER[64 - p]


def weight(p):
    return (sine(p + 16), sine(p))


# -----------------------------------------------------------------------------
# Correlation and gain
# -----------------------------------------------------------------------------

def codeword_phases(word):
    return [(word >> (8 * i)) & 0x3F for i in range(ELEMENTS)]


def phases_word(phases):
    word = 0
    for i, p in enumerate(phases):
        word |= (p & 0x3F) << (8 * i)
    return word


def correlate(v, codeword):
    real = 0
    imag = 0
    for p, element in zip(codeword, v):
        product = cmul_conj(weight(p), element)
        real += product[0]
        imag += product[1]
    return (real, imag)


def gain(c):
    real = sat_s(rne(c[0], CORR_SHIFT), CORR_BITS, "corr")
    imag = sat_s(rne(c[1], CORR_SHIFT), CORR_BITS, "corr")
    return sat_u(rne(real * real + imag * imag, GAIN_SHIFT), GAIN_BITS, "gain")


def best_codeword(v, codebook):
    best = None
    gains = []
    for index, word in enumerate(codebook):
        phases = codeword_phases(word)
        c = correlate(v, phases)
        g = gain(c)
        gains.append(g)
        if best is None or g > best[3]:
            best = (index, phases, c, g)
    return best, gains


# -----------------------------------------------------------------------------
# Local search
# -----------------------------------------------------------------------------

def search_candidates(v, phases, c):
    candidates = []
    for i in range(ELEMENTS):
        removed = cmul_conj(weight(phases[i]), v[i])
        for delta in (1, -1):
            added = cmul_conj(weight(phases[i] + delta), v[i])
            moved = (c[0] - removed[0] + added[0], c[1] - removed[1] + added[1])
            candidates.append((i, delta, moved, gain(moved)))
    return candidates


def local_search(v, phases, c, current_gain):
    phases = list(phases)
    steps = []
    for _ in range(MAX_SEARCH_STEPS):
        candidates = search_candidates(v, phases, c)
        chosen = candidates[0]
        for candidate in candidates[1:]:
            if candidate[3] > chosen[3]:
                chosen = candidate
        if chosen[3] <= current_gain:
            break

        i, delta, c, current_gain = chosen
        old = phases[i]
        phases[i] = (old + delta) % PHASE_STATES
        ties = [(x[0], x[1]) for x in candidates if x[3] == chosen[3]]
        steps.append({"element": i, "delta": delta, "from": old, "to": phases[i],
                      "gain": current_gain, "ties": ties})
    return phases, c, current_gain, steps


# -----------------------------------------------------------------------------
# Refinement of one snapshot set
# -----------------------------------------------------------------------------

def refine_chain(samples, iterations, codebook):
    matrix = covariance(samples)
    s, k = shift_and_start(matrix)
    narrowed = narrow_matrix(matrix, s)
    v, trace = power_iterate(narrowed, k, iterations)
    (index, phases, c, start_gain), gains = best_codeword(v, codebook)
    final_phases, final_c, final_gain, steps = local_search(v, phases, c, start_gain)
    return {"covariance": matrix, "shift": s, "start": k, "narrowed": narrowed,
            "vector": v, "trace": trace, "gains": gains, "index": index,
            "start_phases": phases, "start_gain": start_gain,
            "phases": final_phases, "correlation": final_c,
            "gain": final_gain, "steps": steps}


def refine(snapshots, iterations, codebook0, codebook1):
    assert 1 <= len(snapshots) <= MAX_SNAPSHOTS
    assert 1 <= iterations <= MAX_ITERATIONS
    results = []
    for chain, codebook in enumerate((codebook0, codebook1)):
        before = saturations.copy()
        samples = [snapshot[chain] for snapshot in snapshots]
        result = refine_chain(samples, iterations, codebook)
        result["chain"] = chain
        result["saturations"] = saturations - before
        results.append(result)
    return results


def result_phase_bits(phases):
    word = 0
    for i, p in enumerate(phases):
        word |= p << (6 * i)
    return word


def pack_result(result):
    return ((result["chain"] << 128) | (result["index"] << 120)
            | (result["gain"] << 96) | result_phase_bits(result["phases"]))


# -----------------------------------------------------------------------------
# Schedule figures
# -----------------------------------------------------------------------------

SNAPSHOT_PIPELINE  = 8
ITERATION_TAIL     = 37
ITERATION_MARGIN   = 48
CORR_PIPELINE      = 10
CORR_GROUP_CYCLES  = 16
SEARCH_STEP_CYCLES = 34
RESULT_CYCLES      = 2
REPORT_LIMIT       = 6000


def schedule(lanes, iterations=8):
    rows = math.ceil(ELEMENTS / lanes)
    snapshot = CHAINS * ELEMENTS * rows
    dispatch = ELEMENTS * rows
    groups = math.ceil(CODEWORDS / lanes)
    budget = {
        "snapshot update": 2 * snapshot + SNAPSHOT_PIPELINE,
        "power iteration": CHAINS * dispatch * iterations + ITERATION_TAIL,
        "correlation":     CHAINS * groups * CORR_GROUP_CYCLES + CORR_PIPELINE,
        "local search":    CHAINS * MAX_SEARCH_STEPS * SEARCH_STEP_CYCLES,
        "result output":   RESULT_CYCLES,
    }
    return {"lanes": lanes, "snapshot_cycles": snapshot, "dispatch_cycles": dispatch,
            "iteration_cycles": dispatch + ITERATION_TAIL,
            "iteration_limit": ELEMENTS * ELEMENTS / lanes + ITERATION_MARGIN,
            "budget": budget, "report_cycles": sum(budget.values()),
            "report_limit": REPORT_LIMIT}


# -----------------------------------------------------------------------------
# Printing
# -----------------------------------------------------------------------------

def print_tables():
    print("// seed table, index -> Q2.16")
    for idx, seed in enumerate(SEEDS):
        print(f"      6'd{idx:<2d} : seed = 18'd{seed};")
    print("// quarter-wave table, k -> Q1.15")
    for k, value in enumerate(QUARTER):
        print(f"      5'd{k:<2d} : quarter = 16'd{value};")


def print_schedule():
    for lanes in (3, 4):
        figures = schedule(lanes)
        print(f"lanes {lanes}")
        print(f"  snapshot cycles   {figures['snapshot_cycles']:6d}")
        print(f"  dispatch cycles   {figures['dispatch_cycles']:6d}")
        print(f"  iteration cycles  {figures['iteration_cycles']:6d}"
              f"   limit {figures['iteration_limit']:.1f}")
        for phase, cycles in figures["budget"].items():
            print(f"  {phase:<18s}{cycles:6d}")
        print(f"  report cycles     {figures['report_cycles']:6d}"
              f"   limit {figures['report_limit']}")


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def _dominant_alignment(narrowed, v):
    import numpy
    matrix = numpy.array([[complex(*entry) for entry in row] for row in narrowed])
    hermitian = (matrix + matrix.conj().T) / 2
    values, vectors = numpy.linalg.eigh(hermitian)
    dominant = vectors[:, numpy.argmax(values)]
    vector = numpy.array([complex(*element) for element in v])
    return abs(numpy.vdot(dominant, vector)) / numpy.linalg.norm(vector)


def _random_snapshots(rng, count, spread):
    import numpy
    steering = numpy.exp(1j * numpy.pi * numpy.arange(ELEMENTS) * rng.uniform(-1, 1))
    snapshots = []
    for _ in range(count):
        chain = []
        for element in steering * (rng.normal() + 1j * rng.normal()) * 600:
            noise = rng.normal(size=2) * spread
            chain.append((int(numpy.clip(round(element.real + noise[0]), -2048, 2047)),
                          int(numpy.clip(round(element.imag + noise[1]), -2048, 2047))))
        snapshots.append(chain)
    return snapshots


def selftest():
    import numpy

    failures = []

    def check(name, good, bad):
        status = "ok" if good and not bad else "FAIL"
        print(f"{name:<44s} good {str(bool(good)):<5s} bad {str(bool(bad)):<5s} {status}")
        if status != "ok":
            failures.append(name)

    # eigenvector against numpy
    rng = numpy.random.default_rng(7)
    samples = _random_snapshots(rng, 32, 150)
    matrix = covariance(samples)
    s, k = shift_and_start(matrix)
    narrowed = narrow_matrix(matrix, s)
    v, _ = power_iterate(narrowed, k, 16)
    wrong = [(element[1], element[0]) for element in v]
    check("eigenvector alignment > 0.999",
          _dominant_alignment(narrowed, v) > 0.999,
          _dominant_alignment(narrowed, wrong) > 0.999)

    # norm of the scaled vector
    norm = math.sqrt(sum(a * a + b * b for a, b in v)) / 32768
    check("vector norm within 1e-3 of 1.0", abs(norm - 1) < 1e-3,
          abs(norm * 1.01 - 1) < 1e-3)

    # reciprocal square root
    worst = 0
    for m in range(1 << 22, 1 << 24, 997):
        ideal = 65536 / math.sqrt(m / (1 << 24))
        worst = max(worst, abs(rsqrt_newton(m) - ideal))
    print(f"{'rsqrt_newton worst error (Q2.16 LSB)':<44s} {worst:.3f}")
    seed_worst = max(abs(SEEDS[seed_index(m)] - 65536 / math.sqrt(m / (1 << 24)))
                     for m in range(1 << 22, 1 << 24, 997))
    check("rsqrt_newton within 2 LSB", worst <= 2, seed_worst <= 2)

    # start index
    first = normalize(matrix_vector(narrowed, start_vector(k)))[0]
    other = (k + 1) % ELEMENTS
    column = [(row[k][0] * VECTOR_ONE, row[k][1] * VECTOR_ONE) for row in narrowed]
    column_other = [(row[other][0] * VECTOR_ONE, row[other][1] * VECTOR_ONE) for row in narrowed]
    check("first iteration uses e_k", first == normalize(column)[0],
          first == normalize(column_other)[0])

    tied = [[(0, 0)] * ELEMENTS for _ in range(ELEMENTS)]
    for i in range(ELEMENTS):
        tied[i][i] = (5000 if i in (3, 9) else 4000, 0)
    check("start index lowest on ties", shift_and_start(tied)[1] == 3,
          shift_and_start(tied)[1] == 9)

    # all-zero matrix
    zero = [[(0, 0)] * ELEMENTS for _ in range(ELEMENTS)]
    s_zero, k_zero = shift_and_start(zero)
    v_zero, _ = power_iterate(narrow_matrix(zero, s_zero), k_zero, 8)
    check("all-zero matrix keeps e_0 and shift 0",
          (s_zero, k_zero, v_zero) == (0, 0, start_vector(0)),
          v_zero == start_vector(1))

    # shift range
    diag_small = [[(1 if i == j else 0, 0) for j in range(ELEMENTS)] for i in range(ELEMENTS)]
    diag_large = [[((1 << 29) if i == j else 0, 0) for j in range(ELEMENTS)] for i in range(ELEMENTS)]
    check("shift range -14..15",
          (shift_and_start(diag_small)[0], shift_and_start(diag_large)[0]) == (-14, 15),
          shift_and_start(diag_large)[0] == 14)

    # best codeword tie
    codebook = [phases_word([(3 * i + n) % 64 for i in range(ELEMENTS)]) for n in range(CODEWORDS)]
    codebook[40] = phases_word([0] * ELEMENTS)
    codebook[90] = codebook[40] | (0xC0 << 8)
    real_vector = [(8192, 0)] * ELEMENTS
    (index, _, _, best_gain), gains = best_codeword(real_vector, codebook)
    check("best codeword lowest index on equal gain",
          index == 40 and gains[90] == best_gain, index == 90)

    # search tie
    phases = [7] * 8 + [9] * 8
    c = correlate(real_vector, phases)
    _, _, _, steps = local_search(real_vector, phases, c, gain(c))
    check("search takes first of tied steps",
          steps[0]["element"] == 0 and (8, -1) in steps[0]["ties"],
          steps[0]["element"] == 8)

    # phase table symmetry
    check("weights within +-32767, w(0) = (32767, 0)",
          all(max(map(abs, weight(p))) <= VECTOR_ONE for p in range(64)) and weight(0) == (32767, 0),
          weight(32) == (-32768, 0))

    # rounding primitive
    check("rne ties to even",
          [rne(x, 1) for x in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2],
          [rne(x, 1) for x in (-3, -1, 1, 3, 5)] == [-1, 0, 1, 2, 3])

    # stream framing
    good = snapshot_beats((samples[0], samples[1]))
    early = good[:3]
    early[-1] |= 1 << TLAST_BIT
    missing = [beat & ~(1 << TLAST_BIT) for beat in good] + good[:2] + [good[7]]
    parsed, errors = parse_stream(early + missing + good)
    check("framing discards and counts", (len(parsed), errors) == (1, 2),
          (len(parsed), errors) == (2, 2))

    print("SELFTEST " + ("FAIL " + ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", action="store_true")
    parser.add_argument("--schedule", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if not (arguments.tables or arguments.schedule or arguments.selftest):
        parser.error("choose --tables, --schedule or --selftest")
    status = 0
    if arguments.tables:
        print_tables()
    if arguments.schedule:
        print_schedule()
    if arguments.selftest:
        status = selftest()
    return status


if __name__ == "__main__":
    sys.exit(main())
