"""Copy a gate netlist with the library cell of one instance replaced, as a bad input for the equivalence check."""

import argparse
import re
import sys


def swap_cell(text, instance, cell):
    name = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance) + r"\b"
    pattern = re.compile(r"^(\s*)(\w+)(\s+)(%s)" % name, re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("%d instances named %s" % (len(found), instance))
    old = found[0][1]
    return pattern.sub(lambda match: match.group(1) + cell + match.group(3) + match.group(4), text), old


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    result, old = swap_cell(text, args.instance, args.cell)
    with open(args.output, "w") as target:
        target.write(result)
    print("%s: %s is now %s instead of %s" % (args.output, args.instance, args.cell, old))


if __name__ == "__main__":
    main()
