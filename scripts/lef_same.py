"""Hold one abstract to another's size and pins: the same macro size, the same pins with the same
direction, use and shapes on the same layers. Obstructions are not compared, since each layout
has its own."""

import argparse
import re
import sys


def read_abstract(path):
    """Size and pins of the one macro in a LEF file."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = ("%.3f" % float(words[1]), "%.3f" % float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "END":
                in_port = False
            elif pin and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin and in_port and words[0] in ("RECT", "POLYGON"):
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                coordinates = tuple("%.4f" % float(value) for value in values if re.fullmatch(r"-?\d+(\.\d+)?", value))
                pins[pin]["shapes"].append((layer, words[0], coordinates))
    if size is None:
        sys.exit("%s: no SIZE, so no macro was read" % path)
    if not pins:
        sys.exit("%s: no PIN, so no macro was read" % path)
    for name in pins:
        pins[name]["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract whose size and pins are kept")
    parser.add_argument("abstract", help="the abstract to hold to it")
    args = parser.parse_args()

    reference_size, reference_pins = read_abstract(args.reference)
    size, pins = read_abstract(args.abstract)
    faults = []
    if size != reference_size:
        faults.append("size %s x %s, where the reference is %s x %s" % (size + reference_size))
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append("pin %s is missing" % name)
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append("pin %s is not in the reference" % name)
    for name in sorted(set(pins) & set(reference_pins)):
        for key in ("direction", "use", "shapes"):
            if pins[name][key] != reference_pins[name][key]:
                faults.append("pin %s: %s %s, where the reference has %s" % (name, key, pins[name][key], reference_pins[name][key]))
    supply = sum(1 for name in pins if pins[name]["use"] in ("POWER", "GROUND"))
    print("size %s x %s um; %d pins, %d of them supply; %d shapes compared" % (
        size + (len(pins), supply, sum(len(pin["shapes"]) for pin in pins.values()))))
    for fault in faults[:40]:
        print("FAIL " + fault)
    if len(faults) > 40:
        print("FAIL and %d more" % (len(faults) - 40))
    print("LEF %s: %s against %s" % ("FAIL" if faults else "PASS", args.abstract, args.reference))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
