"""Place the supply feed points of the IR-drop analysis on the M9 straps of a DEF, where the chip
grid's straps cross them, and write them as sign-off's power sources."""

import argparse
import math
import os
import re
import sys

LAYER = "M9"
CROSS_LAYER = "M8"
NETS = ("VDD", "VSS")

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, layer=LAYER):
    """Units, die box and the straight wires of each supply net on one layer."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit("%s: no UNITS, DIEAREA or SPECIALNETS" % path)
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    straps = {net: [] for net in NETS}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in straps:
            continue
        for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", statement)[1:]:
            words = segment.split()
            if len(words) < 2 or words[0] != layer:
                continue
            points = []
            for x, y in POINT.findall(segment):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x) / scale,
                               previous[1] if y == "*" else int(y) / scale))
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            if x1 == x2 or y1 == y2:
                straps[head.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    for net in NETS:
        if not straps[net]:
            sys.exit("%s: no %s wires on %s" % (path, net, layer))
    return box, straps


def nearest(straps, x, y, box):
    """Closest point to (x, y) on any strap, kept inside the die."""
    best = None
    for x1, y1, x2, y2 in straps:
        px = min(max(x, x1, box[0]), x2, box[2])
        py = min(max(y, y1, box[1]), y2, box[3])
        distance = math.hypot(px - x, py - y)
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--pitch", type=float, default=43.2, help="chip grid pitch in um")
    parser.add_argument("--out", required=True, help="TOML file to write")
    args = parser.parse_args()

    box, straps = read_def(args.def_file)
    _, cross_straps = read_def(args.def_file, CROSS_LAYER)
    width, height = box[2] - box[0], box[3] - box[1]

    # each net is fed on a square grid centred on the block; a point lands on the nearest strap of
    # its net, and one with no strap within half a pitch is dropped, as over the keep-out where the
    # straps are cut
    columns = int(width // args.pitch) + 1
    rows = int(height // args.pitch) + 1
    x0 = box[0] + (width - (columns - 1) * args.pitch) / 2
    y0 = box[1] + (height - (rows - 1) * args.pitch) / 2
    sources = {net: [] for net in NETS}
    dropped = {net: 0 for net in NETS}
    farthest = {net: 0.0 for net in NETS}

    # the chip's straps are laid over the block's mesh: columns on M9 straps and rows on M8 straps
    # of the net, so that every point is a crossing of the mesh and its current spreads both ways
    # at once. Of the strap centres that can start them, the one that centres the points on the
    # block is taken
    def centred(centres, low, high, fallback):
        middle = (low + high) / 2

        def spread(first):
            count = int((high - first) // args.pitch) + 1
            return abs(first + (count - 1) * args.pitch / 2 - middle), count

        candidates = [centre for centre in centres if centre < low + args.pitch] or [fallback]
        first = min(candidates, key=lambda centre: spread(centre)[0])
        return first, spread(first)[1]

    for net in NETS:
        start, columns = centred(sorted((x1 + x2) / 2 for x1, y1, x2, y2 in straps[net] if y2 - y1 > x2 - x1),
                                 box[0], box[2], x0)
        y0, rows = centred(sorted((y1 + y2) / 2 for x1, y1, x2, y2 in cross_straps[net] if x2 - x1 > y2 - y1),
                           box[1], box[3], y0)
        for row in range(rows):
            for column in range(columns):
                x, y = start + column * args.pitch, y0 + row * args.pitch
                distance, px, py = nearest(straps[net], x, y, box)
                if distance > args.pitch / 2:
                    dropped[net] += 1
                    continue
                farthest[net] = max(farthest[net], distance)
                sources[net].append((round(px, 3), round(py, 3)))

    for net in NETS:
        print("%s: %d straps on %s, %d feed points, %d points without a strap within %.1f um, farthest move %.2f um"
              % (net, len(straps[net]), LAYER, len(sources[net]), dropped[net], args.pitch / 2, farthest[net]))
        if not sources[net]:
            sys.exit("no feed point for %s" % net)

    with open(args.out, "w") as output:
        command = ["scripts/power_sources.py"] + [os.path.relpath(word) if os.path.isabs(word) else word
                                                  for word in sys.argv[1:]]
        output.write("# generated by: make power_sources (python3 %s)\n" % " ".join(command))
        output.write("# feed points at %g um over a %.2f x %.2f um block: %s\n"
                     % (args.pitch, width, height, ", ".join("%s %d" % (net, len(sources[net])) for net in NETS)))
        output.write("[power]\n")
        for net in NETS:
            output.write("sources.%s = [\n" % net)
            for px, py in sources[net]:
                output.write('  ["%s", %.3f, %.3f],\n' % (LAYER, px, py))
            output.write("]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
