"""Measure the spare-cell groups of a routed DEF against the spare plan: share, reach, ECO 1 capacity,
tie connections, keep-clear areas, clock reach and counts."""

import argparse
import bisect
import collections
import heapq
import math
import os
import re
import sys
import tomllib

ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DRIVE = re.compile(r"(x\d+(p\d+)?|xp\d+)(f|DC)?$")

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)\Z", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(.*)\Z", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")
NET_USE = re.compile(r"\+\s*USE\s+(\w+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(.*?);", re.M)
ROW_REPEAT = re.compile(r"\s*DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?\s*\Z")

PENDING_KEYS = {"share": "spare_share", "reach": "spare_reach", "capacity": "spare_eco1_capacity"}
FAULTS_SHOWN = 12

CLOCK_PORTS = ("clk", "axil_clk")
CLOCK_THROUGH = ("BUF", "CKBUF", "INV", "CKINV", "HB")


class InputError(Exception):
    pass


def function_of(master):
    stem = DRIVE.sub("", FLAVOUR.sub("", master))
    if stem.startswith("INV"):
        return "inverter"
    if stem.startswith(("BUF", "HB")):
        return "buffer"
    if stem.startswith(("SDFH", "DFF")):
        return "scan flop"
    if stem.startswith("ICG"):
        return "clock gate"
    if stem == "TIELO":
        return "tie low"
    if stem == "TIEHI":
        return "tie high"
    return stem


def require(path, what):
    if not os.path.isfile(path):
        raise InputError("no %s '%s'" % (what, path))


# LEF

def read_lef(paths):
    """Sites, and each macro's class, size and pins (direction, use)."""
    sites = {}
    macros = {}
    for path in paths:
        require(path, "LEF file")
        with open(path) as source:
            lines = source.read().splitlines()
        macro = site = pin = None
        block = []
        skipping = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if skipping:
                if keyword == "END" and words[1:2] == [skipping]:
                    skipping = None
                continue
            if macro is None and site is None:
                if keyword == "PROPERTYDEFINITIONS":
                    skipping = keyword
                elif keyword == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                elif keyword == "SITE" and len(words) == 2:
                    site = {"name": words[1], "size": None}
                continue
            if site is not None:
                if keyword == "SIZE":
                    site["size"] = parse_size(words, path, number)
                elif keyword == "END" and words[1:2] == [site["name"]]:
                    if site["size"] is None:
                        raise InputError("%s: site %s has no SIZE" % (path, site["name"]))
                    sites[site["name"]] = site["size"]
                    site = None
                continue
            if block:
                if keyword == "END" and len(words) == 1:
                    block.pop()
                elif keyword in ("PORT", "OBS"):
                    block.append(keyword)
                continue
            if pin is not None:
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    block.append(keyword)
                elif keyword == "END" and words[1:2] == [pin["name"]]:
                    macro["pins"][pin["name"]] = (pin["direction"], pin["use"])
                    pin = None
                continue
            if keyword == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE":
                macro["size"] = parse_size(words, path, number)
            elif keyword == "PIN" and len(words) >= 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif keyword == "OBS":
                block.append(keyword)
            elif keyword == "END" and words[1:2] == [macro["name"]]:
                if macro["class"] is None or macro["size"] is None:
                    raise InputError("%s: macro %s has no CLASS or SIZE" % (path, macro["name"]))
                macros[macro["name"]] = macro
                macro = None
        if macro is not None or site is not None:
            raise InputError("%s: ends inside %s" % (path, (macro or site)["name"]))
    return sites, macros


def parse_size(words, path, number):
    try:
        if words[2] != "BY":
            raise ValueError
        return float(words[1]), float(words[3])
    except (IndexError, ValueError):
        raise InputError("%s:%d: unreadable SIZE" % (path, number))


# DEF

def section(text, name, path):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    end = re.search(r"^END %s\b" % name, text, re.M)
    if not start or not end or end.start() < start.end():
        raise InputError("%s: no %s section" % (path, name))
    statements = [piece for piece in text[start.end():end.start()].split(";") if piece.strip()]
    if len(statements) != int(start.group(1)):
        raise InputError("%s: %s declares %s statements and holds %d" % (path, name, start.group(1), len(statements)))
    return statements


