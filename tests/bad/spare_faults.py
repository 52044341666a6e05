"""Write faulty copies of a DEF with spare groups, one per fault, for the spare report to refuse."""

import argparse
import os
import re
import sys
import tomllib


def split_section(text, name):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    end = re.search(r"^END %s\b" % name, text, re.M)
    if not start or not end:
        sys.exit("no %s section" % name)
    pieces = text[start.end():end.start()].split(";")
    return start.start(), end.start(), [piece + ";" for piece in pieces[:-1]], pieces[-1]


def join_section(text, name, begin, end, statements, tail):
    return text[:begin] + "%s %d ;" % (name, len(statements)) + "".join(statements) + tail + text[end:]


def name_of(statement):
    return re.match(r"\s*-\s+(\S+)", statement).group(1)


def connection(instance, pin):
    return re.compile(r"\s*\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)))


class Layout:
    def __init__(self, text, prefix):
        self.text = text
        self.prefix = prefix
        self.nets_at = split_section(text, "NETS")
        self.components_at = split_section(text, "COMPONENTS")
        self.masters = {}
        for statement in self.components_at[2]:
            words = statement.split()
            self.masters[words[1]] = words[2]
        self.spares = sorted(name for name in self.masters if name.startswith(prefix))
        if not self.spares:
            sys.exit("no component named %s* in the DEF" % prefix)
        self.groups = {}
        for name in self.spares:
            self.groups.setdefault(name[:len(prefix)] + name[len(prefix):].split("_")[0], []).append(name)

    def write(self, path, nets, components):
        begin, end, _, tail = self.nets_at
        text = join_section(self.text, "NETS", begin, end, nets, tail)
        begin, end, _, tail = split_section(text, "COMPONENTS")
        text = join_section(text, "COMPONENTS", begin, end, components, tail)
        with open(path, "w") as output:
            output.write(text)

    def without_groups(self, removed):
        cells = {name for group in removed for name in self.groups[group]}
        components = [statement for statement in self.components_at[2] if name_of(statement) not in cells]
        tie_nets = {group + "_tie_lo" for group in removed}
        nets = []
        for statement in self.nets_at[2]:
            if name_of(statement) in tie_nets:
                continue
            for instance in cells & set(re.findall(r"\(\s*(%s\S+)\s" % re.escape(self.prefix), statement)):
                statement = re.sub(r"\s*\(\s*%s\s+\S+\s*\)" % re.escape(instance), "", statement)
            nets.append(statement)
        return nets, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", help="DEF with spare groups that passes the spare report")
    parser.add_argument("folder", help="where the faulty DEFs are written")
    parser.add_argument("--plan", default="spare/plan.toml")
    args = parser.parse_args()

    with open(args.plan, "rb") as source:
        plan = tomllib.load(source)
    with open(args.good) as source:
        layout = Layout(source.read(), plan["prefix"])
    os.makedirs(args.folder, exist_ok=True)
    nets = layout.nets_at[2]
    components = layout.components_at[2]
    net_index = {name_of(statement): number for number, statement in enumerate(nets)}

    # floating: the first gate input of the first group off its tie net
    group = sorted(layout.groups)[0]
    tie_net = group + "_tie_lo"
    if tie_net not in net_index:
        sys.exit("no net %s" % tie_net)
    statement = nets[net_index[tie_net]]
    pins = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            if not layout.masters.get(instance, "").startswith(("TIE", "SDF", "DFF", "ICG"))]
    if not pins:
        sys.exit("net %s connects no gate input" % tie_net)
    instance, pin = pins[0]
    faulty = list(nets)
    faulty[net_index[tie_net]] = connection(instance, pin).sub("", statement, count=1)
    layout.write(os.path.join(args.folder, "floating.def"), faulty, components)
    print("floating: %s %s taken off %s" % (instance, pin, tie_net))

    # clock: a spare flop's clock pin onto the first clock net driven by a cell
    flop = next((name for name in layout.spares if layout.masters[name].startswith(("SDFH", "DFF"))), None)
    if flop is None:
        sys.exit("no spare flop")
    flop_net = layout.prefix + flop[len(layout.prefix):].split("_")[0] + "_tie_lo"
    clock_net = next((name for name, number in net_index.items() if re.search(r"\+\s*USE\s+CLOCK\b", nets[number])
                      and "( PIN " not in nets[number]), None)
    if clock_net is None or flop_net not in net_index:
        sys.exit("no clock net driven by a cell, or no net %s" % flop_net)
    faulty = list(nets)
    faulty[net_index[flop_net]] = connection(flop, "CLK").sub("", nets[net_index[flop_net]], count=1)
    head = re.match(r"\s*-\s+\S+(?:\s*\(\s*\S+\s+\S+\s*\))*", nets[net_index[clock_net]])
    statement = nets[net_index[clock_net]]
    faulty[net_index[clock_net]] = statement[:head.end()] + " ( %s CLK )" % flop + statement[head.end():]
    layout.write(os.path.join(args.folder, "clock.def"), faulty, components)
    print("clock: %s CLK moved from %s to clock net %s" % (flop, flop_net, clock_net))

    # keep-out: the first tie-high cell onto the row site nearest the square's centre; it has no
    # pin on a net and no ECO function, so only the keep-clear check sees it
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+\d+\s+BY\s+1\s+STEP\s+(\d+)", layout.text, re.M)
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", layout.text, re.M).group(1))
    heights = sorted({int(y) for _, y, _, _ in rows})
    height = heights[1] - heights[0]
    step = int(rows[0][3])
    orients = {int(y) // height % 2: orient for _, y, orient, _ in rows}
    keepout = plan["targets"]["keepout"]
    x = round((keepout[0] + keepout[2]) / 2 * units / step) * step
    y = round((keepout[1] + keepout[3]) / 2 * units / height) * height
    moved = next((name for name in layout.spares if layout.masters[name].startswith("TIEHI")), None)
    if moved is None:
        sys.exit("no spare tie-high cell")
    faulty = [re.sub(r"\+\s*(PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\S+", "+ PLACED ( %d %d ) %s"
                     % (x, y, orients[y // height % 2]), statement) if name_of(statement) == moved else statement
              for statement in components]
    layout.write(os.path.join(args.folder, "keepout.def"), nets, faulty)
    print("keepout: %s moved to (%.3f, %.3f)" % (moved, x / units, y / units))

    # unclocked: the clk port's net keeps its port and loses every load
    port_net = next((name for name, number in net_index.items()
                     if re.search(r"\(\s*PIN\s+clk\s*\)", nets[number])), None)
    if port_net is None:
        sys.exit("no net on port clk")
    statement = nets[net_index[port_net]]
    head = re.match(r"(\s*-\s+\S+)(?:\s*\(\s*\S+\s+\S+\s*\))*", statement)
    faulty = list(nets)
    faulty[net_index[port_net]] = head.group(1) + " ( PIN clk )" + statement[head.end():]
    layout.write(os.path.join(args.folder, "unclocked.def"), faulty, components)
    print("unclocked: net %s keeps only its port" % port_net)

    # control groups: every group with an AO33
    control = sorted(group for group, names in layout.groups.items()
                     if any(re.match(r"AO33x", layout.masters[name]) for name in names))
    if not control:
        sys.exit("no control group")
    layout.write(os.path.join(args.folder, "control.def"), *layout.without_groups(control))
    print("control: groups %s removed" % ", ".join(control))

    # most groups: three standard groups in four, the control groups kept
    standard = sorted(set(layout.groups) - set(control))
    removed = [group for number, group in enumerate(standard) if number % 4]
    layout.write(os.path.join(args.folder, "most.def"), *layout.without_groups(removed))
    print("most: %d of %d standard groups removed, %d kept with the %d control groups"
          % (len(removed), len(standard), len(standard) - len(removed), len(control)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
