# ============================================================================
# minv_arith.py -- lane number formats, pivot unit and word packing
# ============================================================================

# ----------------------------------------------------------------------------
# Working formats
# ----------------------------------------------------------------------------

WIDTH          = 20            # bits per real component in the register file
FRAC_V         = 8             # Gram and Schur complement entries
FRAC_U         = 14            # block multipliers U = D^-1 V
FRAC_N         = 19            # normalized pivot inverse N
HEADROOM_X     = 6             # inverse entries above the largest pivot inverse
ACC_WIDTH      = 2 * WIDTH + 4

X_POINT        = WIDTH - 1 - HEADROOM_X

PIVOT_MIN      = 1 << (FRAC_V - 4)   # smallest accepted pivot diagonal, 1/16 LSB
PIVOT_REL      = 8                   # determinant floor is a*c / 2^PIVOT_REL

DET_BITS       = 16            # normalized determinant mantissa
SEED_INDEX     = 7             # seed table address bits
SEED_BITS      = 10            # seed fraction bits
RECIP_BITS     = 17            # reciprocal fraction bits

SHIFT_MAX      = 63

WORD_MAX       = (1 << (WIDTH - 1)) - 1
WORD_MIN       = -(1 << (WIDTH - 1))


def saturate(value, low=WORD_MIN, high=WORD_MAX):
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def ones_magnitude(value):
    return ~value if value < 0 else value


# ----------------------------------------------------------------------------
# Pivot unit
# ----------------------------------------------------------------------------

SEED_TABLE = [
    int((1 << SEED_BITS) / (1.0 + (index + 0.5) / (1 << SEED_INDEX)) + 0.5)
    for index in range(1 << SEED_INDEX)
]


def pivot(a, b, c):
    """Clamp the 2x2 pivot block, return (N entries p, q, s), exponent f, clamp.

    a and c are the real diagonal entries, b = (re, im) the upper entry, all
    in the V format.  The pivot inverse is N * 2^f with N in the N format.
    """
    clamp = False
    if a < PIVOT_MIN:
        a = PIVOT_MIN
        clamp = True
    if c < PIVOT_MIN:
        c = PIVOT_MIN
        clamp = True
    b_re, b_im = b

    product = a * c
    norm_b = b_re * b_re + b_im * b_im
    det = product - norm_b
    floor = max(product >> PIVOT_REL, 1)
    if det < floor:
        det = floor
        clamp = True

    length = det.bit_length()
    if length >= DET_BITS:
        mantissa = det >> (length - DET_BITS)
    else:
        mantissa = det << (DET_BITS - length)
    index = (mantissa >> (DET_BITS - 1 - SEED_INDEX)) & ((1 << SEED_INDEX) - 1)
    seed = SEED_TABLE[index]
    estimate = mantissa * seed
    step = (1 << (DET_BITS + SEED_BITS)) - estimate
    full = DET_BITS - 1 + SEED_BITS + SEED_BITS
    recip = (seed * step + (1 << (full - RECIP_BITS - 1))) >> (full - RECIP_BITS)

    magnitude = a | c | ones_magnitude(b_re) | ones_magnitude(b_im)
    scale = magnitude.bit_length()
    left = WIDTH - 1 - scale
    adj = [c, -b_re, -b_im, a]
    adj = [value << left if left >= 0 else value >> -left for value in adj]
    norm = [saturate(round_shift(recip * value, RECIP_BITS)) for value in adj]

    exponent = scale + FRAC_V - length + 1
    entries = ((norm[0], 0), (norm[1], norm[2]), (norm[3], 0))
    return entries, exponent, clamp


def shift_u(exponent):
    return min(max(FRAC_N + FRAC_V - FRAC_U - exponent, 0), SHIFT_MAX)


def shift_d(exponent, exponent_max):
    return min(FRAC_N - X_POINT + exponent_max - exponent, SHIFT_MAX)


# ----------------------------------------------------------------------------
# Multiply-accumulate
# ----------------------------------------------------------------------------

def cmul(a, b, conj_a, conj_b):
    a_re, a_im = a
    b_re, b_im = b
    if conj_a:
        a_im = -a_im
    if conj_b:
        b_im = -b_im
    return (a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re)


def load_term(a, pre_shift):
    return ((a[0] << FRAC_U) >> pre_shift, (a[1] << FRAC_U) >> pre_shift)


def write_back(acc, shift, real):
    re = saturate(round_shift(acc[0], shift))
    im = 0 if real else saturate(round_shift(acc[1], shift))
    return (re, im)


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def upper_index():
    """Off-diagonal entry number n -> (i, j), row by row."""
    return [(i, j) for i in range(8) for j in range(i + 1, 8)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    """768-bit word -> (diag[8], off[(i,j)] = (re, im), exponent)."""
    off = {}
    for n, (i, j) in enumerate(upper_index()):
        off[(i, j)] = (signed(word >> (24 * n), 12), signed(word >> (24 * n + 12), 12))
    diag = [(word >> (672 + 11 * i)) & 0x7FF for i in range(8)]
    exponent = signed(word >> 760, 8)
    return diag, off, exponent


def pack(diag, off, exponent):
    word = 0
    for n, (i, j) in enumerate(upper_index()):
        re, im = off[(i, j)]
        word |= (re & 0xFFF) << (24 * n)
        word |= (im & 0xFFF) << (24 * n + 12)
    for i in range(8):
        word |= (diag[i] & 0x7FF) << (672 + 11 * i)
    word |= (exponent & 0xFF) << 760
    return word


def pack_inverse(x_diag, x_off, exponent_max, gram_exponent):
    """Round the inverse entries (X format) to the output word."""
    top = 0
    for value in x_diag:
        if value > 0:
            top |= value
    shift = max(top.bit_length() - 11, 0)
    diag = [min(max(round_shift(value, shift), 0), 2047) for value in x_diag]
    off = {}
    for key, (re, im) in x_off.items():
        off[key] = (saturate(round_shift(re, shift), -2048, 2047),
                    saturate(round_shift(im, shift), -2048, 2047))
    exponent = saturate(shift + exponent_max - X_POINT - gram_exponent, -128, 127)
    return pack(diag, off, exponent)