def read_def(path):
    require(path, "DEF")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"(?m)^[ \t]*#[^\n]*", "", text)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)

    components_start = re.search(r"^COMPONENTS\b", text, re.M)
    head = text[:components_start.start()] if components_start else text
    rows = []
    for match in ROW.finditer(head):
        repeat = ROW_REPEAT.match(match.group(6))
        if not repeat or int(repeat.group(2)) != 1 or match.group(5) not in ORIENTS:
            raise InputError("%s: row %s is not a horizontal row of sites" % (path, match.group(1)))
        step = int(repeat.group(3) or 0)
        rows.append((match.group(2), int(match.group(3)), int(match.group(4)), int(repeat.group(1)), step))
    if len(rows) != len(re.findall(r"^ROW\b", head, re.M)):
        raise InputError("%s: a ROW statement is not readable" % path)
    if not rows:
        raise InputError("%s: no ROW statements" % path)

    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = COMPONENT.match(statement)
        if not match:
            raise InputError("%s: unreadable component: %s" % (path, " ".join(statement.split())[:120]))
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if place and place.group(4) not in ORIENTS:
            raise InputError("%s: component %s has orientation %s" % (path, name, place.group(4)))
        if not place and "UNPLACED" not in rest.split():
            raise InputError("%s: component %s has no placement" % (path, name))
        components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4)) if place \
            else (master, None, None, None)

    nets = {}
    for statement in section(text, "NETS", path):
        match = NET_HEAD.match(statement)
        if not match or (match.group(3) and not match.group(3).startswith("+")):
            raise InputError("%s: unreadable net: %s" % (path, " ".join(statement.split())[:120]))
        use = NET_USE.search(match.group(3))
        nets[match.group(1)] = (use.group(1) if use else "SIGNAL", CONNECTION.findall(match.group(2)))
    return int(units.group(1)), rows, components, nets


def read_plan(path):
    require(path, "plan")
    with open(path, "rb") as source:
        try:
            plan = tomllib.load(source)
        except tomllib.TOMLDecodeError as error:
            raise InputError("%s: %s" % (path, error))
    missing = [key for key in ("prefix", "halo_um", "clock_margin_um", "region", "keep_clear", "targets")
               if key not in plan]
    missing += ["targets." + key for key in ("share_min", "share_max", "reach_um", "eco_radius_um", "keepout")
                if key not in plan.get("targets", {})]
    if missing:
        raise InputError("%s: no %s" % (path, ", ".join(missing)))
    if len(plan["targets"]["keepout"]) != 4 or len(plan["clock_margin_um"]) != 2:
        raise InputError("%s: keepout needs four numbers and clock_margin_um two" % path)
    return plan


def register_patterns(path):
    require(path, "register list")
    patterns = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line and not line.startswith("#"):
                regex = re.compile("".join(".*" if char == "*" else re.escape(char) for char in line) + r"\Z")
                patterns.append((line, regex, "[" not in line))
    if not patterns:
        raise InputError("%s: no register patterns" % path)
    return patterns


def plain_name(name):
    return re.sub(r"\$_\w+_$", "", name.replace("\\", ""))


def slice_sites(path, scale):
    require(path, "slice site table")
    sites = []
    with open(path) as lines:
        header = lines.readline().split()
        if header[:3] != ["instance", "x", "y"]:
            raise InputError("%s: header is not instance, x, y, ..." % path)
        for number, line in enumerate(lines, 2):
            words = line.split("\t")
            if not line.strip():
                continue
            try:
                sites.append((words[0], round(float(words[1]) * scale), round(float(words[2]) * scale)))
            except (IndexError, ValueError):
                raise InputError("%s:%d: unreadable line" % (path, number))
    if not sites:
        raise InputError("%s: no slice sites" % path)
    return sites


def pending_rows(path):
    require(path, "pending list")
    rows = {}
    with open(path) as lines:
        for line in lines:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def first_number(text):
    match = re.search(r"-?\d[\d,]*(?:\.\d+)?", text)
    return float(match.group(0).replace(",", "")) if match else None


# geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def box_gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def nearest_point(box, points, xs):
    """Closest of the points, sorted by x (xs), to a box: (distance, label)."""
    best = (math.inf, None)
    start = bisect.bisect_left(xs, box[0])
    for index in range(start, len(points)):
        x, y, label = points[index]
        dx = max(x - box[2], 0)
        if dx * dx > best[0]:
            break
        dy = max(box[1] - y, y - box[3], 0)
        best = min(best, (dx * dx + dy * dy, label))
    for index in range(start - 1, -1, -1):
        x, y, label = points[index]
        dx = box[0] - x
        if dx * dx > best[0]:
            break
        dy = max(box[1] - y, y - box[3], 0)
        best = min(best, (dx * dx + dy * dy, label))
    return math.sqrt(best[0]), best[1]


