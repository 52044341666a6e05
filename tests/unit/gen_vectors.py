#!/usr/bin/env python3
"""Unit test vectors for mle_lane and mle_addsub.

One 384-bit hex word a line: the vector count, then per lane product a, b,
result and control, per add/subtract operation a, b, op, result and control.
"""

import argparse
import pathlib
import random
import re

P = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB
R = 1 << 384
R_INV = pow(R, -1, P)
N_PRIME = (-pow(P, -1, 1 << 32)) % (1 << 32)
MASK32 = (1 << 32) - 1
NO_LOAD = 0xFFFF

ADD, SUB, NEG, MOV = 0, 1, 2, 3


def read_localparams(path):
    text = path.read_text()
    return {name: int(value) for name, value in re.findall(r"localparam\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def montgomery(a, b):
    return a * b * R_INV % P


def limbs(value, count):
    return [(value >> (32 * i)) & MASK32 for i in range(count)]


def cios(a, b):
    """Word-level model of the lane's schedule; returns t before the final subtraction."""
    a_limbs = limbs(a, 12)
    b_limbs = limbs(b, 12)
    p_limbs = limbs(P, 12)
    t = [0] * 13
    for i in range(12):
        carry = 0
        for j in range(12):
            total = t[j] + a_limbs[j] * b_limbs[i] + carry
            assert total < 1 << 64
            t[j] = total & MASK32
            carry = total >> 32
        t[12] = carry
        m = (t[0] * N_PRIME) & MASK32
        carry = (t[0] + m * p_limbs[0]) >> 32
        for j in range(1, 12):
            top = t[12] << 32 if j == 11 else 0
            total = t[j] + m * p_limbs[j] + carry + top
            assert total < 1 << 64
            t[j - 1] = total & MASK32
            carry = total >> 32
        t[11] = carry
        t[12] = 0
    value = sum(word << (32 * i) for i, word in enumerate(t[:12]))
    assert value < 2 * P
    return value


def operands_for_sum(target, rng):
    """Finds a, b below p whose product leaves the running sum at target before the subtraction."""
    for _ in range(1000):
        a = rng.randrange(2, P)
        m0 = target * R * pow(P, -1, a) % a
        high = target * R // P
        m = high - ((high - m0) % a)
        if m < 0 or m >= R:
            continue
        numerator = target * R - m * P
        if numerator < 0 or numerator % a:
            continue
        b = numerator // a
        if b < P:
            return a, b
    raise ValueError("no operands for %x" % target)


def lane_edge_values():
    return [
        0,
        1,
        2,
        P - 1,
        P - 2,
        R % P,
        R * R % P,
        (P - 1) // 2,
        (P + 1) // 2,
        MASK32,
        (1 << 64) - 1,
        (1 << 380) - 1,
        1 << 380,
        P - (1 << 32),
    ]


def lane_sum_targets(rng):
    p_limbs = limbs(P, 12)
    targets = [P - 1, P + 1, P - 2, P + 2]
    for k in range(1, 12):
        targets.append(P + (1 << (32 * k)) - 1)
        targets.append(P - (1 << (32 * k)) + 1)
    for k in range(12):
        low = rng.getrandbits(32 * k) if k else 0
        upper = sum(word << (32 * j) for j, word in enumerate(p_limbs) if j >= k)
        targets.append(upper + low)
        targets.append(upper - 1 - low)
    # the sum stays below p + p * p / R, since a, b < p and m < R
    return [t for t in targets if 0 < t < P + P * P // R and t != P]


def write_words(path, words, group):
    path.write_text("".join("%096x\n" % word for word in [len(words) // group] + words))


def lane_vectors(rng, timing, count):
    hold = timing["LANE_HOLD"]
    interval = timing["LANE_INTERVAL"]
    pairs = []
    edges = lane_edge_values()
    for a in edges:
        for b in edges:
            pairs.append((a, b))
    for target in lane_sum_targets(rng):
        for _ in range(3):
            a, b = operands_for_sum(target, rng)
            assert cios(a, b) == target
            pairs.append((a, b))
    while len(pairs) < count:
        pairs.append((rng.randrange(P), rng.randrange(P)))

    words = []
    previous = (None, None)
    for index, (a, b) in enumerate(pairs):
        assert cios(a, b) % P == montgomery(a, b)
        if index == 0:
            start = 8
            load_a, load_b = 2, 3
        elif index < 200:
            start = interval
            load_a, load_b = hold - 1, hold
        elif index < 400:
            start = interval
            load_a, load_b = interval - 1, interval - 2
        else:
            gap = rng.choice([0, 0, 0, 1, 2, rng.randrange(40), rng.randrange(400)])
            start = interval + gap
            if rng.random() < 0.03:
                b = a
            keep_a = rng.random() < 0.15
            keep_b = rng.random() < 0.15
            load_a, load_b = rng.sample(range(hold - 1, start), 2)
            if keep_a:
                a, load_a = previous[0], NO_LOAD
            if keep_b:
                b, load_b = previous[1], NO_LOAD
            if a == b and not keep_a and not keep_b and rng.random() < 0.5:
                load_b = load_a
        previous = (a, b)
        control = start | (load_a << 16) | (load_b << 32)
        words += [a, b, montgomery(a, b), control]
    return words


def addsub_reference(a, b, op):
    if op == ADD:
        return (a + b) % P
    if op == SUB:
        return (a - b) % P
    if op == NEG:
        return (-b) % P
    return a


def addsub_vectors(rng, count):
    edges = [0, 1, 2, P - 1, P - 2, (P - 1) // 2, (P + 1) // 2, (1 << 64) - 1, (1 << 128) - 1, (1 << 380) - 1]
    for k in range(1, 6):
        edges.append((1 << (64 * k)) - 1)
        edges.append(1 << (64 * k))
    cases = []
    for a in edges:
        for b in edges:
            for op in (ADD, SUB, NEG, MOV):
                cases.append((a, b, op))
    p_words = [(P >> (64 * k)) & ((1 << 64) - 1) for k in range(6)]
    for _ in range(200):
        a = rng.randrange(P)
        cases.append((a, (P - a) % P, ADD))
        cases.append((a, (P - a - 1) % P, ADD))
        cases.append((a, (P - a + 1) % P, ADD))
        cases.append((a, a, SUB))
        cases.append((a, (a + 1) % P, SUB))
        cases.append((a, (a - 1) % P, SUB))
        k = rng.randrange(6)
        near = sum(word << (64 * j) for j, word in enumerate(p_words) if j >= k)
        near += rng.getrandbits(64 * k) if k else 0
        near %= 2 * P
        if near >= P:
            low = rng.randrange(near - P + 1, P)
        else:
            low = rng.randrange(0, near + 1)
        cases.append((low, near - low, ADD))
    while len(cases) < count:
        cases.append((rng.randrange(P), rng.randrange(P), rng.randrange(4)))

    words = []
    previous = (None, None)
    for index, (a, b, op) in enumerate(cases):
        if index == 0:
            offset, load_a, load_b = 4, 1, 2
        elif index < 2000:
            offset, load_a, load_b = 1, 1, 1
        else:
            offset = rng.choice([1, 1, 1, 2, 3, rng.randrange(1, 20)])
            load_a = rng.randrange(1, offset + 1)
            load_b = rng.randrange(1, offset + 1)
            if rng.random() < 0.1:
                a, load_a = previous[0], 0
            if rng.random() < 0.1:
                b, load_b = previous[1], 0
        previous = (a, b)
        control = offset | (load_a << 16) | (load_b << 32)
        words += [a, b, op, addsub_reference(a, b, op), control]
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lane-count", type=int, default=3000)
    parser.add_argument("--addsub-count", type=int, default=20000)
    args = parser.parse_args()

    assert N_PRIME == 0xFFFCFFFD
    rng = random.Random(args.seed)
    timing = read_localparams(args.rtl / "mle_lane_timing.vh")
    args.out.mkdir(parents=True, exist_ok=True)
    lane = lane_vectors(rng, timing, args.lane_count)
    write_words(args.out / "lane_vectors.hex", lane, 4)
    addsub = addsub_vectors(rng, args.addsub_count)
    write_words(args.out / "addsub_vectors.hex", addsub, 5)
    print("lane products %d, add/subtract operations %d" % (len(lane) // 4, len(addsub) // 5))


if __name__ == "__main__":
    main()
