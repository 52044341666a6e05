import os
import random
import unittest
from unittest import mock

from mle_model import field, g2, miller, stream, tower

import gen_cases

P = field.P
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
FINAL_EXPONENT = (P ** 12 - 1) // g2.R_ORDER


def fast_products():
    return mock.patch.object(field, "fp_mul", field.mont_mul_fast)


def final_exponentiation(f):
    result = tower.FP12_ONE
    with fast_products():
        for bit in bin(FINAL_EXPONENT)[2:]:
            result = tower.fp12_square(result)
            if bit == "1":
                result = tower.fp12_mul(result, f)
    return result


# plain arithmetic on ordinary residues, independent of the tower code

def plain_fp2_mul(a, b):
    return ((a[0] * b[0] - a[1] * b[1]) % P, (a[0] * b[1] + a[1] * b[0]) % P)


def plain_fp2_add(a, b):
    return ((a[0] + b[0]) % P, (a[1] + b[1]) % P)


W_POSITION = (0, 2, 4, 1, 3, 5)


def plain_fp12(elements):
    plain = [field.from_mont(value) for value in elements]
    coefficients = [None] * 6
    for k in range(6):
        coefficients[W_POSITION[k]] = (plain[2 * k], plain[2 * k + 1])
    return coefficients


def plain_fp12_mul(a, b):
    product = [(0, 0)] * 11
    for i in range(6):
        for j in range(6):
            product[i + j] = plain_fp2_add(product[i + j], plain_fp2_mul(a[i], b[j]))
    for k in range(10, 5, -1):
        product[k - 6] = plain_fp2_add(product[k - 6], plain_fp2_mul(product[k], (1, 1)))
    return product[:6]


class FieldTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(1)

    def values(self, count):
        edges = [0, 1, 2, P - 1, P - 2, field.ONE, (1 << 383) % P]
        return edges + [self.random.randrange(P) for _ in range(count)]

    def test_constants(self):
        self.assertEqual(field.N_PRIME, 0xFFFCFFFD)
        self.assertEqual(field.P_LIMBS[0] * field.N_PRIME % (1 << 32), (1 << 32) - 1)
        self.assertEqual(field.R, 1 << 384)

    def test_mont_mul(self):
        for a in self.values(40):
            for b in self.values(5):
                expected = a * b * pow(field.R, -1, P) % P
                self.assertEqual(field.mont_mul(a, b), expected)
                self.assertEqual(field.mont_mul_fast(a, b), expected)

    def test_conversion(self):
        for value in self.values(50):
            self.assertEqual(field.from_mont(field.to_mont(value)), value)
            self.assertEqual(field.to_mont(value), field.mont_mul(value, field.R2_MOD_P))
            self.assertEqual(field.from_mont(value), field.mont_mul(value, 1))

    def test_add_sub_neg(self):
        for a in self.values(30):
            for b in self.values(3):
                self.assertEqual(field.fp_add(a, b), (a + b) % P)
                self.assertEqual(field.fp_sub(a, b), (a - b) % P)
            self.assertEqual(field.fp_neg(a), (-a) % P)

    def test_inverse(self):
        for a in self.values(10)[1:]:
            self.assertEqual(field.fp_mul(a, field.fp_inv(a)), field.ONE)


class TowerTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(2)

    def element(self, count):
        return [self.random.randrange(P) for _ in range(count)]

    def test_fp2_mul(self):
        for _ in range(50):
            a = tuple(self.element(2))
            b = tuple(self.element(2))
            got = tuple(field.from_mont(v) for v in tower.fp2_mul(a, b))
            plain = plain_fp2_mul(tuple(map(field.from_mont, a)), tuple(map(field.from_mont, b)))
            self.assertEqual(got, plain)

    def test_fp12_mul(self):
        for _ in range(5):
            a = self.element(12)
            b = self.element(12)
            got = tower.fp12_to_list(tower.fp12_mul(tower.fp12_from_list(a), tower.fp12_from_list(b)))
            self.assertEqual(plain_fp12(got), plain_fp12_mul(plain_fp12(a), plain_fp12(b)))

    def test_fp12_square(self):
        for _ in range(5):
            a = tower.fp12_from_list(self.element(12))
            self.assertEqual(tower.fp12_square(a), tower.fp12_mul(a, a))

    def test_sparse_products(self):
        for _ in range(5):
            a = tower.fp12_from_list(self.element(12))
            c0, c1, c4 = (tuple(self.element(2)) for _ in range(3))
            sparse = tower.fp12_from_014(c0, c1, c4)
            self.assertEqual(tower.fp12_mul_by_014(a, c0, c1, c4), tower.fp12_mul(a, sparse))
            self.assertEqual(tower.fp6_mul_by_01(a[0], c0, c1), tower.fp6_mul(a[0], (c0, c1, tower.FP2_ZERO)))
            self.assertEqual(tower.fp6_mul_by_1(a[1], c4), tower.fp6_mul(a[1], (tower.FP2_ZERO, c4, tower.FP2_ZERO)))

    def test_element_order(self):
        elements = list(range(12))
        f = tower.fp12_from_list(elements)
        self.assertEqual(f[1][2], (10, 11))
        self.assertEqual(f[0][1], (2, 3))
        self.assertEqual(tower.fp12_to_list(f), elements)
        conjugate = tower.fp12_to_list(tower.fp12_conjugate(tower.fp12_from_list(self.element(12))))
        self.assertEqual(len(conjugate), 12)


