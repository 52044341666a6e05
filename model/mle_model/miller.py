import hashlib

from . import field
from .g2 import ADDITION_STEPS, LINE_ELEMENTS, LINES, LOOP_STEPS, R_ORDER, line_from_elements
from .tower import FP12_ONE, fp12_conjugate, fp12_mul_by_014, fp12_square, fp12_to_list, fp2_mul_fp

# y^2 = x^3 + 4
B1 = field.to_mont(4)

G1_GENERATOR = (
    field.to_mont(0x17F1D3A73197D7942695638C4FA9AC0FC3688C4F9774B905A14E3A3F171BAC586C55E83FF97A1AEFFB3AF00ADB22C6BB),
    field.to_mont(0x08B3F481E3AAA0F1A09E30ED741D8AE4FCF5E095D5D00AF600DB18CB2C04B3EDD03CC744A2888AE40CAA232946C5E7E1),
)

COEFFICIENT_ELEMENTS = 2 * LINES * LINE_ELEMENTS
COEFFICIENT_BANKS = 4


# affine G1 points, None is the point at infinity

def g1_is_on_curve(point):
    if point is None:
        return True
    x, y = point
    return field.fp_mul(y, y) == field.fp_add(field.fp_mul(field.fp_mul(x, x), x), B1)


def g1_neg(point):
    if point is None:
        return None
    return (point[0], field.fp_neg(point[1]))


def g1_double(point):
    if point is None or point[1] == 0:
        return None
    x, y = point
    x2 = field.fp_mul(x, x)
    slope = field.fp_mul(field.fp_add(field.fp_add(x2, x2), x2), field.fp_inv(field.fp_add(y, y)))
    x3 = field.fp_sub(field.fp_mul(slope, slope), field.fp_add(x, x))
    y3 = field.fp_sub(field.fp_mul(slope, field.fp_sub(x, x3)), y)
    return (x3, y3)


def g1_add(a, b):
    if a is None:
        return b
    if b is None:
        return a
    if a[0] == b[0]:
        return g1_double(a) if a[1] == b[1] else None
    slope = field.fp_mul(field.fp_sub(b[1], a[1]), field.fp_inv(field.fp_sub(b[0], a[0])))
    x3 = field.fp_sub(field.fp_sub(field.fp_mul(slope, slope), a[0]), b[0])
    y3 = field.fp_sub(field.fp_mul(slope, field.fp_sub(a[0], x3)), a[1])
    return (x3, y3)


def g1_mul(point, scalar):
    result = None
    for bit in bin(scalar)[2:]:
        result = g1_double(result)
        if bit == "1":
            result = g1_add(result, point)
    return result


def hash_to_g1(message):
    # test data only: this is not the standard hash-to-curve, and the discrete log of the result is known
    scalar = int.from_bytes(hashlib.sha256(message).digest(), "big") % R_ORDER
    return g1_mul(G1_GENERATOR, scalar or 1)


def sign(secret, message):
    return g1_mul(hash_to_g1(message), secret % R_ORDER)


def coefficient_packet(lines_key, lines_generator):
    """Coefficient store contents in packet order.

    Line slot n (0..135) holds line n // 2 of the public key for even n and of the negated generator for odd n.
    Element e (0..5) of slot n has index g = 6n + e in the packet and sits in bank C(g mod 4) at address g // 4.
    """
    packet = []
    for line_key, line_generator in zip(lines_key, lines_generator):
        packet.extend(line_key)
        packet.extend(line_generator)
    if len(packet) != COEFFICIENT_ELEMENTS:
        raise ValueError("each G2 point needs %d lines" % LINES)
    return packet


def coefficient_lines(packet):
    if len(packet) != COEFFICIENT_ELEMENTS:
        raise ValueError("a coefficient packet has %d elements" % COEFFICIENT_ELEMENTS)
    slots = [list(packet[LINE_ELEMENTS * n:LINE_ELEMENTS * (n + 1)]) for n in range(2 * LINES)]
    return slots[0::2], slots[1::2]


def coefficient_location(line, point, element):
    index = LINE_ELEMENTS * (2 * line + point) + element
    return index % COEFFICIENT_BANKS, index // COEFFICIENT_BANKS


def evaluate_line(f, line, point):
    ell_0, ell_1, ell_2 = line_from_elements(line)
    px, py = point
    return fp12_mul_by_014(f, ell_2, fp2_mul_fp(ell_1, px), fp2_mul_fp(ell_0, py))


def miller_steps(pairs, loop_len=LOOP_STEPS):
    """Yield f after each loop step, before the conjugation.

    pairs is a list of (lines, point): 68 lines of six elements and an affine G1 point.
    """
    if not 1 <= loop_len <= LOOP_STEPS:
        raise ValueError("loop length must be 1 to %d" % LOOP_STEPS)
    f = FP12_ONE
    line = 0
    for step in range(loop_len):
        if step > 0:
            f = fp12_square(f)
        for lines, point in pairs:
            f = evaluate_line(f, lines[line], point)
        line += 1
        if step in ADDITION_STEPS:
            for lines, point in pairs:
                f = evaluate_line(f, lines[line], point)
            line += 1
        yield f


def miller_loop(pairs, loop_len=LOOP_STEPS):
    for f in miller_steps(pairs, loop_len):
        pass
    return fp12_conjugate(f)


def verify_loop(lines_key, lines_generator, p1, p2, loop_len=LOOP_STEPS):
    return miller_loop([(lines_key, p1), (lines_generator, p2)], loop_len)


def verify_loop_lengths(lines_key, lines_generator, p1, p2, loop_lens):
    wanted = set(loop_lens)
    results = {}
    pairs = [(lines_key, p1), (lines_generator, p2)]
    for length, f in enumerate(miller_steps(pairs, max(wanted)), start=1):
        if length in wanted:
            results[length] = fp12_to_list(fp12_conjugate(f))
    return results


def batch_results(packet, points, loop_len=LOOP_STEPS):
    """Model order results of one batch: points is a list of four (p1, p2) affine G1 pairs."""
    lines_key, lines_generator = coefficient_lines(packet)
    return [fp12_to_list(verify_loop(lines_key, lines_generator, p1, p2, loop_len)) for p1, p2 in points]
