"""Mark the spare groups on a picture of the whole layout: a box around each group (control
groups in red, standard groups in green) and the reach circle around its middle."""

import argparse
import collections
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="the stage's placement of the spares (spare_plan.tsv, nm)")
    parser.add_argument("picture")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--reach", type=float, default=25.0, help="um")
    parser.add_argument("--width", type=int, default=900, help="pixels of the output")
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    with open(args.plan) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                sys.exit("%s:%d: unparsed line" % (args.plan, number))
            groups[(fields[0], fields[1])].append((int(fields[4]) / 1000, int(fields[5]) / 1000))
    if not groups:
        sys.exit("%s: no spare cells" % args.plan)

    scale = args.width / args.die[0]
    height = round(args.die[1] * scale)
    pixel = lambda x, y: (x * scale, height - y * scale)
    draw = []
    for (group, kind), points in sorted(groups.items()):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        x0, y0 = pixel(min(xs) - 1, max(ys) + 1.3)
        x1, y1 = pixel(max(xs) + 2, min(ys) - 1)
        colour = "red" if kind == "control" else "lime"
        draw += ["-stroke", colour, "-strokewidth", "2", "-fill", "none", "-draw",
                 "rectangle %.1f,%.1f %.1f,%.1f" % (x0, y0, x1, y1)]
        cx, cy = pixel((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        draw += ["-stroke", "yellow", "-strokewidth", "1", "-fill", "none", "-draw",
                 "circle %.1f,%.1f %.1f,%.1f" % (cx, cy, cx + args.reach * scale, cy)]
    command = ["convert", args.picture, "-resize", "%dx%d!" % (args.width, height)] + draw + \
        ["-colors", "64", "PNG8:" + args.output]
    subprocess.run(command, check=True)
    print("%d groups marked" % len(groups))
    return 0


if __name__ == "__main__":
    sys.exit(main())
