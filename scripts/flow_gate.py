"""Hold the flow's own figures for its last stage to zero misses, unless signoff/pending lists them."""

import argparse
import fnmatch
import glob
import json
import os
import sys

STAGES = ["floorplan", "globalplace", "detailedplace", "cts", "globalroute", "detailedroute", "finish"]

# figure, the first stage that answers for it, the pending keys that cover a miss, and how a
# miss shows; hold is repaired only from the clock tree on
FIGURES = [
    ("timing__setup__ws", "floorplan", ["mle:slack", "mle:slack:setup*"], lambda value: value < 0),
    ("timing__hold__ws", "cts", ["mle:slack", "mle:slack:hold*"], lambda value: value < 0),
    ("route__drc_errors", "detailedroute", ["mle:routing", "mle:routing:*", "mle:drc", "mle:drc:*"],
     lambda value: value > 0),
    ("antenna__violating__nets", "detailedroute", ["mle:antenna", "mle:antenna:*"], lambda value: value > 0),
]


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        with open(path) as rows:
            for row in rows:
                words = row.split()
                if words and not words[0].startswith("#"):
                    keys.append(words[0])
    return keys


def covered(patterns, keys):
    return [key for key in keys for pattern in patterns if fnmatch.fnmatch(key, pattern) or fnmatch.fnmatch(pattern, key)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("metrics", help="folder of the flow's metric files (*.json)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = {}
    for path in sorted(glob.glob(os.path.join(args.metrics, "*.json"))):
        with open(path) as source:
            try:
                content = json.load(source)
            except json.JSONDecodeError as error:
                sys.exit("%s: not readable (%s)" % (path, error))
        if isinstance(content, dict):
            figures.update(content)
    reached = [stage for stage in STAGES if any(key.startswith(stage + "__") for key in figures)]
    if not reached:
        sys.exit("%s: no figures of any flow stage" % args.metrics)
    stage = reached[-1]
    keys = pending_keys(args.pending)

    failed = 0
    judged = 0
    for name, first, patterns, missed in FIGURES:
        if STAGES.index(stage) < STAGES.index(first):
            print("not yet %s: judged from %s on" % (name, first))
            continue
        keys_found = ["%s__%s" % (later, name) for later in STAGES[STAGES.index(first):STAGES.index(stage) + 1]
                      if "%s__%s" % (later, name) in figures]
        if not keys_found:
            print("FAIL %s: no stage from %s to %s reports it" % (name, first, stage))
            failed += 1
            continue
        judged += 1
        key = keys_found[-1]
        value = figures[key]
        if not isinstance(value, (int, float)):
            print("FAIL %s: %r is no number" % (key, value))
            failed += 1
        elif not missed(value):
            print("pass %s = %s" % (key, value))
        elif covered(patterns, keys):
            print("open %s = %s, listed in %s as %s" % (key, value, args.pending, ", ".join(covered(patterns, keys))))
        else:
            print("FAIL %s = %s, not listed in %s" % (key, value, args.pending))
            failed += 1
    if not judged and not failed:
        sys.exit("stage %s has none of the judged figures" % stage)
    print("last stage reached: %s" % stage)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
