import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="the fan-in cones that an ECO takes from a patched netlist, as Tcl lists for the layout ECO")
parser.add_argument("patched", help="synthesized netlist of the patched RTL")
parser.add_argument("start", help="synthesized netlist of the released RTL, for its register names")
parser.add_argument("--changed", required=True, help="file of register names or patterns whose logic the patch changes")
parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
parser.add_argument("--tcl", required=True)
parser.add_argument("--summary", required=True)
args = parser.parse_args()

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in instance_pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        cells[name.lstrip("\\").strip()] = (master, {pin: net.strip() for pin, net in pin_pattern.findall(pins)})
    return cells


def is_output(master, pin):
    return pin in OUTPUTS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def register_name(name):
    return re.sub(r"\$_\w+_$", "", name)


patched = read_netlist(args.patched)
start = read_netlist(args.start)
start_registers = {register_name(name) for name, (master, _) in start.items() if master.startswith(("DFF", "SDF"))}

driver = {}
loads = {}
for name, (master, pins) in patched.items():
    for pin, net in pins.items():
        if is_output(master, pin):
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

with open(args.changed) as handle:
    patterns = [line.split("#")[0].strip() for line in handle]
patterns = [pattern for pattern in patterns if pattern]



# patterns take * as their only wildcard, since register names hold brackets
def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


registers = {register_name(name): name for name, (master, _) in patched.items() if master.startswith(("DFF", "SDF"))}
new = sorted(name for name in registers if name not in start_registers)
changed = sorted(name for name in registers if name in start_registers
                 and any(matches(name, pattern) for pattern in patterns))
unmatched = [pattern for pattern in patterns if not any(matches(name, pattern) for name in registers)]
if unmatched:
    sys.exit(f"eco_cones: no register of the patched netlist matches {', '.join(unmatched)}")
taken = new + changed


def leaf(net):
    """the start database's name for a cone input, or None for a gate to take in"""
    if net not in driver:
        if net.startswith("1'b"):
            sys.exit(f"eco_cones: constant {net} in a cone")
        return ("port", net)
    name, pin = driver[net]
    master = patched[name][0]
    if master.startswith(SEQUENTIAL):
        if master.startswith(("DFF", "SDF")):
            return ("register", register_name(name), pin)
        return ("pin", name, pin)
    return None


# cones, from each taken register's data input back to register outputs, ports and macro pins
cone = {}
inputs = set()
stack = [patched[registers[name]][1]["D"] for name in taken]
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    source = leaf(net)
    if source is not None:
        inputs.add(source)
        continue
    name, _ = driver[net]
    master, pins = patched[name]
    cone[name] = (master, pins)
    for pin, input_net in pins.items():
        if not is_output(master, pin):
            stack.append(input_net)

# a new register must be read only inside the taken cones, or another register's logic changed too
def fed_registers(cell):
    """the registers and ports that a cell's output reaches through logic"""
    found = set()
    stack = [cell]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        master, pins = patched[current]
        for pin, net in pins.items():
            if not is_output(master, pin):
                continue
            if net not in loads:
                found.add(net)
            for load, _ in loads.get(net, []):
                if patched[load][0].startswith(SEQUENTIAL):
                    found.add(register_name(load))
                else:
                    stack.append(load)
    return sorted(found)[:4]


readers = []
for name in new:
    for net in (patched[registers[name]][1].get("QN"), patched[registers[name]][1].get("Q")):
        for load, pin in loads.get(net, []) if net else []:
            load_master = patched[load][0]
            inside = load in cone or (load_master.startswith(("DFF", "SDF")) and register_name(load) in taken)
            if not inside:
                readers.append(f"{', '.join(fed_registers(load)) or load} reads new register {name}")
if readers:
    sys.exit("eco_cones: logic outside the listed registers reads a new register:\n  " + "\n  ".join(sorted(set(readers))[:20]))

# new nets and references to the start database
net_names = {}


def reference(net):
    source = leaf(net)
    if source is not None and source[0] == "register" and source[1] in new:
        source = None
    if source is not None:
        return "{" + " ".join(source) + "}"
    if net not in net_names:
        net_names[net] = f"{args.prefix}n{len(net_names)}"
    return "{net " + net_names[net] + "}"


lines = ["# generated by scripts/eco_cones.py from the patched synthesis; do not edit"]
lines.append("set eco_registers {")
for name in taken:
    instance = registers[name]
    master, pins = patched[instance]
    scan = re.sub(r"^DFFHQNx([123])_", r"SDFHx\1_", master)
    if scan == master:
        sys.exit(f"eco_cones: {instance} is a {master}, which has no scan twin")
    clock = pins["CLK"]
    kind = "new" if name in new else "changed"
    output = reference(pins["QN"]) if name in new else "{}"
    lines.append(f"  {{{kind} {{{name}}} {{{instance}}} {scan} {clock} {reference(pins['D'])} {output}}}")
lines.append("}")
lines.append("set eco_cells {")
for name in sorted(cone):
    master, pins = cone[name]
    connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
    lines.append(f"  {{{{{args.prefix}{name}}} {master} {{{connections}}}}}")
lines.append("}")
with open(args.tcl, "w") as handle:
    handle.write("\n".join(lines) + "\n")

masters = {}
for master, _ in cone.values():
    masters[master] = masters.get(master, 0) + 1
with open(args.summary, "w") as handle:
    handle.write(f"new registers      {len(new)}: {' '.join(new)}\n")
    handle.write(f"changed registers  {len(changed)}\n")
    handle.write(f"cone cells         {len(cone)}\n")
    handle.write(f"cone inputs        {len(inputs)} ({sum(1 for source in inputs if source[0] == 'register')} register outputs, "
                 f"{sum(1 for source in inputs if source[0] == 'port')} ports)\n")
    handle.write(f"new nets           {len(net_names)}\n")
    for master in sorted(masters):
        handle.write(f"  {masters[master]:4d} {master}\n")
print(open(args.summary).read(), end="")
