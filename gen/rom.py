import re

from dataflow import ADD, MOV, NEG, SUB, ONE
from planner import LANES_PER_GROUP, S0, S1, WCONST

SECTIONS = ("START", "LINE_FIRST", "SQUARE", "LINE", "END")
ADDERS = 2

KIND = {ADD: 0, SUB: 1, NEG: 2, MOV: 3}
KIND_ZERO = 4
KIND_ONE = 5
KIND_NAMES = {0: "add", 1: "sub", 2: "neg", 3: "mov", 4: "zero", 5: "one"}

OFFSET_BITS = 6
BANK_BITS = 3
MASK_BITS = 2
LAUNCH_BITS = 9
KIND_BITS = 3

# adder entry fields, least significant first
ADDER_FIELDS = (
    ("LAUNCH", LAUNCH_BITS),
    ("KIND", KIND_BITS),
    ("A_OFFSET", OFFSET_BITS),
    ("A_BANK", BANK_BITS),
    ("B_OFFSET", OFFSET_BITS),
    ("B_BANK", BANK_BITS),
    ("SHARED", 1),
    ("DEST_OFFSET", OFFSET_BITS),
    ("DEST_MASK", MASK_BITS),
)

LANE_FIELDS = (
    ("A_OFFSET", OFFSET_BITS),
    ("A_BANK", BANK_BITS),
    ("B_OFFSET", OFFSET_BITS),
    ("B_BANK", BANK_BITS),
    ("DEST_OFFSET", OFFSET_BITS),
    ("DEST_MASK", MASK_BITS),
)


def bits_for(count):
    return max(1, (count - 1).bit_length())


def layout(fields):
    positions = {}
    position = 0
    for name, width in fields:
        positions[name] = (position, width)
        position += width
    return positions, position


def pack(fields, values):
    positions, width = layout(fields)
    word = 0
    for name, value in values.items():
        position, size = positions[name]
        if not 0 <= value < (1 << size):
            raise ValueError("%s = %d does not fit in %d bits" % (name, value, size))
        word |= value << position
    return word


def unpack(fields, word):
    positions, width = layout(fields)
    return {name: (word >> position) & ((1 << size) - 1) for name, (position, size) in positions.items()}


def _offset(plan, node, bank):
    return plan.values[node.index].offset[bank]


def _mask(banks):
    return (1 if S0 in banks else 0) | (2 if S1 in banks else 0)


