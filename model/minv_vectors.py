#!/usr/bin/env python3
# ============================================================================
# minv_vectors.py -- Gram test vectors and inverse error table
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from minv_arith import WORD_MAX, WORD_MIN, X_POINT, pack, unpack, upper_index   # noqa: E402
from minv_ops import build, evaluate                # noqa: E402

TONES = 1992
SEED = 20240611



# ----------------------------------------------------------------------------
# Channel and Gram
# ----------------------------------------------------------------------------

def correlation(size, rho):
    index = np.arange(size)
    return rho ** np.abs(np.subtract.outer(index, index))


def mmse_gram(rng, snr_db, rho_rx, rho_tx, power_spread_db, receivers=8):
    h = (rng.standard_normal((receivers, 8))
         + 1j * rng.standard_normal((receivers, 8))) / np.sqrt(2.0)
    if rho_rx > 0:
        h = np.linalg.cholesky(correlation(receivers, rho_rx)) @ h
    if rho_tx > 0:
        h = h @ np.linalg.cholesky(correlation(8, rho_tx)).T
    gain = 10.0 ** (-rng.uniform(0.0, power_spread_db, 8) / 20.0)
    h = h * gain
    return h.conj().T @ h + 10.0 ** (-snr_db / 10.0) * np.eye(8)


def quantize(gram):
    top = float(np.max(np.abs(np.diag(gram))))
    exponent = int(np.ceil(np.log2(top / 2047.0)))
    scaled = gram / 2.0 ** exponent
    diag = [int(min(max(round(scaled[i, i].real), 0), 2047)) for i in range(8)]
    off = {}
    for i, j in upper_index():
        off[(i, j)] = (int(np.clip(round(scaled[i, j].real), -2048, 2047)),
                       int(np.clip(round(scaled[i, j].imag), -2048, 2047)))
    return pack(diag, off, exponent)


def decode(word):
    diag, off, exponent = unpack(word)
    matrix = np.zeros((8, 8), complex)
    for i in range(8):
        matrix[i, i] = diag[i]
    for (i, j), (re, im) in off.items():
        matrix[i, j] = re + 1j * im
        matrix[j, i] = re - 1j * im
    return matrix * 2.0 ** exponent


def update_grams(rng, count):
    words = []
    for _ in range(count):
        kind = rng.integers(3)
        rho_rx = 0.0 if kind == 0 else rng.uniform(0.3, 0.9)
        rho_tx = 0.0 if kind < 2 else rng.uniform(0.3, 0.9)
        snr_db = rng.uniform(0.0, 30.0)
        words.append(quantize(mmse_gram(rng, snr_db, rho_rx, rho_tx, 6.0)))
    return words


# ----------------------------------------------------------------------------
# Degenerate Grams
# ----------------------------------------------------------------------------

def word_of(matrix, exponent=0):
    diag = [int(matrix[i][i].real) & 0x7FF for i in range(8)]
    off = {(i, j): (int(matrix[i][j].real), int(matrix[i][j].imag)) for i, j in upper_index()}
    return pack(diag, off, exponent)


