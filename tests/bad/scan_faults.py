"""Copy a gate netlist with one scan chain broken, with two flops of different clocks swapped
between their chains, or with a spare flop clocked from the tree."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import chains  # noqa: E402


def chain_flops(netlist, chain):
    problems = []
    flops, _, _ = chains.trace(netlist, chain, problems)
    if problems:
        sys.exit("the good netlist has a broken chain: %s" % problems[0])
    return flops


def reconnect(text, instance, pin, net):
    """Point one pin of one instance at another net."""
    escaped = "\\" + instance + " " if not re.fullmatch(r"\w+", instance) else instance + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit("instance %s not found" % instance)
    end = text.find(";", start)
    body = text[start:end]
    target = "\\" + net + " " if not re.fullmatch(r"[\w\[\]]+", net) else net
    changed, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda match: ".%s(%s)" % (pin, target), body)
    if count != 1:
        sys.exit("%s has no pin %s" % (instance, pin))
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["break", "swap", "spare_clock"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    netlist = chains.Netlist(text)

    # break: the middle flop of chain 5 takes its scan input from its own functional input
    if args.fault == "break":
        flops = chain_flops(netlist, 5)
        flop = flops[len(flops) // 2]
        text = reconnect(text, flop, "SI", netlist.pins[flop]["D"])
        print("chain 5: %s (flop %d of %d) takes SI from its D net" % (flop, len(flops) // 2 + 1, len(flops)))

    # spare_clock: the first spare flop takes its clock from the first flop of chain 1
    elif args.fault == "spare_clock":
        spares = sorted(name for name, master in netlist.master.items()
                        if name.startswith("spare_") and chains.SCAN_FLOP.match(master))
        if not spares:
            sys.exit("the netlist has no spare flop")
        flop = chain_flops(netlist, 1)[0]
        text = reconnect(text, spares[0], "CLK", netlist.pins[flop]["CLK"])
        print("%s takes its clock from %s's leaf net %s" % (spares[0], flop, netlist.pins[flop]["CLK"]))

    # swap: the middle flops of chain 0 (axil_clk) and chain 7 (clk) trade places
    else:
        first = chain_flops(netlist, 0)
        second = chain_flops(netlist, 7)
        a, b = len(first) // 2, len(second) // 2
        pins = netlist.pins
        text = reconnect(text, first[a], "SI", pins[second[b]]["SI"])
        text = reconnect(text, second[b], "SI", pins[first[a]]["SI"])
        text = reconnect(text, first[a + 1], "SI", pins[second[b + 1]]["SI"])
        text = reconnect(text, second[b + 1], "SI", pins[first[a + 1]]["SI"])
        print("chain 0 flop %d (%s) and chain 7 flop %d (%s) swapped" % (a + 1, first[a], b + 1, second[b]))

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
