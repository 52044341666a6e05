"""Write a faulty copy of a hand-off view, for the bad-input checks of its read-back."""

import argparse
import re
import sys


def block_end(lines, start):
    """Index of the line that closes the brace group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit("unclosed group from line %d" % (start + 1))


def pin_block(lines, name):
    opening = 'pin("%s")' % name
    for index, line in enumerate(lines):
        if line.strip().startswith(opening):
            return index, block_end(lines, index)
    sys.exit("no pin %s in the model" % name)


def timing_groups(lines, first, last, kind):
    """(start, end) of each timing group of the given type between two lines."""
    groups = []
    index = first
    while index <= last:
        if lines[index].strip().startswith("timing()"):
            end = block_end(lines, index)
            if any(re.match(r"\s*timing_type : %s;" % kind, line) for line in lines[index:end]):
                groups.append((index, end))
            index = end
        index += 1
    return groups


def shift_values(line, amount):
    return re.sub(r"-?\d+(\.\d+)?", lambda number: "%.2f" % (float(number.group()) + amount), line)


def faulty_lib(source, target, shift, drop):
    """Setup of one input later by 60 ps, and the clock-to-output arcs of one output gone."""
    lines = open(source).read().split("\n")
    first, last = pin_block(lines, shift)
    groups = timing_groups(lines, first, last, "setup_rising")
    if not groups:
        sys.exit("pin %s has no setup arc" % shift)
    for start, end in groups:
        inside = False
        for index in range(start, end):
            if "values(" in lines[index]:
                inside = True
            if inside:
                text = lines[index].replace("values(", "")
                lines[index] = ("values(" if "values(" in lines[index] else "") + shift_values(text, 60)
            if inside and ");" in lines[index]:
                inside = False

    first, last = pin_block(lines, drop)
    groups = timing_groups(lines, first, last, "rising_edge")
    if not groups:
        sys.exit("pin %s has no clock-to-output arc" % drop)
    for start, end in reversed(groups):
        del lines[start:end + 1]
    open(target, "w").write("\n".join(lines))


def faulty_lef(source, target):
    """scan_out[3] on the west edge, s_axil_rdata[0] gone, no obstruction on M7 and none on M5 east
    of the keep-out square."""
    output = []
    pin = None
    obstruction = None
    for line in open(source).read().split("\n"):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            obstruction = "OBS"
        closing = pin is not None and words == ["END", pin]
        if pin == "s_axil_rdata[0]":
            pin = None if closing else pin
            continue
        if pin == "scan_out[3]" and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            line = "        RECT  0 %g %g %g ;" % (y1, x2 - x1, y2)
        if closing:
            pin = None
        if obstruction is not None:
            if words[:1] == ["LAYER"]:
                obstruction = words[1]
            elif words == ["END"]:
                obstruction = None
            if obstruction == "M7":
                continue
        output.append(line)
    # the piece east of the square is the one whose west edge lies furthest east
    rectangles = [index for index, line in enumerate(output) if obstruction_layer(output, index) == "M5"]
    del output[max(rectangles, key=lambda index: float(output[index].split()[1]))]
    open(target, "w").write("\n".join(output))


def obstruction_layer(lines, index):
    """Layer of an obstruction rectangle on line index, or None for any other line."""
    if lines[index].split()[:1] != ["RECT"]:
        return None
    layer = None
    for line in reversed(lines[:index]):
        words = line.split()
        if words[:1] == ["LAYER"] and layer is None:
            layer = words[1]
        elif words[:1] in (["OBS"], ["PORT"]):
            return layer if words == ["OBS"] else None
    return None


def closed_lef(source, target):
    """Every metal obstruction back over the whole outline, square and mesh opening included."""
    lines = open(source).read().split("\n")
    metals = ["M%d" % level for level in range(1, 10)]
    boxes = {}
    for index in range(len(lines)):
        layer = obstruction_layer(lines, index)
        if layer in metals:
            boxes.setdefault(layer, []).append([float(value) for value in lines[index].split()[1:5]])
    output = []
    for index, line in enumerate(lines):
        layer = obstruction_layer(lines, index)
        if layer in boxes:
            corners = list(zip(*boxes.pop(layer)))
            line = "     RECT  %g %g %g %g ;" % (min(corners[0]), min(corners[1]), max(corners[2]), max(corners[3]))
        elif layer in metals:
            continue
        output.append(line)
    open(target, "w").write("\n".join(output))


def faulty_spef(source, target):
    """The second half of the nets cut off, at a net's first line."""
    with open(source) as file:
        lines = file.readlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    if len(starts) < 2:
        sys.exit("%s has fewer than two nets" % source)
    cut = starts[len(starts) // 2]
    with open(target, "w") as file:
        file.writelines(lines[:cut])
    print("kept %d of %d nets" % (len(starts) // 2, len(starts)))


def faulty_gds(source, target):
    """Top cell renamed, the VSS label taken off M9, a square of M4 in the keep-out and the keep-out
    drawn on 31/0, which is not in the kit's layer table."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    top.name = top.name + "_old"
    label = layout.find_layer(90, 2)
    for shape in list(top.shapes(label).each(db.Shapes.STexts)):
        if shape.text.string == "VSS":
            top.shapes(label).erase(shape)
    die = db.Region(top.begin_shapes_rec(layout.find_layer(235, 0))).bbox()
    centre = db.Point(die.left + die.width() // 3, die.bottom + die.height() // 4)
    half = int(0.5 / layout.dbu)
    top.shapes(layout.layer(40, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    half_square = int(20.0 / layout.dbu)
    top.shapes(layout.layer(31, 0)).insert(db.Box(centre.x - half_square, centre.y - half_square,
                                                  centre.x + half_square, centre.y + half_square))
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", choices=["gds", "lef", "closed", "lib", "spef"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--shift", default="a", help="input whose setup moves")
    parser.add_argument("--drop", default="y", help="output whose clock-to-output arcs go")
    args = parser.parse_args()
    if args.view == "gds":
        faulty_gds(args.source, args.target)
    elif args.view == "lef":
        faulty_lef(args.source, args.target)
    elif args.view == "closed":
        closed_lef(args.source, args.target)
    elif args.view == "lib":
        faulty_lib(args.source, args.target, args.shift, args.drop)
    else:
        faulty_spef(args.source, args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