def degenerate_grams(rng):
    cases = []

    def identity(value):
        return np.eye(8, dtype=complex) * value

    # Schur complement of block 1 is [[-2, 0], [0, -1]] LSB
    m = identity(1024)
    m[0, 2] = m[2, 0] = 64
    m[1, 3] = m[3, 1] = 64
    m[2, 2] = 2
    m[3, 3] = 3
    cases.append(("negative definite pivot [[-2,0],[0,-1]] in block 1", word_of(m)))

    # Schur complement of block 2 is negative definite, off-diagonal coupling
    m = identity(1500)
    m[2, 4] = m[4, 2] = 1200
    m[3, 5] = m[5, 3] = 1200
    m[4, 4] = 900
    m[5, 5] = 950
    m[4, 5] = 100 + 50j
    m[5, 4] = 100 - 50j
    cases.append(("negative definite pivot in block 2", word_of(m)))

    # singular first pivot
    m = identity(1000)
    m[0, 1] = 1000
    m[1, 0] = 1000
    cases.append(("singular pivot block 0, rank one", word_of(m)))

    # singular pivot with complex coupling, |b|^2 = a*c
    m = identity(2000)
    m[6, 6] = 1365
    m[7, 7] = 1365
    m[6, 7] = 819 + 1092j
    m[7, 6] = 819 - 1092j
    cases.append(("singular pivot block 3, complex coupling", word_of(m)))

    # determinant just below and just above the floor
    m = identity(1024)
    m[0, 1] = m[1, 0] = 1022
    cases.append(("pivot determinant below the floor", word_of(m)))
    m = identity(1024)
    m[0, 1] = m[1, 0] = 1019
    cases.append(("pivot determinant above the floor", word_of(m)))

    cases.append(("zero matrix", word_of(identity(0))))
    cases.append(("zero diagonal, exponent 5", word_of(identity(0), 5)))

    m = np.full((8, 8), 2047, dtype=complex)
    cases.append(("all entries 2047, rank one", word_of(m)))

    m = identity(2047)
    for i, j in upper_index():
        m[i, j] = -2048 - 2048j
        m[j, i] = -2048 + 2048j
    cases.append(("most negative off-diagonal entries", word_of(m)))

    cases.append(("identity 2047, exponent 127", word_of(identity(2047), 127)))
    cases.append(("identity 2047, exponent -128", word_of(identity(2047), -128)))
    cases.append(("identity 1, exponent -128", word_of(identity(1), -128)))
    cases.append(("identity 1, exponent 0", word_of(identity(1), 0)))

    m = identity(2047)
    m[7, 7] = 1
    cases.append(("diagonal 2047 with one entry 1", word_of(m)))

    # rank-deficient Gram, every 2x2 pivot regular until the last
    h = (rng.standard_normal((6, 8)) + 1j * rng.standard_normal((6, 8))) / np.sqrt(2.0)
    cases.append(("rank six Gram without noise", quantize(h.conj().T @ h)))

    # random Hermitian, indefinite
    a = rng.standard_normal((8, 8)) + 1j * rng.standard_normal((8, 8))
    cases.append(("random indefinite Hermitian", quantize((a + a.conj().T) * 300 + np.eye(8) * 400)))

    # pivot exponent 27 under the smallest Gram exponent, inverse exponent saturated high
    m = identity(0)
    m[0, 1] = m[1, 0] = 2047
    cases.append(("zero diagonal, entry (0,1) 2047, exponent -128", word_of(m, -128)))

    # U(0,7) = 352j / 11 = 32j rounds up to the positive limit from just below
    m = identity(1024)
    m[0, 0] = 11
    m[0, 7] = 352j
    m[7, 0] = -352j
    cases.append(("pivot 11 with entry (0,7) 352j, U(0,7) rounds to 2^19", word_of(m)))

    # X(4,6) rounds up from an exact tie, 103.5 LSB, after an odd partial
    # sum. The word was found by a search over Grams drawn like the update
    # set, which is too long to repeat here.
    tie = int(
        "f924ecb61ee012004124a1f60ef11b17a0670cb2f118f0f4"
        "fdd341e6f48708a07100e14cf921a605021e06c00b0680b7"
        "ff51400901920220c90bf0091a9fe10d606c11507f0920b7"
        "0601590bafac1e504f16a07318eff40ce03c0460a8f841c3", 16)
    cases.append(("X(4,6) on a rounding tie after an odd partial sum", tie))

    return cases


# ----------------------------------------------------------------------------
# Grams whose inverse exceeds the largest pivot inverse
# ----------------------------------------------------------------------------

# Entry (1,1) of this Gram's inverse is 3152 x 2^-16, about 14 times its
# largest pivot inverse, because row 1 has a small diagonal and is strongly
# coupled to later rows.
COUPLED_ROW = int(
    "024416b0ab3682a6738313bff93f91f81ff3028fe80fdf1cede04801afd6fcffb10580e7"
    "fd1f5a084f70f5bf9a08ff7bf6d00d0c0f2801d04afebfbe06c0b5fc7ffdfbbffd03603d"
    "01f03805ff9a0bdf57fdefda08dee70a804eff3010febff3", 16)


def headroom_grams(rng, count=8):
    """Grams with an inverse entry more than 8 times the largest pivot inverse."""
    words = [COUPLED_ROW]
    ops = build()
    limit = 1 << (X_POINT + 3)
    while len(words) < count:
        kind = rng.integers(3)
        rho_rx = 0.0 if kind == 0 else rng.uniform(0.3, 0.95)
        rho_tx = 0.0 if kind < 2 else rng.uniform(0.3, 0.95)
        snr_db = rng.uniform(0.0, 40.0)
        word = quantize(mmse_gram(rng, snr_db, rho_rx, rho_tx, 12.0))
        _, clamp, state = evaluate(word, ops)
        largest = max(abs(part) for name, value in state.values.items()
                      if name[0] == "X" for part in value)
        if not clamp and largest >= limit:
            words.append(word)
    return words


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def hex_word(word):
    return "%0192x" % word