class Buckets:
    """Boxes filed under every square of a coarse grid that they touch."""

    def __init__(self, boxes, size):
        self.size = size
        self.cells = collections.defaultdict(list)
        for item, box in boxes:
            for gx in range(box[0] // size, box[2] // size + 1):
                for gy in range(box[1] // size, box[3] // size + 1):
                    self.cells[gx, gy].append((box, item))
        if self.cells:
            xs = [key[0] for key in self.cells]
            ys = [key[1] for key in self.cells]
            self.bounds = (min(xs), min(ys), max(xs), max(ys))

    def touching(self, box):
        found = {}
        for gx in range(box[0] // self.size, box[2] // self.size + 1):
            for gy in range(box[1] // self.size, box[3] // self.size + 1):
                for other, item in self.cells.get((gx, gy), ()):
                    if overlaps(box, other):
                        found[item] = other
        return found

    def nearest(self, x, y):
        """Distance from a point to the closest box, or infinity when there are none."""
        if not self.cells:
            return math.inf
        cx, cy = x // self.size, y // self.size
        low_x, low_y, high_x, high_y = self.bounds
        reach = max(abs(cx - low_x), abs(cx - high_x), abs(cy - low_y), abs(cy - high_y))
        best = math.inf
        ring = 0
        while True:
            for gx in range(cx - ring, cx + ring + 1):
                step = 1 if ring == 0 or gx in (cx - ring, cx + ring) else 2 * ring
                for gy in range(cy - ring, cy + ring + 1, step):
                    for box, _ in self.cells.get((gx, gy), ()):
                        dx = max(box[0] - x, x - box[2], 0)
                        dy = max(box[1] - y, y - box[3], 0)
                        distance = dx * dx + dy * dy
                        if distance < best:
                            best = distance
            # a box not seen yet lies in a further ring, at least ring squares away
            if best <= (ring * self.size) ** 2 or ring >= reach:
                return math.sqrt(best)
            ring += 1


# report

class Report:
    def __init__(self):
        self.lines = []
        self.failed = []
        self.open = []

    def add(self, text=""):
        self.lines.append(text)

    def table(self, header, rows, indent="  "):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            cells = [str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                     for column, cell in enumerate(row)]
            self.add((indent + "  ".join(cells)).rstrip())

    def faults(self, check, items):
        for item in items[:FAULTS_SHOWN]:
            self.add("FAIL %s: %s" % (check, item))
        if len(items) > FAULTS_SHOWN:
            self.add("FAIL %s: and %d more" % (check, len(items) - FAULTS_SHOWN))
        if items:
            self.failed.append(check)

    def judge(self, check, missed, figure, text, worse, pending, pending_path):
        """A miss passes as open only while the pending list names it with a figure no worse."""
        key = PENDING_KEYS[check]
        if not missed:
            self.add("pass %s: %s" % (check, text))
        elif key not in pending:
            self.add("FAIL %s: %s, not listed in %s" % (check, text, pending_path))
            self.failed.append(check)
        elif first_number(pending[key]) is None or worse(figure, first_number(pending[key])):
            self.add("FAIL %s: %s, worse than the figure that %s in %s lists: %s"
                     % (check, text, key, pending_path, pending[key].split()[0] if pending[key] else "none"))
            self.failed.append(check)
        else:
            self.add("open %s: %s, listed in %s as %s" % (check, text, pending_path, key))
            self.open.append(key)


def shown_path(word):
    """Paths inside the checkout are shown relative to it, so that the report reads the same anywhere."""
    if os.path.isabs(word) and not os.path.relpath(word).startswith(".."):
        return os.path.relpath(word)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--plan", default="spare/plan.toml")
    parser.add_argument("--registers", default="spare/eco1_registers.txt",
                        help="name patterns of the registers that ECO 1 changed or added")
    parser.add_argument("--slice-sites", required=True, help="assigned sites of the slice registers (TSV)")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", help="report file to write")
    parser.add_argument("--used", nargs="+", action="extend", default=[], metavar="CELL",
                        help="spare cells that a change has wired in; the figures count the others")
    args = parser.parse_args()

    report = Report()
    report.add("Spare cells of %s" % args.def_file)
    report.add("Generated by:")
    line = "  python3 scripts/spare_report.py"
    for word in [shown_path(word) for word in sys.argv[1:]]:
        if len(line) + len(word) > 96:
            report.add(line + " \\")
            line = "      "
        line += " " + word
    report.add(line)
    report.add()
    try:
        measure(args, report)
    except InputError as error:
        report.add("FAIL input: %s" % error)
        report.failed.append("input")

    if report.failed:
        report.add("SPARE FAIL (%s)" % ", ".join(report.failed))
    elif report.open:
        report.add("SPARE OPEN (listed: %s)" % ", ".join(report.open))
    else:
        report.add("SPARE PASS")
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as output:
            output.write(text)
    return 1 if report.failed else 0


def measure(args, report):
    plan = read_plan(args.plan)
    patterns = register_patterns(args.registers)
    pending = pending_rows(args.pending)
    sites, macros = read_lef(args.lef)
    scale, rows, components, nets = read_def(args.def_file)
    slices = slice_sites(args.slice_sites, scale)
    if rows[0][0] not in sites:
        raise InputError("row site %s is in none of the LEF files" % rows[0][0])
    row_height = round(sites[rows[0][0]][1] * scale)
    targets = plan["targets"]
    prefix = plan["prefix"]

    def dbu(value):
        return round(value * scale)

    def plan_box(values):
        return tuple(dbu(value) for value in values)

    regions = [(region["name"], plan_box(region["box"])) for region in plan["region"]]
    region_names = [name for name, _ in regions] + ["other"]

    def region_of(x, y):
        for name, box in regions:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
        return "other"

    # masters and boxes
    def macro_of(name):
        master = components[name][0]
        if master not in macros:
            raise InputError("master %s of %s is in none of the LEF files" % (master, name))
        return macros[master]

    def box_of(name):
        master, x, y, orient = components[name]
        width, height = macro_of(name)["size"]
        width, height = dbu(width), dbu(height)
        if orient in TURNED:
            width, height = height, width
        return (x, y, x + width, y + height)

    classes = {}
    for name, (master, x, y, _) in components.items():
        if x is None:
            raise InputError("component %s is not placed" % name)
        classes[name] = macro_of(name)["class"]

    # spares, by group
    spare_name = re.compile(r"%sg(\d\d)_([A-Za-z0-9]+)_(\d+)\Z" % re.escape(prefix))
    spares = sorted(name for name in components if name.startswith(prefix))
    for name in args.used:
        if name not in spares:
            raise InputError("used cell %s is not a spare cell of the DEF" % name)
    if args.used:
        report.add("Used by a change: %s. The figures below count the %d other spare cells."
                   % (", ".join("%s (%s)" % (name, components[name][0]) for name in args.used),
                      len(spares) - len(args.used)))
        report.add()
    spares = [name for name in spares if name not in args.used]
    naming = []
    groups = collections.defaultdict(list)
    for name in spares:
        match = spare_name.match(name)
        if not match:
            naming.append("%s does not follow %sg<NN>_<function>_<k>" % (name, prefix))
            continue
        groups[match.group(1)].append(name)
        if not FLAVOUR.search(components[name][0]) or FLAVOUR.search(components[name][0]).group(1) != "L":
            naming.append("%s is a %s, not an LVT master" % (name, components[name][0]))
        if not classes[name].startswith("CORE") or classes[name] in ("CORE SPACER", "CORE WELLTAP"):
            naming.append("%s is a %s, class %s" % (name, components[name][0], classes[name]))
    group_of = {name: group for group, names in groups.items() for name in names}
    functions = {name: function_of(components[name][0]) for name in spares}
    boxes = {name: box_of(name) for name in spares}

    tie_low = {}
    for group, names in sorted(groups.items()):
        lows = [name for name in names if functions[name] == "tie low"]
        highs = [name for name in names if functions[name] == "tie high"]
        if len(lows) != 1 or len(highs) != 1:
            naming.append("group g%s has %d tie-low and %d tie-high cells, where one of each is needed"
                          % (group, len(lows), len(highs)))
        if lows:
            tie_low[group] = lows[0]
    kinds = {group: "control" if any(functions[name] == "AO33" for name in names) else "standard"
             for group, names in groups.items()}

    # 1. share
    logic = [name for name, kind in classes.items()
             if kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP")]
    others = len(logic) - len(spares)
    if others <= 0:
        raise InputError("no cells of class CORE besides the spares")
    share = 100.0 * len(spares) / others
    report.add("Share")
    report.table(["", "cells"], [["spare cells", len(spares)], ["other cells", others],
                                 ["share", "%.3f%%" % share]])
    low, high = targets["share_min"], targets["share_max"]
    missed = not low <= share <= high

    def share_worse(value, listed):
        return abs(value - min(max(value, low), high)) > abs(listed - min(max(listed, low), high)) + 1e-9

    report.judge("share", missed, share, "%.3f%% of %d cells, target %.2f to %.2f%%" % (share, others, low, high),
                 share_worse, pending, args.pending)
    report.add()

    # 2. reach over the free row sites
    reach_um = targets["reach_um"]
    reach = dbu(reach_um)
    keepout = plan_box(targets["keepout"])
    row_sites = {}
    for site, x, y, count, step in rows:
        if site not in sites:
            raise InputError("row site %s is in none of the LEF files" % site)
        if count > 1 and step <= 0:
            raise InputError("a row of site %s at (%d, %d) has no step" % (site, x, y))
        row_sites.setdefault(y, []).append((x, count, step, dbu(sites[site][0]), dbu(sites[site][1])))
    tallest = max(height for entries in row_sites.values() for *_, height in entries)
    row_ys = sorted(row_sites)

    blocked = collections.defaultdict(list)
    for name, kind in classes.items():
        if kind == "CORE SPACER":
            continue
        x0, y0, x1, y1 = box_of(name)
        first = bisect.bisect_right(row_ys, y0 - tallest)
        for index in range(first, len(row_ys)):
            row_y = row_ys[index]
            if row_y >= y1:
                break
            for entry, (origin, count, step, width, height) in enumerate(row_sites[row_y]):
                if row_y + height <= y0:
                    continue
                step = step or width
                start = max(0, (x0 - width - origin) // step + 1)
                stop = min(count - 1, -((origin - x1) // step) - 1)
                if start <= stop:
                    blocked[row_y, entry].append((start, stop))

    # free sites by row and region, with the keep-out square as a region of its own
    areas = [(None, keepout)] + regions
    lines = collections.defaultdict(list)
    for row_y in row_ys:
        for entry, (origin, count, step, width, height) in enumerate(row_sites[row_y]):
            step = step or width
            centre_y = row_y + height // 2
            cuts = sorted({origin, origin + count * step + width}
                          | {edge for _, box in areas if box[1] <= centre_y < box[3] for edge in (box[0], box[2])})
            pieces = []
            for left, right in zip(cuts, cuts[1:]):
                label = next((name for name, box in areas if box[1] <= centre_y < box[3]
                              and box[0] <= left < box[2]), "other")
                if label is not None:
                    pieces.append((left, right, label))
            free = []
            position = 0
            for start, stop in sorted(blocked.get((row_y, entry), ())):
                if start > position:
                    free.append((position, start))
                position = max(position, stop + 1)
            if position < count:
                free.append((position, count))
            offset = origin + width // 2
            for start, stop in free:
                for left, right, label in pieces:
                    first = max(start, -((offset - left) // step))
                    last = min(stop, -((offset - right) // step))
                    if first < last:
                        lines[centre_y, label].extend(range(offset + first * step, offset + last * step, step))

    nearest = Buckets([(name, box) for name, box in boxes.items()], dbu(10.0)).nearest
    totals = collections.Counter()
    within = collections.Counter()
    largest = {}
    resolved = []
    for (centre_y, region), xs in sorted(lines.items()):
        xs.sort()
        totals[region] += len(xs)

        def visit(index):
            distance = nearest(xs[index], centre_y)
            if distance <= reach:
                within[region] += 1
            if distance > largest.get(region, -1):
                largest[region] = distance
            return distance

        # the distance is 1-Lipschitz along the row, so a run between two measured sites is settled
        # as soon as both bounds fall on one side of the reach; only the rest is split
        ends = [visit(0)] + ([visit(len(xs) - 1)] if len(xs) > 1 else [])
        stack = [(0, len(xs) - 1, ends[0], ends[-1])] if len(xs) > 2 else []
        while stack:
            first, last, near, far = stack.pop()
            span = xs[last] - xs[first]
            if (near + far - span) / 2 > reach:
                resolved.append((centre_y, region, xs, first, last, near, far))
                continue
            if (near + far + span) / 2 <= reach:
                within[region] += last - first - 1
                resolved.append((centre_y, region, xs, first, last, near, far))
                continue
            middle = (first + last) // 2
            distance = visit(middle)
            if middle - first > 1:
                stack.append((first, middle, near, distance))
            if last - middle > 1:
                stack.append((middle, last, distance, far))

    # largest distance, split further only where its bound still beats the region's best
    heap = [(-(near + far + xs[last] - xs[first]) / 2, index) for index, (_, _, xs, first, last, near, far)
            in enumerate(resolved)]
    heapq.heapify(heap)
    while heap:
        bound, index = heapq.heappop(heap)
        centre_y, region, xs, first, last, near, far = resolved[index]
        if -bound <= largest[region] or last - first <= 1:
            continue
        middle = (first + last) // 2
        distance = nearest(xs[middle], centre_y)
        largest[region] = max(largest[region], distance)
        for part in ((first, middle, near, distance), (middle, last, distance, far)):
            if part[1] - part[0] > 1:
                resolved.append((centre_y, region) + (xs,) + part)
                heapq.heappush(heap, (-(part[2] + part[3] + xs[part[1]] - xs[part[0]]) / 2, len(resolved) - 1))

    free_total = sum(totals.values())
    if free_total == 0:
        raise InputError("no free row site outside the macros and the keep-out")
    within_total = sum(within.values())
    report.add("Reach (%.1f um from each free row site outside the macros and the keep-out)" % reach_um)

    def distance_text(value):
        return "none" if value == math.inf else "%.2f um" % (value / scale)

    table = []
    for region in region_names:
        if totals[region]:
            table.append([region, totals[region], totals[region] - within[region],
                          "%.3f%%" % (100.0 * within[region] / totals[region]), distance_text(largest[region])])
    table.append(["total", free_total, free_total - within_total, "%.3f%%" % (100.0 * within_total / free_total),
                  distance_text(max(largest.values()))])
    report.table(["region", "free sites", "out of reach", "within", "largest"], table)
    reach_share = 100.0 * within_total / free_total
    report.judge("reach", within_total < free_total, reach_share,
                 "%.3f%% of %d free sites within %.1f um, %d beyond it" % (reach_share, free_total, reach_um,
                                                                          free_total - within_total),
                 lambda value, listed: round(value, 3) < listed, pending, args.pending)
    report.add()

    # 3. ECO 1 capacity
    plain = {plain_name(name): name for name in components}
    registers = []
    added = []
    for text, regex, new in patterns:
        names = sorted(name for short, name in plain.items() if regex.match(short))
        if not names:
            raise InputError("no component matches the register pattern %s" % text)
        registers.extend(names)
        if new:
            added.extend(names)
    registers = sorted(set(registers))
    register_boxes = [box_of(name) for name in registers]
    eco_named = sorted(name for name in components if name.startswith("eco1_"))
    if not eco_named:
        raise InputError("no component named eco1_*")
    eco_cells = collections.Counter(function_of(components[name][0]) for name in sorted(set(added) | set(eco_named)))
    radius = dbu(targets["eco_radius_um"])
    near_spares = collections.Counter(functions[name] for name in spares
                                      if any(box_gap(boxes[name], box) <= radius for box in register_boxes))
    table = []
    short = []
    for function in sorted(eco_cells):
        met = near_spares[function] >= eco_cells[function]
        table.append([function, eco_cells[function], near_spares[function], "yes" if met else "no"])
        if not met:
            short.append(function)
    table.append(["total", sum(eco_cells.values()), sum(near_spares[function] for function in eco_cells), ""])
    report.add("ECO 1 capacity (spares within %.1f um of the %d registers that ECO 1 changed or added)"
               % (targets["eco_radius_um"], len(registers)))
    report.add("  ECO 1 added %d cells: %d named eco1_* and %d new registers" % (sum(eco_cells.values()), len(eco_named),
                                                                             len(set(added))))
    report.table(["function", "ECO 1 cells", "spares near", "met"], table)
    report.judge("capacity", bool(short), len(short),
                 "%d of %d functions short%s" % (len(short), len(eco_cells),
                                                 " (%s)" % ", ".join(short) if short else ""),
                 lambda value, listed: value > listed, pending, args.pending)
    report.add()

    # 4. connections
    spare_set = set(spares)
    pins_on = {}
    for net, (use, connections) in nets.items():
        for instance, pin in connections:
            if instance in spare_set:
                pins_on.setdefault((instance, pin), []).append(net)

    def direction(instance, pin):
        macro = macro_of(instance)
        if pin not in macro["pins"]:
            raise InputError("net pin %s of %s is not a pin of %s" % (pin, instance, components[instance][0]))
        kind, use = macro["pins"][pin]
        # the kit's tie cells give their output no direction
        if kind is None and macro["class"] in ("CORE TIELOW", "CORE TIEHIGH") and use == "SIGNAL":
            kind = "OUTPUT"
        if kind is None and use not in ("POWER", "GROUND"):
            raise InputError("pin %s of %s has no direction" % (pin, components[instance][0]))
        return kind

    def driven(net):
        return any(instance == "PIN" or direction(instance, pin) in ("OUTPUT", "INOUT")
                   for instance, pin in nets[net][1])

    for instance, pin in pins_on:
        direction(instance, pin)

    tie_nets = {}
    connection_faults = []
    for group, cell in sorted(tie_low.items()):
        expected = "%sg%s_tie_lo" % (prefix, group)
        on = sorted({net for pin in macro_of(cell)["pins"] for net in pins_on.get((cell, pin), ())})
        if on == [expected]:
            tie_nets[expected] = group
        else:
            connection_faults.append("%s drives %s, not net %s" % (cell, " and ".join(on) or "nothing", expected))

    inputs = tied = floating = loaded = 0
    off_tree = collections.Counter()
    flops = collections.Counter()
    for name in spares:
        group = group_of.get(name)
        for pin, (_, use) in sorted(macro_of(name)["pins"].items()):
            if use in ("POWER", "GROUND"):
                continue
            kind = direction(name, pin)
            on = pins_on.get((name, pin), [])
            for net in on:
                if nets[net][0] == "CLOCK":
                    connection_faults.append("%s %s is on clock net %s" % (name, pin, net))
                strangers = [" ".join(item) for item in nets[net][1] if item[0] not in spare_set]
                if strangers:
                    connection_faults.append("net %s joins spare pins to %s" % (net, ", ".join(strangers[:3])
                                                                               + (", ..." if len(strangers) > 3 else "")))
            if kind == "INPUT":
                inputs += 1
                if not on or not any(driven(net) for net in on):
                    floating += 1
                    connection_faults.append("%s %s floats%s" % (name, pin, " on net %s" % on[0] if on else ""))
                elif group is None or on != ["%sg%s_tie_lo" % (prefix, group)] or on[0] not in tie_nets:
                    connection_faults.append("%s %s is on net %s, not on the tie net of its group" % (name, pin, on[0]))
                else:
                    tied += 1
            elif functions[name] == "tie low" and on and on[0] in tie_nets:
                continue
            elif any(len(nets[net][1]) > 1 for net in on):
                loaded += 1
                connection_faults.append("%s %s drives net %s" % (name, pin, on[0]))
        if functions[name] in ("scan flop", "clock gate"):
            flops[functions[name]] += 1
            held = [pins_on.get((name, pin), [None]) for pin in ("CLK", "SE", "SI") if pin in macro_of(name)["pins"]]
            if all(nets_of_pin == ["%sg%s_tie_lo" % (prefix, group)] for nets_of_pin in held):
                off_tree[functions[name]] += 1

    for net, group in sorted(tie_nets.items()):
        for instance, pin in nets[net][1]:
            if instance in spare_set and group_of.get(instance) != group:
                connection_faults.append("tie net %s reaches %s %s of another group" % (net, instance, pin))

    report.add("Connections")
    report.table(["", "pins"], [["spare inputs", inputs], ["tied to their own group's tie-low net", tied],
                                ["floating", floating], ["outputs loaded", loaded]])
    held_pins = {"scan flop": "CLK, SE and SI", "clock gate": "CLK and SE"}
    for function in ("scan flop", "clock gate"):
        if flops[function]:
            report.add("  %d of %d %ss have %s on their tie net, so they are off the clock tree and the scan chains"
                       % (off_tree[function], flops[function], function, held_pins[function]))
    report.faults("connections", list(dict.fromkeys(connection_faults)))
    if not connection_faults:
        report.add("pass connections: no floating input, no loaded output, every tie net within its group")
    report.add()

    # 5. keep clear
    margin_x, margin_y = (dbu(value) for value in plan["clock_margin_um"])
    halo = dbu(plan["halo_um"])
    obstacles = [("keep-clear box " + item["name"], plan_box(item["box"])) for item in plan["keep_clear"]]
    obstacles += [("macro %s grown by %.2f um" % (name, plan["halo_um"]), grown(box_of(name), halo, halo))
                  for name, kind in sorted(classes.items()) if kind.startswith("BLOCK")]
    for name, x, y in slices:
        if name not in components:
            raise InputError("slice register %s is not in the DEF" % name)
        width = dbu(macro_of(name)["size"][0])
        obstacles.append(("site of slice register " + name, (x, y, x + width, y + row_height)))
    clock_cells = set()
    for net, (use, connections) in nets.items():
        if use != "CLOCK":
            continue
        for instance, pin in connections:
            if instance in components and instance not in clock_cells:
                pin_entry = macro_of(instance)["pins"].get(pin)
                if pin_entry and pin_entry[0] == "OUTPUT":
                    clock_cells.add(instance)
    obstacles += [("clock-tree cell %s grown by %.2f x %.2f um" % (name, *plan["clock_margin_um"]),
                   grown(box_of(name), margin_x, margin_y)) for name in sorted(clock_cells) if name not in spare_set]
    kinds_of_obstacle = collections.Counter()
    clear_faults = []
    index = Buckets([(number, box) for number, (_, box) in enumerate(obstacles)], dbu(10.0))
    for name in spares:
        for number in sorted(index.touching(boxes[name])):
            label = obstacles[number][0]
            kinds_of_obstacle[label.split(" ")[0]] += 1
            clear_faults.append("%s overlaps the %s" % (name, label))
    report.add("Keep clear")
    report.table(["", "spare overlaps"], [["keep-clear boxes", kinds_of_obstacle["keep-clear"]],
                                          ["macros and their halo", kinds_of_obstacle["macro"]],
                                          ["slice register sites", kinds_of_obstacle["site"]],
                                          ["clock-tree cells and margin", kinds_of_obstacle["clock-tree"]]])
    report.faults("keep clear", clear_faults)
    if not clear_faults:
        report.add("pass keep clear: %d spares clear of %d keep-clear boxes, macros, %d slice sites and %d clock-tree "
                   "cells" % (len(spares), len(plan["keep_clear"]), len(slices), len(clock_cells)))
    report.add()

    # 6. clock reach
    ports = {}
    outputs = {}
    for net, (use, connections) in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                ports[pin] = net
            elif pin == "Y" and instance in components and components[instance][0].startswith(CLOCK_THROUGH):
                outputs[instance] = net

    def ungated_pins(port):
        if port not in ports:
            raise InputError("no net on port %s" % port)
        reached = {ports[port]}
        queue = [ports[port]]
        pins = []
        while queue:
            net = queue.pop()
            for instance, pin in nets[net][1]:
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                pins.append((instance, net))
                following = outputs.get(instance) if pin == "A" else None
                if following is not None and following not in reached:
                    reached.add(following)
                    queue.append(following)
        if not pins:
            raise InputError("the trace from port %s reaches no input pin" % port)
        points = []
        for instance, net in pins:
            x0, y0, x1, y1 = box_of(instance)
            points.append(((x0 + x1) / 2, (y0 + y1) / 2, net))
        points.sort()
        return len(reached), points, [point[0] for point in points]

    traced = {port: ungated_pins(port) for port in CLOCK_PORTS}
    report.add("Clock reach (from each group's nearest spare flop to the nearest input pin on an ungated clock net)")
    report.add("  A net is ungated if it is reached from the clock port through buffers and inverters only.")
    report.add("  " + ", ".join("%s reaches %d input pins on %d nets" % (port, len(traced[port][1]), traced[port][0])
                                for port in CLOCK_PORTS))
    table = []
    farthest = None
    for group, names in sorted(groups.items()):
        spare_flops = [name for name in names if functions[name] == "scan flop"]
        if not spare_flops:
            continue
        cells = [boxes[name] for name in names]
        region = region_of((min(box[0] for box in cells) + max(box[2] for box in cells)) // 2,
                           (min(box[1] for box in cells) + max(box[3] for box in cells)) // 2)
        nearest = {}
        for port in CLOCK_PORTS:
            _, points, xs = traced[port]
            nearest[port] = min(nearest_point(boxes[name], points, xs) for name in spare_flops)
        table.append(["g" + group, region, len(spare_flops)]
                     + ["%.2f um" % (nearest[port][0] / scale) for port in CLOCK_PORTS] + [nearest["clk"][1]])
        if farthest is None or nearest["clk"][0] > farthest[0]:
            farthest = (nearest["clk"][0], group, region)
    if table:
        report.table(["group", "region", "spare flops"] + list(CLOCK_PORTS) + ["nearest clk net"], table)
        report.add("clock reach: largest clk distance %.2f um, group g%s (%s), no target"
                   % (farthest[0] / scale, farthest[1], farthest[2]))
    else:
        report.add("  no group holds a spare flop")
    report.add()

    # 7. counts
    report.add("Counts")
    by_region = collections.defaultdict(collections.Counter)
    for name in spares:
        box = boxes[name]
        by_region[functions[name]][region_of((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)] += 1
    used = [region for region in region_names if any(counter[region] for counter in by_region.values())]
    table = [[function] + [by_region[function][region] for region in used] + [sum(by_region[function].values())]
             for function in sorted(by_region)]
    table.append(["total"] + [sum(counter[region] for counter in by_region.values()) for region in used]
                 + [len(spares)])
    report.table(["function"] + used + ["total"], table)
    report.add()
    by_kind = [[kind, sum(1 for group in groups if kinds[group] == kind),
                sum(len(groups[group]) for group in groups if kinds[group] == kind)] for kind in ("standard", "control")]
    report.table(["group kind", "groups", "cells"], by_kind + [["total", len(groups), len(group_of)]])
    report.add("  A group with an AO33 is taken as a control group.")
    report.faults("counts", naming)
    report.add()


if __name__ == "__main__":
    sys.exit(main())