class Program:
    """The ROM contents: one lane entry a period, adder entries in issue order, and the section table."""

    def __init__(self, timing, plans):
        self.timing = timing
        self.plans = plans
        self.lane_entries = []
        self.adder_entries = [[] for _ in range(ADDERS)]
        self.sections = {}
        self._build()

    def _lane_values(self, plan, op):
        return {
            "A_OFFSET": _offset(plan, op.a, op.a_bank), "A_BANK": op.a_bank,
            "B_OFFSET": _offset(plan, op.b, op.b_bank), "B_BANK": op.b_bank,
            "DEST_OFFSET": self._dest_offset(plan, op.node),
            "DEST_MASK": _mask(plan.values[op.node.index].banks),
        }

    @staticmethod
    def _dest_offset(plan, node):
        value = plan.values[node.index]
        offsets = set(value.offset.values())
        if len(offsets) != 1:
            raise ValueError("a value stored in both banks needs one offset")
        return offsets.pop()

    def _adder_values(self, plan, op, round_start):
        timing = self.timing
        node = op.node
        values = {"LAUNCH": op.cycle - round_start - timing.launch_lead,
                  "DEST_OFFSET": self._dest_offset(plan, node),
                  "DEST_MASK": _mask(plan.values[node.index].banks)}
        if op.kind == WCONST:
            values["KIND"] = KIND_ONE if node.value == ONE else KIND_ZERO
            return values
        values["KIND"] = KIND[op.kind]
        if op.a is not None:
            values["A_BANK"] = op.a_bank
            values["A_OFFSET"] = _offset(plan, op.a, op.a_bank)
        if op.b is not None:
            values["B_BANK"] = op.b_bank
            values["B_OFFSET"] = _offset(plan, op.b, op.b_bank)
        if op.a is not None and op.a is op.b:
            values["SHARED"] = 1
        return values

    def _build(self):
        timing = self.timing
        lane_words = []
        for name in SECTIONS:
            plan = self.plans[name]
            base = len(lane_words)
            adder_base = [len(entries) for entries in self.adder_entries]
            for period in range(plan.periods):
                lanes = [op for op in plan.lane_ops if op.period == period]
                entry = {}
                for op in lanes:
                    entry[op.lane] = self._lane_values(plan, op)
                pointers = []
                round_start = (2 * period + 1) * timing.round_length
                for adder in range(ADDERS):
                    ops = sorted((op for op in plan.adder_ops if op.period == period and op.adder == adder),
                                 key=lambda op: op.cycle)
                    pointer = len(self.adder_entries[adder])
                    for op in ops:
                        self.adder_entries[adder].append(pack(ADDER_FIELDS, self._adder_values(plan, op, round_start)))
                    pointers.append((pointer, len(ops)))
                lane_words.append((entry, pointers))
            self.sections[name] = {"base": base, "periods": plan.periods, "adder_base": adder_base}

        self.adder_index_bits = bits_for(max(len(e) for e in self.adder_entries) + 1)
        counts = [count for entry, pointers in lane_words for pointer, count in pointers]
        self.count_bits = bits_for(max(counts) + 1)
        self.lane_fields = []
        for lane in range(LANES_PER_GROUP):
            self.lane_fields += [("L%d_%s" % (lane, name), width) for name, width in LANE_FIELDS]
        for adder in range(ADDERS):
            self.lane_fields += [("P%d_POINTER" % adder, self.adder_index_bits),
                                 ("P%d_COUNT" % adder, self.count_bits)]
        for entry, pointers in lane_words:
            values = {}
            for lane, fields in entry.items():
                for name, value in fields.items():
                    values["L%d_%s" % (lane, name)] = value
            for adder, (pointer, count) in enumerate(pointers):
                values["P%d_POINTER" % adder] = pointer
                values["P%d_COUNT" % adder] = count
            self.lane_entries.append(pack(self.lane_fields, values))
        self.lane_index_bits = bits_for(len(self.lane_entries))

    def size(self):
        lane_width = layout(self.lane_fields)[1]
        adder_width = layout(ADDER_FIELDS)[1]
        return {
            "lane entries": len(self.lane_entries), "lane entry bits": lane_width,
            "adder entries": [len(e) for e in self.adder_entries], "adder entry bits": adder_width,
            "total bits": lane_width * len(self.lane_entries)
            + adder_width * sum(len(e) for e in self.adder_entries),
        }


def _case(lines, index, entry, width, words):
    index_bits = max(1, (len(words) - 1).bit_length())
    lines.append("    always @(*) begin")
    lines.append("        case (%s)" % index)
    for number, word in enumerate(words):
        lines.append("            %d'd%d: %s = %d'h%x;" % (index_bits, number, entry, width, word))
    lines.append("            default: %s = %d'h0;" % (entry, width))
    lines.append("        endcase")
    lines.append("    end")


