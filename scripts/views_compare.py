"""Compare the port slacks of a timing model with those of the block it was written from."""

import argparse
import collections
import math
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as source:
        next(source)
        for line in source:
            port, direction, setup, hold = line.split()
            figures[port] = (direction, float(setup), float(hold))
    return figures


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def show(value):
    return "untimed" if math.isinf(value) else "%.1f" % value


def difference(block, model):
    if math.isinf(block) and math.isinf(model):
        return 0.0
    if math.isinf(block) or math.isinf(model):
        return math.inf
    return abs(block - model)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="port figures of the block")
    parser.add_argument("model", help="port figures of the wrapper around the model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--exempt", nargs="*", default=[], help="ports shown but not held to the tolerance")
    args = parser.parse_args()

    block = read_figures(args.block)
    model = read_figures(args.model)
    failures = []
    for port in sorted(set(block) ^ set(model)):
        failures.append("%s is missing from the %s" % (port, "model" if port in block else "block"))

    groups = collections.defaultdict(list)
    for port in block:
        if port in model:
            groups[base_name(port)].append(port)

    print("%s corner, slack in ps at each port group (worst bit), block against model" % args.corner)
    print("%-16s %-6s %5s %9s %9s %9s %9s %7s" % ("port", "dir", "bits", "setup", "model", "hold", "model", "diff"))
    worst = 0.0
    for group in sorted(groups):
        ports = groups[group]
        direction = block[ports[0]][0]
        row_worst = 0.0
        exempt = group in args.exempt
        for port in ports:
            for index, check in ((1, "setup"), (2, "hold")):
                gap = difference(block[port][index], model[port][index])
                row_worst = max(row_worst, gap)
                if gap > args.tolerance and not exempt:
                    failures.append("%s %s: block %s, model %s" % (
                        port, check, show(block[port][index]), show(model[port][index])))
        if not exempt:
            worst = max(worst, row_worst)
        print("%-16s %-6s %5d %9s %9s %9s %9s %7s%s" % (
            group, direction[:3], len(ports),
            show(min(block[port][1] for port in ports)), show(min(model[port][1] for port in ports)),
            show(min(block[port][2] for port in ports)), show(min(model[port][2] for port in ports)),
            show(row_worst), "  exempt" if exempt else ""))

    for failure in failures:
        print("FAIL " + failure)
    verdict = "FAIL" if failures else "pass"
    gap = "a port timed on one side only" if math.isinf(worst) else "largest difference %.1f ps" % worst
    print("%s: timing model %s, %d ports, %s, limit %.1f ps" % (verdict, args.corner, len(block), gap, args.tolerance))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
