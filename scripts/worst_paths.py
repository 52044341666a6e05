"""The worst setup paths at SS and the worst hold paths at FF of a sign-off run, as reStructuredText tables."""

import argparse
import math
import os
import re
import sys

MODES = ("func", "shift")

# check kinds by side
SETUP = {"setup", "recovery", "output setup"}
HOLD = {"hold", "removal", "output hold"}
SIDE = {"max": SETUP, "min": HOLD}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name):
    # split at the last unescaped slash, since an escaped name may hold one of its own
    match = re.match(r"^(.*?)(?<!\\)/([^/]+)$", name)
    if match is None:
        return unescape(name), None
    return unescape(match.group(1)), unescape(match.group(2))


def shown(instance, pin):
    instance = re.sub(r"\$_\w+_$", "", instance)
    return instance if pin is None else "%s/%s" % (instance, pin)


def path_class(start, end, start_port, end_port):
    for name, port in ((start, start_port), (end, end_port)):
        if port and re.fullmatch(r"rst_n|axil_rst_n|test_mode", name):
            return "reset and test bypass"
        if not port and re.match(r"(rst_[a-z]+_q|u_core_reset_sync|u_axil_reset_sync|rst_axil_q)", name):
            return "reset and test bypass"

    for name, port in ((start, start_port), (end, end_port)):
        if port and re.match(r"(s_axis_|m_axis_)", name):
            return "stream ports"
        if port and re.match(r"s_axil_", name):
            return "register interface"

    if re.match(r"u_csr\.", start) or re.match(r"u_csr\.", end):
        return "register interface"

    if re.match(r"g_bank\[\d\]\.u_bank\.g_macro\[\d\]\.(wdata_q|addr_q|ce_q|we_q)", end) or re.search(r"u_sram", end):
        return "SRAM address and data in"

    match = re.match(r"g_bank\[(\d)\]", start)
    if match:
        if int(match.group(1)) < 2:
            return "scratch-bank read to lane operand"
        return "coefficient read"

    if re.match(r"u_xbar\.", start):
        match = re.match(r"u_xbar\.g_destination\[(\d)\]", start)
        if match and int(match.group(1)) < 3:
            return "scratch-bank read to lane operand"
        return "crossbar"
    if re.match(r"u_xbar\.", end):
        return "crossbar"

    if re.match(r"g_group\[\d\]\.u_group\.u_lane\d\.(t_q|head_q|top_q|carry_q|acc_)", end):
        return "lane accumulate"
    if re.match(r"g_group", end):
        return "lane multiply and reduction"
    if re.match(r"g_adder", start) or re.match(r"g_adder", end):
        return "add/subtract units"
    if re.match(r"(u_sequencer|u_schedule|u_status)", start) or re.match(r"(u_sequencer|u_schedule|u_status)", end):
        return "sequencer and control"
    if re.match(r"(u_host_in|u_host_out)", start) or re.match(r"(u_host_in|u_host_out)", end):
        return "stream units"
    return "other"


def read_paths(path, mode, side):
    if not os.path.isfile(path):
        raise Failure("%s: missing" % path)

    paths = []
    count = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            count += 1
            where = "%s:%d" % (path, number)
            if len(fields) != 7:
                raise Failure("%s: %d fields in a slack line, not 7" % (where, len(fields)))
            _, minmax, check, flag, slack, end_pin, start_pin = fields
            if minmax not in SIDE or check not in SIDE[minmax]:
                raise Failure("%s: unknown check '%s %s'" % (where, minmax, check))
            if flag not in ("0", "1"):
                raise Failure("%s: flag '%s', not 0 or 1" % (where, flag))
            try:
                value = float(slack)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise Failure("%s: slack '%s' is not a number" % (where, slack))
            if not end_pin or not start_pin:
                raise Failure("%s: empty endpoint or startpoint" % where)
            if check not in side:
                continue

            start, start_name = split_pin(start_pin)
            end, end_name = split_pin(end_pin)
            paths.append(dict(
                mode=mode,
                start=shown(start, start_name),
                end=shown(end, end_name),
                cls=path_class(start, end, start_name is None, end_name is None),
                slack=value * 1000.0,
            ))

    if count == 0:
        raise Failure("%s: no slack lines" % path)
    if not paths:
        raise Failure("%s: no %s checks among its %d slack lines" % (path, " or ".join(sorted(side)), count))
    return paths


def table(title, paths):
    header = ("Mode", "Start", "End", "Class", "Slack (ps)")
    rows = [(path["mode"], path["start"], path["end"], path["cls"], "%.1f" % path["slack"]) for path in paths]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) for cell, width in zip(row[:-1], widths)]
        return "  ".join(cells + [row[-1].rjust(widths[-1])])

    text = [title, "-" * len(title), "", rule, line(header), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", metavar="DIR", help="output folder of the sign-off command")
    parser.add_argument("--count", type=int, default=5, help="paths in each table")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    try:
        if not os.path.isdir(args.folder):
            raise Failure("%s: no such folder" % args.folder)
        tables = []
        for corner, side, name in (("SS", SETUP, "setup"), ("FF", HOLD, "hold")):
            paths = []
            for mode in MODES:
                path = os.path.join(args.folder, "timing", mode, corner, "sta.tsv")
                paths += read_paths(path, mode, side)
            paths.sort(key=lambda path: (path["slack"], path["mode"], path["end"], path["start"]))
            tables.append(table("Worst %s paths at %s" % (name, corner), paths[:args.count]))
    except Failure as failure:
        print("worst_paths: %s" % failure, file=sys.stderr)
        return 1

    print("\n".join(tables), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
