"""Place the spare-cell groups of spare/plan.toml on the free sites of a routed layout.

Reads the layout dump that spare/layout.tcl writes (rows, masters and instances in database
units) and writes one line per spare cell: group, name, master, x, y, orientation and the group's
tie net. Only sites under fill and decap cells, or empty, are taken, and never a site in a
keep-clear box, in a macro's halo, on a slice register's assigned site or beside a clock-tree cell.
"""

import argparse
import math
import re
import sys
import tomllib

TAGS = {"tie low": "tielo", "tie high": "tiehi", "scan flop": "sdfh", "clock gate": "icg",
        "inverter": "inv", "buffer": "buf"}


def tag(function):
    return TAGS.get(function, function.lower().replace(" ", ""))


def read_dump(path):
    rows, masters, insts = [], {}, []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "units":
                units = int(fields[1])
            elif kind == "row" and len(fields) == 8:
                rows.append(dict(name=fields[1], x=int(fields[2]), y=int(fields[3]), orient=fields[4],
                                 site=int(fields[5]), sites=int(fields[6]), height=int(fields[7])))
            elif kind == "master" and len(fields) == 4:
                masters[fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "inst" and len(fields) == 9:
                insts.append(dict(name=fields[1], master=fields[2], type=fields[3],
                                  box=tuple(int(value) for value in fields[4:8]), clock=fields[8] == "1"))
            else:
                sys.exit("%s:%d: unparsed line" % (path, number))
    if not rows or not insts or not masters:
        sys.exit("%s: no rows, masters or instances" % path)
    return units, rows, masters, insts


def plain(name):
    return re.sub(r"\$_\w+_$", "", name.replace("\\", ""))


def register_patterns(path):
    patterns = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(re.compile(re.escape(line).replace(r"\*", ".*") + "$"))
    return patterns


def congestion_markers(path, units):
    """Centre and overflow of each marker of the global route's congestion report."""
    markers = []
    overflow = None
    with open(path) as lines:
        for line in lines:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                overflow = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if overflow is None:
                    sys.exit("%s: a marker without its overflow" % path)
                x0, y0, x1, y1 = (float(value) * units for value in match.groups())
                markers.append(((x0 + x1) / 2, (y0 + y1) / 2, overflow))
                overflow = None
    return markers


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--slice-sites", required=True)
    parser.add_argument("--congestion", required=True, help="the global route's congestion report of the start layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan, "rb") as source:
        plan = tomllib.load(source)
    units, rows, masters, insts = read_dump(args.dump)
    um = lambda value: int(round(value * units))
    prefix = plan["prefix"]
    if any(inst["name"].startswith(prefix) for inst in insts):
        sys.exit("the start layout has cells named %s* already" % prefix)

    # blocked spans of each row height: every cell but fill and decap
    site = rows[0]["site"]
    height = rows[0]["height"]
    blocked = {}
    for inst in insts:
        if inst["type"] == "CORE_SPACER":
            continue
        x0, y0, x1, y1 = inst["box"]
        for y in range(y0 - y0 % height, y1, height):
            blocked.setdefault(y, []).append((x0, x1))

    # keep-clear boxes
    keep_clear = [tuple(um(value) for value in entry["box"]) for entry in plan["keep_clear"]]
    clear = list(keep_clear)
    halo = um(plan["halo_um"])
    margin_x, margin_y = (um(value) for value in plan["clock_margin_um"])
    for inst in insts:
        x0, y0, x1, y1 = inst["box"]
        if inst["type"] == "BLOCK":
            clear.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        elif inst["clock"]:
            clear.append((x0 - margin_x, y0 - margin_y, x1 + margin_x, y1 + margin_y))
    widths = {inst["name"]: inst["box"][2] - inst["box"][0] for inst in insts}
    with open(args.slice_sites) as lines:
        next(lines)
        for line in lines:
            name, x, y = line.split("\t")[:3]
            if name not in widths:
                sys.exit("%s: slice register %s is not in the layout" % (args.slice_sites, name))
            clear.append((um(float(x)), um(float(y)), um(float(x)) + widths[name], um(float(y)) + height))
    for box in clear:
        for y in range(box[1] - box[1] % height, box[3], height):
            blocked.setdefault(y, []).append((box[0], box[2]))

    # free spans of each row, merged
    free = {}
    for row in rows:
        start, end = row["x"], row["x"] + row["sites"] * row["site"]
        spans = []
        cursor = start
        for x0, x1 in sorted(blocked.get(row["y"], [])):
            if x1 <= cursor or x0 >= end:
                continue
            if x0 > cursor:
                spans.append([cursor, x0])
            cursor = max(cursor, x1)
        if cursor < end:
            spans.append([cursor, end])
        free.setdefault(row["y"], []).extend([span + [row] for span in spans])

    def nearby(cy, radius):
        first = int((cy - radius - height / 2) // height) * height
        return [y for y in range(max(first, 0), int(cy + radius) + 1, height) if abs(y + height / 2 - cy) <= radius]

    def room(cx, cy, radius):
        total = longest = 0
        for y in nearby(cy, radius):
            for x0, x1, row in free.get(y, []):
                length = max(0, min(x1, cx + radius) - max(x0, cx - radius))
                total += length
                longest = max(longest, length)
        return total, longest

    def place(width, cx, cy, limit):
        best = None
        for y in nearby(cy, limit):
            dy = y + height / 2 - cy
            for index, (x0, x1, row) in enumerate(free.get(y, [])):
                low, high = x0 + site, x1 - site - width
                if high < low:
                    continue
                x = min(max(cx - width / 2, low), high)
                x = row["x"] + math.ceil((x - row["x"]) / site) * site
                if x > high:
                    x -= site
                if x < low:
                    continue
                distance = math.hypot(x + width / 2 - cx, dy)
                if distance <= limit and (best is None or distance < best[0]):
                    best = (distance, y, index, x, row)
        if best is None:
            return None
        distance, y, index, x, row = best
        x0, x1, row = free[y][index]
        free[y][index:index + 1] = [span for span in ([x0, x, row], [x + width, x1, row]) if span[1] > span[0]]
        return x, y, row["orient"]

    # group centres: the control groups around ECO 1's registers, then the grid
    patterns = register_patterns(args.registers)
    registers = [inst for inst in insts if any(pattern.match(plain(inst["name"])) for pattern in patterns)]
    if not registers:
        sys.exit("%s: no register of the layout matches" % args.registers)
    anchor = (sum((inst["box"][0] + inst["box"][2]) / 2 for inst in registers) / len(registers),
              sum((inst["box"][1] + inst["box"][3]) / 2 for inst in registers) / len(registers))
    centres = [("control", "control", (anchor[0] + um(entry["offset"][0]), anchor[1] + um(entry["offset"][1])))
               for entry in plan["control"]]
    for grid in plan["grid"]:
        for y in grid["y"]:
            for x in grid["x"]:
                centres.append(("standard", grid["region"], (um(x), um(y))))

    # overflow of the start's global route near a place, which the groups keep away from, since
    # their pins are hard to reach under a crowded route
    markers = congestion_markers(args.congestion, units)
    clearance = um(plan["congestion_clearance_um"])

    def crowding(cx, cy):
        return sum(overflow for x, y, overflow in markers if math.hypot(x - cx, y - cy) <= clearance)

    search = um(plan["search_um"])
    step = um(1.0)
    out = open(args.out, "w")
    placed = 0
    missing = []
    number = 0
    for kind, region, (gx, gy) in centres:
        # the point moves to the nearest place with twice the group's row length free within
        # 3 um and a span for its widest cell, else to the place with the most room
        if any(box[0] <= gx <= box[2] and box[1] <= gy <= box[3] for box in keep_clear):
            print("no group on the point (%.1f, %.1f) in a keep-clear box" % (gx / units, gy / units))
            continue
        needed = 2 * sum(entry["count"] * (masters[entry["master"]][0] + 2 * site) for entry in plan["group"][kind])
        widest = max(masters[entry["master"]][0] for entry in plan["group"][kind]) + 2 * site
        candidates = []
        for dx in range(-search, search + 1, step):
            for dy in range(-search, search + 1, step):
                if math.hypot(dx, dy) <= search:
                    candidates.append((math.hypot(dx, dy), room(gx + dx, gy + dy, um(3.0)), gx + dx, gy + dy))
        candidates.sort(key=lambda candidate: candidate[0])
        enough = [candidate for candidate in candidates if candidate[1][0] >= needed and candidate[1][1] >= widest]
        clear_of_overflow = [candidate for candidate in enough if crowding(candidate[2], candidate[3]) == 0]
        if clear_of_overflow:
            _, _, cx, cy = clear_of_overflow[0]
        elif enough:
            _, _, cx, cy = min(enough, key=lambda candidate: (crowding(candidate[2], candidate[3]), candidate[0]))
            print("the %s group at (%.1f, %.1f) stands within %.0f um of %d tracks of overflow"
                  % (kind, cx / units, cy / units, clearance / units, crowding(cx, cy)))
        else:
            _, score, cx, cy = max(candidates, key=lambda candidate: (candidate[1], -candidate[0]))
            if score[0] == 0:
                print("no room for a %s group at (%.1f, %.1f) in the %s" % (kind, gx / units, gy / units, region))
                continue
        number += 1
        group = "%sg%02d" % (prefix, number)
        cells = []
        for entry in plan["group"][kind]:
            if entry["master"] not in masters:
                sys.exit("%s: no master %s in the layout's libraries" % (args.plan, entry["master"]))
            for index in range(1, entry["count"] + 1):
                cells.append((entry["function"], "%s_%s_%d" % (group, tag(entry["function"]), index), entry["master"]))
        # the tie-low cell first, in the middle, then the widest cells
        cells.sort(key=lambda cell: (cell[0] != "tie low", -masters[cell[2]][0], cell[1]))
        for function, name, master in cells:
            spot = place(masters[master][0], cx, cy, search)
            if spot is None:
                # the lanes' rows above the keep-out have few spans long enough for a flop
                spot = place(masters[master][0], cx, cy, 1.5 * search)
                if spot is not None:
                    print("  %s placed beyond %.0f um of its group's place" % (name, search / units))
            if spot is None:
                missing.append(name)
                continue
            x, y, orient = spot
            out.write("%s\t%s\t%s\t%s\t%d\t%d\t%s\t%s_tie_lo\t%s\n" % (group, kind, name, master, x, y, orient, group, region))
            placed += 1
    out.close()
    print("spare groups %d, cells %d, not placed %d" % (number, placed, len(missing)))
    for name in missing:
        print("  not placed %s" % name)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