def write_set(directory, name, words):
    ops = build()
    inverse = []
    sat = []
    for word in words:
        out, clamp, _ = evaluate(word, ops)
        inverse.append(out)
        sat.append(1 if clamp else 0)
    with open(os.path.join(directory, name + ".gram.hex"), "w") as handle:
        for word in words:
            handle.write(hex_word(word) + "\n")
    with open(os.path.join(directory, name + ".inv.hex"), "w") as handle:
        for word in inverse:
            handle.write(hex_word(word) + "\n")
    with open(os.path.join(directory, name + ".sat.hex"), "w") as handle:
        for flag in sat:
            handle.write("%d\n" % flag)
    return sat


def x_limited(state):
    """True when an entry of the inverse reached the limit of the X format."""
    return any(part in (WORD_MAX, WORD_MIN) for name, value in state.values.items()
               if name[0] == "X" for part in value)


def error_table(count, spread_db):
    """Largest entry error against a double-precision inverse, by condition."""
    rng = np.random.default_rng(SEED + 1)
    ops = build()
    bins = [(1, 1e2), (1e2, 1e3), (1e3, 1e4), (1e4, 1e5), (1e5, float("inf"))]
    rows = {edge: [] for edge in bins}
    for _ in range(count):
        kind = rng.integers(3)
        rho_rx = 0.0 if kind == 0 else rng.uniform(0.3, 0.95)
        rho_tx = 0.0 if kind < 2 else rng.uniform(0.3, 0.95)
        snr_db = rng.uniform(0.0, 40.0)
        gram = mmse_gram(rng, snr_db, rho_rx, rho_tx, spread_db)
        word = quantize(gram)
        out, clamp, state = evaluate(word, ops)
        quantized = decode(word)
        if np.min(np.linalg.eigvalsh(quantized)) <= 0:
            condition = float("inf")
        else:
            condition = np.linalg.cond(quantized)
        result = decode(out)
        reference = np.linalg.inv(quantized) if condition != float("inf") else None
        exact = np.linalg.inv(gram)
        error_exact = np.max(np.abs(result - exact)) / np.max(np.abs(exact))
        error_model = (np.max(np.abs(result - reference)) / np.max(np.abs(reference))
                       if reference is not None else float("nan"))
        for edge in bins:
            if edge[0] <= condition < edge[1]:
                rows[edge].append((error_model, error_exact, clamp, x_limited(state)))
                break
    lines = []
    lines.append("%-18s %6s %8s %8s %12s %12s %12s" % ("condition", "tones", "clamped",
                                                        "limited", "median", "99th pct",
                                                        "vs exact"))
    for edge in bins:
        data = rows[edge]
        if not data:
            continue
        model = np.array([d[0] for d in data if not np.isnan(d[0])])
        exact = np.array([d[1] for d in data])
        label = "%g to %g" % edge if edge[1] != float("inf") else "above %g" % edge[0]
        lines.append("%-18s %6d %8d %8d %12.2e %12.2e %12.2e" % (
            label, len(data), sum(d[2] for d in data), sum(d[3] for d in data),
            np.median(model), np.percentile(model, 99), np.median(exact)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="folder for the vector files")
    parser.add_argument("--table", type=int, metavar="TONES",
                        help="print the error table over this many random tones")
    parser.add_argument("--spread", type=float, default=6.0, metavar="DB",
                        help="spread of the stream powers in the error table")
    args = parser.parse_args()
    if args.out:
        rng = np.random.default_rng(SEED)
        sat = write_set(args.out, "update", update_grams(rng, TONES))
        print("update: %d tones, %d clamped" % (len(sat), sum(sat)))
        cases = degenerate_grams(rng)
        sat = write_set(args.out, "degenerate", [w for _, w in cases])
        for line, ((name, _), flag) in enumerate(zip(cases, sat)):
            print("degenerate line %2d: clamp %d, %s" % (line + 1, flag, name))
        sat = write_set(args.out, "headroom", headroom_grams(rng))
        print("headroom: %d tones, %d clamped" % (len(sat), sum(sat)))
    if args.table:
        print(error_table(args.table, args.spread))
    if not (args.out or args.table):
        parser.error("nothing to do")


if __name__ == "__main__":
    main()
