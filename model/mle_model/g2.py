from . import field
from .tower import FP2_ZERO, fp2_add, fp2_double, fp2_inv, fp2_mul, fp2_neg, fp2_square, fp2_sub

R_ORDER = 0x73EDA753299D7D483339D80809A1D80553BDA402FFFE5BFEFFFFFFFF00000001
X_ABS = 0xD201000000010000

LOOP_STEPS = 63
ADDITION_STEPS = tuple(s for s in range(LOOP_STEPS) if (X_ABS >> (62 - s)) & 1)
LINES = LOOP_STEPS + len(ADDITION_STEPS)
LINE_ELEMENTS = 6


def _fp2(c0, c1):
    return (field.to_mont(c0), field.to_mont(c1))


# y^2 = x^3 + 4 (u + 1)
B2 = _fp2(4, 4)

G2_GENERATOR = (
    _fp2(0x024AA2B2F08F0A91260805272DC51051C6E47AD4FA403B02B4510B647AE3D1770BAC0326A805BBEFD48056C8C121BDB8,
         0x13E02B6052719F607DACD3A088274F65596BD0D09920B61AB5DA61BBDC7F5049334CF11213945D57E5AC7D055D042B7E),
    _fp2(0x0CE5D527727D6E118CC9CDC6DA2E351AADFD9BAA8CBDD3A76D429A695160D12C923AC9CC3BACA289E193548608B82801,
         0x0606C4A02EA734CC32ACD2B02BC28B99CB3E287E85A763AF267492AB572E99AB3F370D275CEC1DA1AAA9075FF05F79BE),
)


# affine points, None is the point at infinity

def g2_is_on_curve(point):
    if point is None:
        return True
    x, y = point
    return fp2_square(y) == fp2_add(fp2_mul(fp2_square(x), x), B2)


def g2_neg(point):
    if point is None:
        return None
    return (point[0], fp2_neg(point[1]))


def g2_double(point):
    if point is None or point[1] == FP2_ZERO:
        return None
    x, y = point
    x2 = fp2_square(x)
    slope = fp2_mul(fp2_add(fp2_double(x2), x2), fp2_inv(fp2_double(y)))
    x3 = fp2_sub(fp2_square(slope), fp2_double(x))
    y3 = fp2_sub(fp2_mul(slope, fp2_sub(x, x3)), y)
    return (x3, y3)


def g2_add(a, b):
    if a is None:
        return b
    if b is None:
        return a
    if a[0] == b[0]:
        return g2_double(a) if a[1] == b[1] else None
    slope = fp2_mul(fp2_sub(b[1], a[1]), fp2_inv(fp2_sub(b[0], a[0])))
    x3 = fp2_sub(fp2_sub(fp2_square(slope), a[0]), b[0])
    y3 = fp2_sub(fp2_mul(slope, fp2_sub(a[0], x3)), a[1])
    return (x3, y3)


def g2_mul(point, scalar):
    result = None
    for bit in bin(scalar)[2:]:
        result = g2_double(result)
        if bit == "1":
            result = g2_add(result, point)
    return result


def public_key(secret):
    return g2_mul(G2_GENERATOR, secret % R_ORDER)


# line steps on (X, Y, Z) with x = X/Z^2, y = Y/Z^3

def doubling_step(r):
    x, y, z = r
    tmp0 = fp2_square(x)
    tmp1 = fp2_square(y)
    tmp2 = fp2_square(tmp1)
    tmp3 = fp2_sub(fp2_sub(fp2_square(fp2_add(tmp1, x)), tmp0), tmp2)
    tmp3 = fp2_double(tmp3)
    tmp4 = fp2_add(fp2_double(tmp0), tmp0)
    tmp6 = fp2_add(x, tmp4)
    tmp5 = fp2_square(tmp4)
    z_squared = fp2_square(z)

    x_new = fp2_sub(fp2_sub(tmp5, tmp3), tmp3)
    z_new = fp2_sub(fp2_sub(fp2_square(fp2_add(z, y)), tmp1), z_squared)
    y_new = fp2_mul(fp2_sub(tmp3, x_new), tmp4)
    tmp2 = fp2_double(fp2_double(fp2_double(tmp2)))
    y_new = fp2_sub(y_new, tmp2)

    ell_1 = fp2_neg(fp2_double(fp2_mul(tmp4, z_squared)))
    tmp6 = fp2_sub(fp2_sub(fp2_square(tmp6), tmp0), tmp5)
    ell_2 = fp2_sub(tmp6, fp2_double(fp2_double(tmp1)))
    ell_0 = fp2_double(fp2_mul(z_new, z_squared))
    return (x_new, y_new, z_new), (ell_0, ell_1, ell_2)


def addition_step(r, q):
    x, y, z = r
    qx, qy = q
    z_squared = fp2_square(z)
    y_squared = fp2_square(qy)
    t0 = fp2_mul(z_squared, qx)
    t1 = fp2_mul(fp2_sub(fp2_sub(fp2_square(fp2_add(qy, z)), y_squared), z_squared), z_squared)
    t2 = fp2_sub(t0, x)
    t3 = fp2_square(t2)
    t4 = fp2_double(fp2_double(t3))
    t5 = fp2_mul(t4, t2)
    t6 = fp2_sub(fp2_sub(t1, y), y)
    t9 = fp2_mul(t6, qx)
    t7 = fp2_mul(t4, x)

    x_new = fp2_sub(fp2_sub(fp2_sub(fp2_square(t6), t5), t7), t7)
    z_new = fp2_sub(fp2_sub(fp2_square(fp2_add(z, t2)), z_squared), t3)
    t8 = fp2_mul(fp2_sub(t7, x_new), t6)
    y_new = fp2_sub(t8, fp2_double(fp2_mul(y, t5)))

    t10 = fp2_sub(fp2_sub(fp2_square(fp2_add(qy, z_new)), y_squared), fp2_square(z_new))
    ell_2 = fp2_sub(fp2_double(t9), t10)
    ell_0 = fp2_double(z_new)
    ell_1 = fp2_double(fp2_neg(t6))
    return (x_new, y_new, z_new), (ell_0, ell_1, ell_2)


def prepare_fp2(q):
    if q is None:
        raise ValueError("no lines for the point at infinity")
    r = (q[0], q[1], (field.ONE, 0))
    lines = []
    for step in range(LOOP_STEPS):
        r, line = doubling_step(r)
        lines.append(line)
        if step in ADDITION_STEPS:
            r, line = addition_step(r, q)
            lines.append(line)
    return lines


def line_to_elements(line):
    return [element for coefficient in line for element in coefficient]


def line_from_elements(elements):
    e = list(elements)
    return ((e[0], e[1]), (e[2], e[3]), (e[4], e[5]))


def g2_prepare(q):
    return [line_to_elements(line) for line in prepare_fp2(q)]
