"""Read a GDS view back with KLayout and check its top cell, layers, keep-out and supply pins."""

import argparse
import re
import sys

import klayout.db as db

METALS = ["M%d" % level for level in range(1, 10)]
NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
           "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
DRAWING, LABEL, PIN = 0, 2, 251
DIE_AREA = (235, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="mle")
    parser.add_argument("--layer-table", required=True, help="the platform's KLayout layer properties")
    parser.add_argument("--keep-out", type=float, required=True, help="side of the keep-out square, um")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print("FAIL %s cannot be read: %s" % (args.gds, str(error).splitlines()[0]))
        return 1
    failures = []
    missed = set()

    # top cell
    tops = [cell.name for cell in layout.top_cells()]
    print("top cells: %s" % " ".join(tops))
    if tops != [args.top]:
        failures.append("top cells are %s, not %s alone" % (" ".join(tops) or "none", args.top))
        missed.add("top")
    top = layout.top_cell() if len(tops) == 1 else layout.cell(args.top)
    if top is None:
        for failure in failures:
            print("FAIL " + failure)
        return 1

    # cells placed without a layout of their own, such as a macro whose kit has only its abstract
    empty = sorted(set(instance.cell.name for instance in top.each_inst() if instance.cell.is_empty()))
    print("empty cells: %s" % (" ".join(empty) or "none"))

    # layers
    with open(args.layer_table) as table:
        known = set((int(layer), int(datatype)) for layer, datatype in
                    re.findall(r"<source>(\d+)/(\d+)@\d+</source>", table.read()))
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        if not shapes.at_end():
            present[(info.layer, info.datatype)] = index
    unknown = sorted(pair for pair in present if pair not in known)
    if unknown:
        failures.append("layers outside the platform's table: %s" % " ".join("%d/%d" % pair for pair in unknown))
        missed.add("layers")
    missing = [name for name, number in sorted(NUMBERS.items(), key=lambda item: item[1])
               if (number, DRAWING) not in present]
    if missing:
        failures.append("no shapes on %s" % " ".join(missing))
        missed.add("layers")
    print("layers: %d, metal and via layers without shapes: %s" % (len(present), " ".join(missing) or "none"))

    # die and keep-out square
    die_index = present.get(DIE_AREA)
    if die_index is None:
        failures.append("no die area on %d/%d" % DIE_AREA)
        missed.add("layers")
        die = top.dbbox()
    else:
        die = db.Region(top.begin_shapes_rec(die_index)).bbox().to_dtype(layout.dbu)
    width, height = die.width(), die.height()
    centre_x, centre_y = die.left + width / 3.0, die.bottom + height / 4.0
    half = args.keep_out / 2
    square = db.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    print("die %.3f x %.3f um, keep-out x %.2f to %.2f, y %.2f to %.2f" % (
        width, height, square.left, square.right, square.bottom, square.top))
    inside = db.Region(square.to_itype(layout.dbu))
    for name in METALS[:7]:
        index = present.get((NUMBERS[name], DRAWING))
        if index is None:
            continue
        shapes = db.Region(top.begin_shapes_rec(index)) & inside
        area = shapes.area() * layout.dbu ** 2
        print("keep-out %s: %d shapes, %.3f um2" % (name, shapes.count(), area))
        if shapes.count():
            failures.append("keep-out holds %d shapes of %s (%.3f um2)" % (shapes.count(), name, area))
            missed.add("keep-out")

    # supply pins
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == LABEL:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.setdefault(shape.text.string, []).append((info.layer, shape.text.trans.disp))
    layer_names = {number: name for name, number in NUMBERS.items()}
    print("port labels: %d" % len(labels))
    pins_m9 = present.get((NUMBERS["M9"], PIN))
    pin_region = db.Region(top.shapes(pins_m9)) if pins_m9 is not None else db.Region()
    for supply in args.supplies:
        on_m9 = [point for layer, point in labels.get(supply, []) if layer == NUMBERS["M9"]]
        straps = pin_region.interacting(db.Region([db.Box(point, point).enlarged(1) for point in on_m9]))
        layers = sorted(set(layer_names.get(layer, str(layer)) for layer, point in labels.get(supply, [])))
        print("supply %s: labels on %s, M9 pin shapes under its label %d of %d" % (
            supply, " ".join(layers) or "none", straps.count(), pin_region.count()))
        if not on_m9 or straps.is_empty():
            failures.append("supply %s has no labelled pin on M9" % supply)
            missed.add("supplies")

    for failure in failures:
        print("FAIL " + failure)
    verdict = "FAIL" if failures else "pass"
    print("%s: GDS %s, %d of 4 checks missed" % (verdict, args.gds, len(missed)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
