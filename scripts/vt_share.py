"""Count the standard cells of a gate netlist by threshold voltage and hold the SLVT share to a bound."""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\\?\S+\s*\(", re.M)

# tap, fill and decap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    counts = collections.Counter()
    for master, flavour in INSTANCE.findall(text):
        if not PHYSICAL.match(master):
            counts[FLAVOURS[flavour]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("%s: no ASAP7 standard cells found" % args.netlist)

    for flavour in ("LVT", "RVT", "SLVT"):
        print("%-5s %8d %6.1f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / total))
    share = 100.0 * counts["SLVT"] / total
    verdict = "pass" if share <= args.max_slvt else "FAIL"
    print("%s: SLVT is %.1f%% of %d cells, at most %.1f%% allowed" % (verdict, share, total, args.max_slvt))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
