from . import field

BEAT_BITS = 128
BEAT_MASK = (1 << BEAT_BITS) - 1
BEATS_PER_ELEMENT = 3
SLOTS = 4
POINT_ELEMENTS = 4
POINTS_PACKET_BEATS = SLOTS * POINT_ELEMENTS * BEATS_PER_ELEMENT
RESULT_ELEMENTS = 12
RESULT_BEATS = RESULT_ELEMENTS * BEATS_PER_ELEMENT


def element_beats(value):
    return [(value >> (BEAT_BITS * k)) & BEAT_MASK for k in range(BEATS_PER_ELEMENT)]


def elements_to_beats(elements):
    return [beat for value in elements for beat in element_beats(value)]


def beats_to_elements(beats):
    if len(beats) % BEATS_PER_ELEMENT:
        raise ValueError("beat count %d is not a whole number of elements" % len(beats))
    elements = []
    for i in range(0, len(beats), BEATS_PER_ELEMENT):
        value = 0
        for k in range(BEATS_PER_ELEMENT):
            value |= beats[i + k] << (BEAT_BITS * k)
        elements.append(value)
    return elements


def points_packet(points):
    """Sixteen elements of a points packet: points is four (p1, p2) affine G1 pairs."""
    if len(points) != SLOTS:
        raise ValueError("a batch has %d signatures" % SLOTS)
    return [value for p1, p2 in points for value in (p1[0], p1[1], p2[0], p2[1])]


def packet_points(elements):
    if len(elements) != SLOTS * POINT_ELEMENTS:
        raise ValueError("a points packet has %d elements" % (SLOTS * POINT_ELEMENTS))
    e = elements
    return [((e[4 * s], e[4 * s + 1]), (e[4 * s + 2], e[4 * s + 3])) for s in range(SLOTS)]


def all_reduced(elements):
    return all(value < field.P for value in elements)


def format_beat(beat):
    return "%032x" % beat


def write_hex(path, beats, comments=()):
    with open(path, "w") as out:
        for line in comments:
            out.write("// %s\n" % line)
        for beat in beats:
            out.write(format_beat(beat) + "\n")


def read_hex(path):
    beats = []
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) != BEAT_BITS // 4:
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, BEAT_BITS // 4))
            beats.append(int(text, 16))
    return beats
