"""Trace the scan chains of a flat gate netlist from scan_in to scan_out and write each chain's
length, inversion and clock for the shift bench."""

import argparse
import collections
import re
import sys

CHAINS = 16
CLOCKS = ("clk", "axil_clk")

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

# cells that pass a signal from A to Y, and those of them that invert it
PASSING = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, text):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            self.master[name] = master
            self.pins[name] = {}
            for pin, connection in PIN.findall(body):
                # bus concatenations appear only on the memory macros, away from the chains
                if not connection.strip() or connection.strip().startswith("{"):
                    continue
                net = net_name(connection)
                self.pins[name][pin] = net
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in ASSIGN.findall(text):
            target, source = net_name(target), net_name(source)
            self.driver[target] = ("=" + source, "=")
            self.loads[source].append(("=" + target, "="))

    def passing_loads(self, net):
        """Loads behind a net through buffers, inverters and assigns, with the inversions on the way."""
        found = []
        queue = [(net, 0, [])]
        seen = set()
        while queue:
            net, inversions, cells = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if pin == "=":
                    queue.append((name[1:], inversions, cells))
                elif pin == "A" and PASSING.match(self.master[name]) and "Y" in self.pins[name]:
                    inverts = 1 if INVERTING.match(self.master[name]) else 0
                    queue.append((self.pins[name]["Y"], inversions + inverts, cells + [name]))
                else:
                    found.append((name, pin, inversions, cells))
        return found

    def reached(self, net):
        """Nets that carry a net's value unchanged, through buffers and assigns."""
        nets = {net}
        queue = [net]
        while queue:
            for name, pin in self.loads.get(queue.pop(), []):
                if pin == "=":
                    target = name[1:]
                elif pin == "A" and PASSING.match(self.master[name]) and not INVERTING.match(self.master[name]):
                    target = self.pins[name].get("Y")
                else:
                    continue
                if target and target not in nets:
                    nets.add(target)
                    queue.append(target)
        return nets

    def source(self, net):
        """Port behind a net through buffers, inverters, assigns and clock gates, with the inversions."""
        inversions = 0
        for _ in range(256):
            if net not in self.driver:
                return net, inversions
            name, pin = self.driver[net]
            if pin == "=":
                net = name[1:]
                continue
            master = self.master[name]
            if PASSING.match(master) and "A" in self.pins[name]:
                inversions += 1 if INVERTING.match(master) else 0
                net = self.pins[name]["A"]
            elif CLOCK_GATE.match(master) and "CLK" in self.pins[name]:
                net = self.pins[name]["CLK"]
            else:
                return "%s (%s)" % (name, master), inversions
        return "a loop at %s" % net, inversions


