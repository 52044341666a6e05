import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mle_model import g2, miller, stream


def expected_beats(coefficients, points_beats, loop_len):
    if len(points_beats) % stream.POINTS_PACKET_BEATS:
        raise ValueError("points file holds %d beats, not a whole number of packets" % len(points_beats))
    coefficients_valid = (len(coefficients) == miller.COEFFICIENT_ELEMENTS and stream.all_reduced(coefficients))
    beats = []
    for start in range(0, len(points_beats), stream.POINTS_PACKET_BEATS):
        elements = stream.beats_to_elements(points_beats[start:start + stream.POINTS_PACKET_BEATS])

        # a rejected packet still gives four results, all zero
        if not coefficients_valid or not stream.all_reduced(elements):
            beats.extend([0] * (stream.SLOTS * stream.RESULT_BEATS))
            continue

        for result in miller.batch_results(coefficients, stream.packet_points(elements), loop_len):
            beats.extend(stream.elements_to_beats(result))
    return beats


def main():
    parser = argparse.ArgumentParser(description="print the output beats expected for a points file")
    parser.add_argument("--coef", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--loop", type=int, default=g2.LOOP_STEPS)
    args = parser.parse_args()
    if not 1 <= args.loop <= g2.LOOP_STEPS:
        parser.error("--loop must be 1 to %d" % g2.LOOP_STEPS)

    coef_beats = stream.read_hex(args.coef)
    coefficients = stream.beats_to_elements(coef_beats) if len(coef_beats) % stream.BEATS_PER_ELEMENT == 0 else []
    if len(coefficients) != miller.COEFFICIENT_ELEMENTS or not stream.all_reduced(coefficients):
        print("coefficient packet would be rejected, so every result is zero", file=sys.stderr)
    for beat in expected_beats(coefficients, stream.read_hex(args.points), args.loop):
        print(stream.format_beat(beat))


if __name__ == "__main__":
    main()
