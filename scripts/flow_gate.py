"""Hold the flow's own figures for its last stage to their bars, unless signoff/pending lists a miss with its figure."""

import argparse
import glob
import json
import os
import re
import sys

STAGES = ["floorplan", "globalplace", "detailedplace", "cts", "globalroute", "detailedroute", "finish"]

# routed cells, taps and end caps left out; the plan's budget of one sign-off run
CELL_LIMIT = 110000

# figure, the first stage that answers for it, the pending key that covers a miss, and how a
# miss shows; hold is repaired only from the clock tree on
FIGURES = [
    ("timing__setup__ws", "floorplan", "flow_setup_wns", lambda value: value < 0),
    ("timing__hold__ws", "cts", "flow_hold_wns", lambda value: value < 0),
    ("route__overflow", "globalroute", "flow_grt_overflow", lambda value: value > 0),
    ("design__cells", "floorplan", "flow_cells", lambda value: value > CELL_LIMIT),
    ("route__drc_errors", "detailedroute", "flow_drc", lambda value: value > 0),
    ("antenna__violating__nets", "detailedroute", "flow_antenna", lambda value: value > 0),
]

# log files of the stages that the metric files leave out
GRT_LOG = "5_1_grt.log"
TAP_LOG = "2_3_floorplan_tapcell.log"


def pending_rows(path):
    rows = {}
    if os.path.exists(path):
        with open(path) as lines:
            for line in lines:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def numbers(text):
    return [float(word.replace(",", "")) for word in re.findall(r"-?\d[\d,]*(?:\.\d+)?", text)]


def worse(name, value, listed):
    """Slacks are worse when lower, counts when higher."""
    if name.startswith("timing__"):
        return round(value) < listed
    return round(value) > listed


def final_overflow(path):
    """Total overflow of the router's last congestion report, or None without one."""
    total = None
    final = False
    with open(path) as lines:
        for line in lines:
            if "Final congestion report" in line:
                final = True
            elif final and line.startswith("Total"):
                total = int(line.split()[-1])
                final = False
    return total


def physical_cells(path):
    """Taps and end caps that the floorplan inserted."""
    count = 0
    found = False
    with open(path) as lines:
        for line in lines:
            match = re.search(r"Inserted (\d+) (endcaps|tapcells)", line)
            if match:
                count += int(match.group(1))
                found = True
    return count if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("metrics", help="folder of the flow's metric files (*.json) and logs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key-prefix", default="flow_",
                        help="the pending rows' prefix for this layout, in place of flow_ (fast_flow_ for the speed grade)")
    parser.add_argument("--cell-limit", type=int, default=CELL_LIMIT,
                        help="routed cells allowed, taps and end caps left out (default %(default)s)")
    parser.add_argument("--overflow", action="store_true", help="print the global route's overflow and stop")
    args = parser.parse_args()
    globals()["CELL_LIMIT"] = args.cell_limit

    if args.overflow:
        path = os.path.join(args.metrics, GRT_LOG)
        overflow = final_overflow(path) if os.path.exists(path) else None
        if overflow is None:
            sys.exit("%s: no final congestion report" % path)
        print(overflow)
        return 0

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

    # overflow from the router's log, cells less the floorplan's taps and end caps
    failed = 0
    if "globalroute" in reached:
        path = os.path.join(args.metrics, GRT_LOG)
        overflow = final_overflow(path) if os.path.exists(path) else None
        if overflow is None:
            print("FAIL route__overflow: no final congestion report in %s" % path)
            failed += 1
        else:
            figures["globalroute__route__overflow"] = overflow
    path = os.path.join(args.metrics, TAP_LOG)
    taps = physical_cells(path) if os.path.exists(path) else None
    if taps is None:
        print("FAIL design__cells: no tap count in %s" % path)
        failed += 1
    else:
        for later in reached:
            key = "%s__design__instance__count__stdcell" % later
            if key in figures:
                figures["%s__design__cells" % later] = figures[key] - taps

    rows = pending_rows(args.pending)
    judged = 0
    for name, first, row_key, missed in FIGURES:
        row_key = args.key_prefix + row_key[len("flow_"):]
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
        elif row_key not in rows:
            print("FAIL %s = %s, not listed in %s" % (key, value, args.pending))
            failed += 1
        elif not numbers(rows[row_key]) or worse(name, value, numbers(rows[row_key])[0]):
            # a row's first number is the listed figure; a run that comes out worse than it fails,
            # so a row covers the miss it states and no regression behind it
            print("FAIL %s = %s, worse than the figure that %s in %s lists: %s" % (key, value, row_key,
                                                                                   args.pending, rows[row_key]))
            failed += 1
        else:
            print("open %s = %s, listed in %s as %s" % (key, value, args.pending, row_key))
    if not judged and not failed:
        sys.exit("stage %s has none of the judged figures" % stage)
    print("last stage reached: %s" % stage)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
