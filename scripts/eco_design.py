import argparse
import json

parser = argparse.ArgumentParser(description="design file of a patched copy, with its sources named from the project's root")
parser.add_argument("design")
parser.add_argument("--root", required=True, help="the copy's folder, relative to the project's root")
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
print(json.dumps(design, indent=2))