class CurveTest(unittest.TestCase):
    def test_generators(self):
        self.assertTrue(miller.g1_is_on_curve(miller.G1_GENERATOR))
        self.assertTrue(g2.g2_is_on_curve(g2.G2_GENERATOR))
        self.assertIsNone(miller.g1_mul(miller.G1_GENERATOR, g2.R_ORDER))
        self.assertIsNone(g2.g2_mul(g2.G2_GENERATOR, g2.R_ORDER))

    def test_loop_constants(self):
        self.assertEqual(g2.ADDITION_STEPS, (0, 2, 5, 14, 46))
        self.assertEqual(g2.LINES, 68)
        self.assertEqual(len(g2.g2_prepare(g2.G2_GENERATOR)), 68)

    def test_coefficient_layout(self):
        seen = set()
        for line in range(g2.LINES):
            for point in range(2):
                for element in range(g2.LINE_ELEMENTS):
                    bank, address = miller.coefficient_location(line, point, element)
                    self.assertLess(address, 256)
                    seen.add((bank, address))
        self.assertEqual(len(seen), miller.COEFFICIENT_ELEMENTS)
        self.assertEqual(max(address for _, address in seen), 203)
        lines_key = [[(line, 0, e) for e in range(6)] for line in range(g2.LINES)]
        lines_generator = [[(line, 1, e) for e in range(6)] for line in range(g2.LINES)]
        packet = miller.coefficient_packet(lines_key, lines_generator)
        for index, (line, point, element) in enumerate(packet):
            self.assertEqual(miller.coefficient_location(line, point, element), (index % 4, index // 4))
        self.assertEqual(miller.coefficient_lines(packet), (lines_key, lines_generator))


class PairingTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.lines_key = g2.g2_prepare(g2.public_key(gen_cases.SECRET_KEY))
        cls.lines_generator = g2.g2_prepare(g2.g2_neg(g2.G2_GENERATOR))
        cls.p1 = miller.hash_to_g1(b"pairing test")
        cls.p2 = miller.sign(gen_cases.SECRET_KEY, b"pairing test")

    def verifies(self, lines_key, p1, p2):
        f = miller.verify_loop(lines_key, self.lines_generator, p1, p2)
        return final_exponentiation(f) == tower.FP12_ONE

    def test_valid_signature(self):
        self.assertTrue(self.verifies(self.lines_key, self.p1, self.p2))

    def test_wrong_message(self):
        self.assertFalse(self.verifies(self.lines_key, miller.hash_to_g1(b"pairing tesu"), self.p2))

    def test_flipped_coefficient(self):
        lines = [list(line) for line in self.lines_key]
        lines[30][3] ^= 1 << 100
        self.assertFalse(self.verifies(lines, self.p1, self.p2))

    def test_product_of_single_loops(self):
        both = miller.verify_loop(self.lines_key, self.lines_generator, self.p1, self.p2)
        first = miller.miller_loop([(self.lines_key, self.p1)])
        second = miller.miller_loop([(self.lines_generator, self.p2)])
        self.assertEqual(both, tower.fp12_mul(first, second))

    def test_loop_lengths(self):
        lengths = miller.verify_loop_lengths(self.lines_key, self.lines_generator, self.p1, self.p2, (1, 2, 5))
        for length, result in lengths.items():
            f = miller.verify_loop(self.lines_key, self.lines_generator, self.p1, self.p2, length)
            self.assertEqual(tower.fp12_to_list(f), result)


class CasesTest(unittest.TestCase):
    def read(self, name):
        return stream.beats_to_elements(stream.read_hex(os.path.join(CASES, name)))

    def test_header(self):
        # the vectors; tests/cases/views holds the small design of the views' bad-input checks
        for name in sorted(name for name in os.listdir(CASES) if name.endswith(".hex")):
            with open(os.path.join(CASES, name)) as source:
                self.assertIn("generated by model/gen_cases.py", source.readline(), name)

    def test_coefficients(self):
        lines_generator = g2.g2_prepare(g2.g2_neg(g2.G2_GENERATOR))
        self.assertEqual(self.read("coef.hex"), gen_cases.key_packet(gen_cases.SECRET_KEY, lines_generator))

    def test_first_batch(self):
        packet = self.read("coef.hex")
        points = stream.packet_points(self.read("points.hex")[:16])
        for length in (1, 2):
            expected = self.read("expected_L%d.hex" % length)[:48]
            got = [value for result in miller.batch_results(packet, points, length) for value in result]
            self.assertEqual(got, expected)

    def test_verdicts(self):
        verdicts = {}
        with open(os.path.join(CASES, "signatures.txt")) as source:
            for line in source:
                if not line.startswith("#"):
                    fields = line.split()
                    verdicts[int(fields[0])] = fields[3] == "valid"
        self.assertEqual(len(verdicts), 32)
        results = self.read("expected_L63.hex")
        for index in range(4):
            f = tower.fp12_from_list(results[12 * index:12 * (index + 1)])
            self.assertEqual(final_exponentiation(f) == tower.FP12_ONE, verdicts[index], index)

    def test_bad_elements(self):
        elements = self.read("points_bad.hex")
        self.assertEqual(len(elements), 48)
        for packet in range(3):
            self.assertFalse(stream.all_reduced(elements[16 * packet:16 * (packet + 1)]))
        self.assertEqual(sorted(v for v in elements if v >= P), [P, P + 1, (1 << 384) - 1])


if __name__ == "__main__":
    unittest.main()
