from . import field

# Fp2 = Fp[u]/(u^2 + 1), stored as (c0, c1)

FP2_ZERO = (0, 0)
FP2_ONE = (field.ONE, 0)


def fp2_add(a, b):
    return (field.fp_add(a[0], b[0]), field.fp_add(a[1], b[1]))


def fp2_sub(a, b):
    return (field.fp_sub(a[0], b[0]), field.fp_sub(a[1], b[1]))


def fp2_neg(a):
    return (field.fp_neg(a[0]), field.fp_neg(a[1]))


def fp2_double(a):
    return fp2_add(a, a)


def fp2_conjugate(a):
    return (a[0], field.fp_neg(a[1]))


def fp2_mul(a, b):
    t0 = field.fp_mul(a[0], b[0])
    t1 = field.fp_mul(a[1], b[1])
    t2 = field.fp_mul(field.fp_add(a[0], a[1]), field.fp_add(b[0], b[1]))
    c0 = field.fp_sub(t0, t1)
    c1 = field.fp_sub(field.fp_sub(t2, t0), t1)
    return (c0, c1)


def fp2_square(a):
    return fp2_mul(a, a)


def fp2_mul_fp(a, scalar):
    return (field.fp_mul(a[0], scalar), field.fp_mul(a[1], scalar))


def fp2_mul_by_nonresidue(a):
    # times (u + 1)
    return (field.fp_sub(a[0], a[1]), field.fp_add(a[0], a[1]))


def fp2_inv(a):
    norm = field.fp_add(field.fp_mul(a[0], a[0]), field.fp_mul(a[1], a[1]))
    norm_inv = field.fp_inv(norm)
    return (field.fp_mul(a[0], norm_inv), field.fp_neg(field.fp_mul(a[1], norm_inv)))


# Fp6 = Fp2[v]/(v^3 - (u + 1)), stored as (c0, c1, c2)

FP6_ZERO = (FP2_ZERO, FP2_ZERO, FP2_ZERO)
FP6_ONE = (FP2_ONE, FP2_ZERO, FP2_ZERO)


def fp6_add(a, b):
    return (fp2_add(a[0], b[0]), fp2_add(a[1], b[1]), fp2_add(a[2], b[2]))


def fp6_sub(a, b):
    return (fp2_sub(a[0], b[0]), fp2_sub(a[1], b[1]), fp2_sub(a[2], b[2]))


def fp6_neg(a):
    return (fp2_neg(a[0]), fp2_neg(a[1]), fp2_neg(a[2]))


def fp6_mul(a, b):
    aa = fp2_mul(a[0], b[0])
    bb = fp2_mul(a[1], b[1])
    cc = fp2_mul(a[2], b[2])

    t1 = fp2_mul(fp2_add(a[1], a[2]), fp2_add(b[1], b[2]))
    t1 = fp2_sub(fp2_sub(t1, bb), cc)
    t1 = fp2_add(fp2_mul_by_nonresidue(t1), aa)

    t2 = fp2_mul(fp2_add(a[0], a[1]), fp2_add(b[0], b[1]))
    t2 = fp2_sub(fp2_sub(t2, aa), bb)
    t2 = fp2_add(t2, fp2_mul_by_nonresidue(cc))

    t3 = fp2_mul(fp2_add(a[0], a[2]), fp2_add(b[0], b[2]))
    t3 = fp2_sub(t3, aa)
    t3 = fp2_add(t3, bb)
    t3 = fp2_sub(t3, cc)
    return (t1, t2, t3)


def fp6_mul_by_01(a, c0, c1):
    aa = fp2_mul(a[0], c0)
    bb = fp2_mul(a[1], c1)

    t1 = fp2_add(fp2_mul_by_nonresidue(fp2_mul(a[2], c1)), aa)
    t2 = fp2_mul(fp2_add(c0, c1), fp2_add(a[0], a[1]))
    t2 = fp2_sub(fp2_sub(t2, aa), bb)
    t3 = fp2_add(fp2_mul(a[2], c0), bb)
    return (t1, t2, t3)


def fp6_mul_by_1(a, c1):
    return (fp2_mul_by_nonresidue(fp2_mul(a[2], c1)), fp2_mul(a[0], c1), fp2_mul(a[1], c1))


def fp6_mul_by_nonresidue(a):
    # times v
    return (fp2_mul_by_nonresidue(a[2]), a[0], a[1])


# Fp12 = Fp6[w]/(w^2 - v), stored as (c0, c1)

FP12_ZERO = (FP6_ZERO, FP6_ZERO)
FP12_ONE = (FP6_ONE, FP6_ZERO)


def fp12_add(a, b):
    return (fp6_add(a[0], b[0]), fp6_add(a[1], b[1]))


def fp12_sub(a, b):
    return (fp6_sub(a[0], b[0]), fp6_sub(a[1], b[1]))


def fp12_mul(a, b):
    aa = fp6_mul(a[0], b[0])
    bb = fp6_mul(a[1], b[1])
    c1 = fp6_mul(fp6_add(a[1], a[0]), fp6_add(b[0], b[1]))
    c1 = fp6_sub(fp6_sub(c1, aa), bb)
    c0 = fp6_add(fp6_mul_by_nonresidue(bb), aa)
    return (c0, c1)


def fp12_square(a):
    ab = fp6_mul(a[0], a[1])
    c0c1 = fp6_add(a[0], a[1])
    c0 = fp6_add(fp6_mul_by_nonresidue(a[1]), a[0])
    c0 = fp6_mul(c0, c0c1)
    c0 = fp6_sub(c0, ab)
    c1 = fp6_add(ab, ab)
    c0 = fp6_sub(c0, fp6_mul_by_nonresidue(ab))
    return (c0, c1)


def fp12_mul_by_014(a, c0, c1, c4):
    aa = fp6_mul_by_01(a[0], c0, c1)
    bb = fp6_mul_by_1(a[1], c4)
    o = fp2_add(c1, c4)
    t1 = fp6_mul_by_01(fp6_add(a[1], a[0]), c0, o)
    t1 = fp6_sub(fp6_sub(t1, aa), bb)
    t0 = fp6_add(fp6_mul_by_nonresidue(bb), aa)
    return (t0, t1)


def fp12_conjugate(a):
    return (a[0], fp6_neg(a[1]))


def fp12_from_014(c0, c1, c4):
    return ((c0, c1, FP2_ZERO), (FP2_ZERO, c4, FP2_ZERO))


def fp12_to_list(a):
    return [x for half in a for coefficient in half for x in coefficient]


def fp12_from_list(elements):
    if len(elements) != 12:
        raise ValueError("an Fp12 element has 12 Fp elements")
    e = list(elements)
    return tuple(tuple((e[6 * h + 2 * k], e[6 * h + 2 * k + 1]) for k in range(3)) for h in range(2))