def write_verilog(program, path, header):
    lane_width = layout(program.lane_fields)[1]
    adder_width = layout(ADDER_FIELDS)[1]
    lines = [header, ""]
    lines.append("module mle_schedule (")
    lines.append("    input  wire [%d:0] lane_index," % (program.lane_index_bits - 1))
    lines.append("    output reg  [%d:0] lane_entry," % (lane_width - 1))
    lines.append("    input  wire [%d:0] adder0_index," % (program.adder_index_bits - 1))
    lines.append("    output reg  [%d:0] adder0_entry," % (adder_width - 1))
    lines.append("    input  wire [%d:0] adder1_index," % (program.adder_index_bits - 1))
    lines.append("    output reg  [%d:0] adder1_entry" % (adder_width - 1))
    lines.append(");")
    lines.append("")
    _case(lines, "lane_index", "lane_entry", lane_width, program.lane_entries)
    for adder in range(ADDERS):
        lines.append("")
        _case(lines, "adder%d_index" % adder, "adder%d_entry" % adder, adder_width, program.adder_entries[adder])
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_include(program, path, header):
    timing = program.timing
    lines = [header, ""]

    def param(name, value):
        lines.append("localparam integer %s = %d;" % (name, value))

    lines.append("// round layout")
    param("SCHEDULE_LANES", timing.lanes)
    param("SLOT_COPIES", timing.copies)
    param("TEAMS", timing.teams)
    param("ROUND_LENGTH", timing.round_length)
    param("LAUNCH_LEAD", timing.launch_lead)
    for k in range(LANES_PER_GROUP):
        param("LANE%d_READ_A" % k, timing.read_a[k])
        param("LANE%d_READ_B" % k, timing.read_b[k])
        param("LANE%d_START" % k, timing.start[k])
        param("LANE%d_WRITE" % k, timing.write[k])
    lines.append("")
    lines.append("// timing the schedule was made for")
    param("SCHEDULE_READ_LATENCY", timing.read_latency)
    param("SCHEDULE_LANE_LATENCY", timing.lane_latency)
    param("SCHEDULE_LANE_HOLD", timing.lane_hold)
    param("SCHEDULE_LANE_INTERVAL", timing.lane_interval)
    param("SCHEDULE_ADDSUB_LATENCY", timing.addsub_latency)
    lines.append("")
    lines.append("// sections")
    for name in SECTIONS:
        section = program.sections[name]
        param("%s_BASE" % name, section["base"])
        param("%s_PERIODS" % name, section["periods"])
    lines.append("")
    lines.append("// table sizes")
    param("LANE_INDEX_BITS", program.lane_index_bits)
    param("ADDER_INDEX_BITS", program.adder_index_bits)
    param("COUNT_BITS", program.count_bits)
    param("LANE_ENTRY_BITS", layout(program.lane_fields)[1])
    param("ADDER_ENTRY_BITS", layout(ADDER_FIELDS)[1])
    lines.append("")
    lines.append("// lane entry: one field group a lane, then one a bundle")
    lane_positions, lane_width = layout(LANE_FIELDS)
    param("LANE_FIELD_STRIDE", lane_width)
    for name, (position, size) in lane_positions.items():
        param("LF_%s" % name, position)
    positions, width = layout(program.lane_fields)
    param("LE_BUNDLE", positions["P0_POINTER"][0])
    param("BUNDLE_STRIDE", program.adder_index_bits + program.count_bits)
    param("BF_POINTER", 0)
    param("BF_COUNT", program.adder_index_bits)
    lines.append("")
    lines.append("// adder entry fields")
    positions, width = layout(ADDER_FIELDS)
    for name, (position, size) in positions.items():
        param("AE_%s" % name, position)
    lines.append("")
    lines.append("// adder entry kinds")
    for code, name in sorted(KIND_NAMES.items()):
        param("KIND_%s" % name.upper(), code)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_verilog(path):
    """ROM words from a generated mle_schedule.v, keyed by table name."""
    tables = {}
    current = None
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*case \((\w+)\)", line)
            if found:
                current = found.group(1).replace("_index", "")
                tables[current] = {}
                continue
            found = re.match(r"\s*(\d+)'d(\d+): (\w+) = (\d+)'h([0-9a-f]+);", line)
            if found and current is not None:
                tables[current][int(found.group(2))] = int(found.group(5), 16)
    return {name: [words[i] for i in range(len(words))] for name, words in tables.items()}


def read_include(path):
    values = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"localparam integer (\w+) = (-?\d+);", line)
            if found:
                values[found.group(1)] = int(found.group(2))
    return values
