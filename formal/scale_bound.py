#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scale_bound.py: normalizer output bounds over every mantissa
# -----------------------------------------------------------------------------

import math
import os
import sys

try:
    import numpy as np
except ImportError as error:
    print(f"scale_bound: FAIL cannot import numpy: {error}")
    sys.exit(1)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

try:
    import beam_refine_model as model
except ImportError as error:
    print(f"scale_bound: FAIL cannot import the reference model: {error}")
    sys.exit(1)

M_LOW     = 1 << 22
M_HIGH    = 1 << 24
T_MAX     = 1 << 23
E_MAX     = 26
ELEMENTS  = 16
PARTS     = 2 * ELEMENTS
N_MAX     = 1 << 15

# Same limit as the assumption of normalizer_bound.sv
T_LIMIT   = (1 << 21) - 1

# A scaled element below -32768.5 rounds to -32769, the only value that the
# negative saturation changes.
SCALED_LIMIT_TWICE = 65537


def fail(message):
    print(f"scale_bound: FAIL {message}")
    sys.exit(1)


def isqrt(values):
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)
    for _ in range(2):
        root = np.where(root * root > values, root - 1, root)
        root = np.where((root + 1) * (root + 1) <= values, root + 1, root)
    return root


def largest_sums(mantissa, e):
    # largest S with bitlen(S) in {2e - 1, 2e} that gives this M
    shift = 2 * e - 24
    if shift <= 0:
        exact = (mantissa & ((1 << -shift) - 1)) == 0
        return mantissa >> -shift, exact
    top = (mantissa << shift) + (1 << (shift - 1)) - 1 + (mantissa % 2 == 0)
    top = np.where(mantissa == M_HIGH - 1, (1 << (2 * e)) - 1, top)
    return np.minimum(top, (1 << (2 * e)) - 1), np.ones(mantissa.shape, dtype=bool)


def main():
    # reciprocal roots
    mantissa = np.arange(M_LOW, M_HIGH, dtype=np.int64)
    root = np.fromiter((model.rsqrt_newton(int(m)) for m in range(M_LOW, M_HIGH)),
                       dtype=np.int64, count=M_HIGH - M_LOW)

    # largest element and vector length over every exponent
    scaled_worst = 0.0
    length_worst = 0.0
    overflow = 0
    for e in range(1, E_MAX + 1):
        sums, valid = largest_sums(mantissa, e)
        t = np.minimum(isqrt(sums), T_MAX)
        overflow += int(np.count_nonzero(valid & (t * root > SCALED_LIMIT_TWICE << e)))
        scaled = np.where(valid, t * root, 0).max() / float(1 << (e + 1))
        length = (np.where(valid, np.sqrt(sums.astype(np.float64)) * root, 0.0) / float(1 << (e + 1))).max()
        scaled_worst = max(scaled_worst, scaled)
        length_worst = max(length_worst, length)

    # lane result bound of the next iteration
    vector_length = max(length_worst * (1 + 1e-12) + math.sqrt(PARTS) / 2, model.VECTOR_ONE)
    lane_limit = N_MAX * math.sqrt(PARTS) * vector_length
    t_limit = lane_limit / (1 << model.Y_SHIFT) + 0.5

    print(f"scale_bound: largest scaled element magnitude {scaled_worst:.4f} (limit 32768.5)")
    print(f"scale_bound: largest vector length {vector_length:.1f}")
    print(f"scale_bound: lane result part at most {lane_limit:.4e}, narrowed at most {t_limit:.0f} (assumed {T_LIMIT})")
    if overflow:
        fail(f"{overflow} mantissa and exponent pairs give a scaled element below -32768.5")
    if t_limit > T_LIMIT:
        fail(f"narrowed lane result bound {t_limit:.0f} > {T_LIMIT}")
    print("scale_bound: PASS")


if __name__ == "__main__":
    main()
