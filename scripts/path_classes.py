"""Summarise a layout's setup misses by class: for each class the failing endpoints, the worst
slack, and where the worst path's time goes (logic, buffers, wire against the best wire, clock
skew, the macro's clock-to-output), from tools/path_classes.tcl's endpoint list and the
router's failing-path table of the same session."""

import argparse
import csv
import sys

# the classes in the order of the study, with those the paths may add
CLASSES = [
    "lane accumulate",
    "lane multiply and reduction",
    "scratch-bank read to lane operand",
    "crossbar",
    "coefficient read",
    "add/subtract units",
    "sequencer and control",
    "stream ports",
    "stream units",
    "register interface",
    "reset and test bypass",
    "SRAM address and data in",
    "other",
]


def read_classes(path):
    ends = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 11:
                sys.exit("%s: unparsed line: %s" % (path, line.strip()))
            cls, slack, stages, cell, wire, launch, macro, distance, start, end, pin = fields
            ends[pin] = dict(cls=cls, slack=float(slack), stages=int(stages), cell=float(cell), wire=float(wire),
                             launch=float(launch), macro=float(macro), distance=float(distance), start=start, end=end)
    return ends


def read_failing(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["end"]] = row
    return rows


def bound(row, end):
    """What bounds a path: the largest of its losses against an ideal one."""
    losses = {
        "clock skew": -float(row["skew"]),
        "wire length": float(row["wire"]) - float(row["best_wire"]) if float(row["detour"]) > 1.3 else 0.0,
        "SRAM clock-to-output": end["macro"],
        "logic depth": float(row["logic"]) + float(row["buffer"]) - 0.5 * float(row["allowed"]),
    }
    return max(losses, key=losses.get), losses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("classes", help="endpoint list of tools/path_classes.tcl")
    parser.add_argument("failing", help="report_failing_paths -bits table of the same session")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    ends = read_classes(args.classes)
    failing = read_failing(args.failing)
    missing = [pin for pin in ends if pin not in failing]
    if missing:
        print("note: %d of %d failing endpoints are not in the failing-path table (first: %s)" % (
            len(missing), len(ends), missing[0]))

    print(args.title)
    header = ("class", "ends", "worst", "TNS", "stages", "clk-Q", "logic", "buffers", "wire", "best wire", "skew",
              "setup", "um", "detour", "bound")
    print("\t".join(header))
    for cls in CLASSES + sorted({end["cls"] for end in ends.values()} - set(CLASSES)):
        members = sorted((end["slack"], pin) for pin, end in ends.items() if end["cls"] == cls)
        if not members:
            print("\t".join([cls, "0", "met"] + [""] * (len(header) - 3)))
            continue
        slack, pin = members[0]
        end = ends[pin]
        tns = sum(member[0] for member in members)
        row = failing.get(pin)
        if row is None:
            print("\t".join([cls, str(len(members)), "%.1f" % slack, "%.0f" % tns, str(end["stages"])] +
                            ["?"] * (len(header) - 6) + ["not in the failing-path table"]))
            continue
        name, losses = bound(row, end)
        print("\t".join([cls, str(len(members)), "%.1f" % slack, "%.0f" % tns, str(end["stages"]),
                         row["launch"], row["logic"], row["buffer"], row["wire"], row["best_wire"], row["skew"],
                         row["setup"], row["distance"], row["detour"], name]))
        print("\t  worst: %s -> %s" % (end["start"], end["end"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