def trace(netlist, chain, problems):
    """Flops of one chain in shift order, the inversions between scan_in and scan_out, and its clock."""
    flops = []
    inversions = 0
    clocks = collections.Counter()
    net = "scan_in[%d]" % chain
    visited = set()
    while True:
        loads = netlist.passing_loads(net)
        following = [load for load in loads if load[1] == "SI" and SCAN_FLOP.match(netlist.master[load[0]])]
        gates = []
        for name, pin, gate_inversions, _ in loads:
            if netlist.master[name].startswith("AND2") and pin in ("A", "B"):
                other = netlist.pins[name].get("B" if pin == "A" else "A", "")
                port, other_inversions = netlist.source(other)
                output = netlist.pins[name].get("Y", "")
                if port == "test_mode" and other_inversions % 2 == 0 and \
                        "scan_out[%d]" % chain in netlist.reached(output):
                    gates.append((name, gate_inversions))
        if len(following) + len(gates) != 1:
            problems.append("chain %d breaks after %d flops: net %s reaches %d scan inputs and %d scan_out gates"
                            % (chain, len(flops), net, len(following), len(gates)))
            return flops, inversions, clocks
        if gates:
            inversions += gates[0][1]
            return flops, inversions, clocks
        name, _, link_inversions, _ = following[0]
        if name in visited:
            problems.append("chain %d runs into %s a second time" % (chain, name))
            return flops, inversions, clocks
        visited.add(name)
        inversions += link_inversions + 1
        clock, clock_inversions = netlist.source(netlist.pins[name].get("CLK", ""))
        if clock_inversions % 2:
            clock += " (inverted)"
        clocks[clock] += 1
        flops.append(name)
        if "QN" not in netlist.pins[name]:
            problems.append("chain %d: %s has no QN net" % (chain, name))
            return flops, inversions, clocks
        net = netlist.pins[name]["QN"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True, help="bench include to write")
    parser.add_argument("--spare", metavar="PREFIX",
                        help="scan flops named PREFIX* may stand off the chains with clock, scan input and scan enable tied")
    parser.add_argument("--flops", metavar="FILE", help="list of each chain's flops in shift order to write")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    scan_flops = sum(1 for master in netlist.master.values() if SCAN_FLOP.match(master))
    if scan_flops == 0:
        sys.exit("%s: no scan flops found" % args.netlist)

    problems = []
    rows = []
    on_chains = collections.Counter()
    lists = []
    for chain in range(CHAINS):
        flops, inversions, clocks = trace(netlist, chain, problems)
        on_chains.update(flops)
        lists.append(flops)
        if len(clocks) != 1 or next(iter(clocks)) not in CLOCKS:
            problems.append("chain %d is clocked from %s" % (chain, dict(clocks)))
        clock = clocks.most_common(1)[0][0] if clocks else "none"
        rows.append((chain, len(flops), inversions % 2, clock, flops[0] if flops else "-", flops[-1] if flops else "-"))
    twice = [name for name, count in on_chains.items() if count > 1]
    if twice:
        problems.append("%d flops on more than one chain, first %s" % (len(twice), twice[0]))
    # spare flops off the chains, each with its clock and scan pins on a tie-low cell
    spares = []
    if args.spare:
        for name, master in sorted(netlist.master.items()):
            if not SCAN_FLOP.match(master) or not name.startswith(args.spare) or name in on_chains:
                continue
            spares.append(name)
            for pin in ("CLK", "SI", "SE"):
                driver = netlist.driver.get(netlist.pins[name].get(pin, ""))
                if driver is None or not netlist.master.get(driver[0], "").startswith("TIELO"):
                    problems.append("spare flop %s off the chains has its %s pin not on a tie-low cell" % (name, pin))
    if len(on_chains) + len(spares) != scan_flops:
        problems.append("%d of %d scan flops on the chains" % (len(on_chains), scan_flops - len(spares)))

    print("chain  flops  inverts  clock     first and last flop")
    for chain, length, inverts, clock, first, last in rows:
        print("%5d  %5d  %7s  %-8s  %s ... %s" % (chain, length, "yes" if inverts else "no", clock, first, last))
    print("%d of %d scan flops on %d chains" % (len(on_chains), scan_flops - len(spares), CHAINS))
    if args.spare:
        print("%d spare scan flops off the chains, clock, scan input and scan enable tied low" % len(spares))
    for problem in problems:
        print("FAIL " + problem)
    if problems:
        return 1

    if args.flops:
        with open(args.flops, "w") as listing:
            for chain, flops in enumerate(lists):
                for position, name in enumerate(flops):
                    listing.write("%d\t%d\t%s\n" % (chain, position, name))
    with open(args.include, "w") as include:
        include.write("// generated by tests/scan/chains.py from %s\n" % args.netlist)
        include.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(str(row[1]) for row in rows)))
        include.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n" % (CHAINS, ", ".join(str(row[2]) for row in rows)))
        include.write("localparam bit CHAIN_ON_AXIL_CLK [%d] = '{%s};\n"
                      % (CHAINS, ", ".join("1" if row[3] == "axil_clk" else "0" for row in rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
