P = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB

LIMB_BITS = 32
LIMBS = 12
LIMB_MASK = (1 << LIMB_BITS) - 1
R_BITS = LIMB_BITS * LIMBS
R = 1 << R_BITS
R_MOD_P = R % P
R2_MOD_P = R * R % P
R_INV = pow(R, -1, P)
N_PRIME = (-pow(P, -1, 1 << LIMB_BITS)) % (1 << LIMB_BITS)
P_LIMBS = tuple((P >> (LIMB_BITS * i)) & LIMB_MASK for i in range(LIMBS))

ZERO = 0
ONE = R_MOD_P


def to_limbs(value):
    return [(value >> (LIMB_BITS * i)) & LIMB_MASK for i in range(LIMBS)]


def from_limbs(limbs):
    value = 0
    for i, limb in enumerate(limbs):
        value |= limb << (LIMB_BITS * i)
    return value


def mont_mul(a, b):
    a_limbs = to_limbs(a)
    b_limbs = to_limbs(b)
    t = [0] * (LIMBS + 2)
    for i in range(LIMBS):
        b_i = b_limbs[i]

        # multiply
        carry = 0
        for j in range(LIMBS):
            s = t[j] + a_limbs[j] * b_i + carry
            t[j] = s & LIMB_MASK
            carry = s >> LIMB_BITS
        s = t[LIMBS] + carry
        t[LIMBS] = s & LIMB_MASK
        t[LIMBS + 1] = s >> LIMB_BITS

        # reduce and shift one limb
        m = (t[0] * N_PRIME) & LIMB_MASK
        s = t[0] + m * P_LIMBS[0]
        carry = s >> LIMB_BITS
        for j in range(1, LIMBS):
            s = t[j] + m * P_LIMBS[j] + carry
            t[j - 1] = s & LIMB_MASK
            carry = s >> LIMB_BITS
        s = t[LIMBS] + carry
        t[LIMBS - 1] = s & LIMB_MASK
        t[LIMBS] = t[LIMBS + 1] + (s >> LIMB_BITS)

    result = from_limbs(t[:LIMBS + 1])
    if result >= P:
        result -= P
    return result


def mont_mul_fast(a, b):
    return a * b * R_INV % P


def to_mont(value):
    return value * R % P


def from_mont(value):
    return value * R_INV % P


def fp_mul(a, b):
    return mont_mul(a, b)


def fp_add(a, b):
    s = a + b
    return s - P if s >= P else s


def fp_sub(a, b):
    d = a - b
    return d + P if d < 0 else d


def fp_neg(a):
    return P - a if a else 0


def fp_square(a):
    return fp_mul(a, a)


def fp_pow(a, exponent):
    result = ONE
    for bit in bin(exponent)[2:]:
        result = fp_mul(result, result)
        if bit == "1":
            result = fp_mul(result, a)
    return result


def fp_inv(a):
    # plain inverse outside the traced operations, used only by the point arithmetic
    if a == 0:
        raise ZeroDivisionError("inverse of zero")
    return to_mont(pow(from_mont(a), P - 2, P))
