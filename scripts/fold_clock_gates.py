"""Copy a gate netlist with the clock gates that the clock tree cloned merged back into one."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CLONE = re.compile(r"^clone_\d+_(.+)$")


def flat_name(name):
    return re.sub(r"[.\[\]]", "_", name)


def net_text(net):
    return net.strip() + " "


def fold(text, top, output_pin):
    header = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not header:
        sys.exit("no module %s in the netlist" % top)
    end = text.find("endmodule", header.end())

    gates = {}
    for match in INSTANCE.finditer(text, header.end(), end):
        pins = dict(PIN.findall(match.group(3)))
        if output_pin in pins:
            name = match.group(2).strip().lstrip("\\")
            gates[name] = (match.span(), pins)

    originals = {}
    for name in gates:
        if not CLONE.match(name):
            originals.setdefault(flat_name(name), []).append(name)

    # clone_<n>_<gate> comes from the gate whose name, with dots and brackets as underscores, is
    # <gate>. The clone goes, and its loads move to the output net of that gate, so the names that
    # synthesis gave stay in place for the hints. The copy proves nothing about the clones until
    # it has been checked against the netlist it came from
    moved = {}
    clones = []
    for name, (span, pins) in gates.items():
        match = CLONE.match(name)
        if not match:
            continue
        found = originals.get(match.group(1), [])
        if len(found) != 1:
            sys.exit("clone %s has %d gates it may come from" % (name, len(found)))
        moved[pins[output_pin].strip()] = gates[found[0]][1][output_pin].strip()
        clones.append(span)

    def reconnect(match):
        net = match.group(2).strip()
        if net not in moved:
            return match.group(0)
        return ".%s(%s)" % (match.group(1), net_text(moved[net]))

    pieces = []
    last = header.end()
    for begin, finish in sorted(clones):
        pieces.append(PIN.sub(reconnect, text[last:begin]))
        last = finish
    pieces.append(PIN.sub(reconnect, text[last:end]))
    body = "".join(pieces)
    return text[:header.end()] + body + text[end:], len(clones), len(gates) - len(clones)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output-pin", default="GCLK", help="output pin of the clock gate cells")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    result, folded, kept = fold(text, args.top, args.output_pin)
    with open(args.output, "w") as target:
        target.write(result)
    print("%s: %d clones merged back into %d clock gates" % (args.output, folded, kept))


if __name__ == "__main__":
    main()
