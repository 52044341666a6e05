"""Copy a gate netlist with some output ports of its top module turned into inner wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit("no module %s in the netlist" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("module %s has no port %s" % (top, ", ".join(missing)))
    kept = [name for name in names if name not in ports]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body)
        if count != 1:
            sys.exit("port %s is not declared as one output of %s" % (port, top))
    return text[:header.start(1)] + ", ".join(kept) + text[header.end(1):header.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
