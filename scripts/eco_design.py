import argparse
import json
import sys

parser = argparse.ArgumentParser(description="design file of a patched copy, with its sources named from the project's root")
parser.add_argument("design")
parser.add_argument("--root", required=True, help="the copy's folder, relative to the project's root")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="a clock's period and target in ns, for a copy timed at another period")
parser.add_argument("--flow-config", help="the copy's flow settings, in place of the design file's")
parser.add_argument("--flow-sdc", action="append", help="the copy's flow constraints, in place of the design file's")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# the bench's data files are read from the project's root and stay as they are
def moved(paths):
    return [f"{args.root}/{path}" for path in paths]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
for word in args.clock:
    port, _, period = word.partition("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or not period:
        sys.exit(f"--clock {word}: the design has no clock {port}, or no period is given")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)

if args.flow_config:
    design["flow"]["config"] = args.flow_config
if args.flow_sdc:
    design["flow"]["sdc"] = args.flow_sdc

print(json.dumps(design, indent=2))
