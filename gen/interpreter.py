from mle_model import field

import rom

S0, S1 = 0, 1
BANKS = 6
WORDS = 256
SLOTS = 4
SLOT_WORDS = 64
HOST_PHASE = 15
NEXT_OFFSET = 56
RESULT_OFFSET = 52
LANES_PER_GROUP = 3

X_ABS = 0xD201000000010000
LOOP_STEPS = 63


class CheckError(Exception):
    pass


def addition_step(step):
    return (X_ABS >> (62 - step)) & 1 == 1


def batch_sections(loop_length):
    """Section order of one batch, with the line index each section uses."""
    sections = [("START", 0), ("LINE_FIRST", 0)]
    line = 1
    for step in range(loop_length):
        if step > 0:
            sections.append(("SQUARE", line))
            sections.append(("LINE", line))
            line += 1
        if addition_step(step):
            sections.append(("LINE", line))
            line += 1
    sections.append(("END", line))
    return sections


class Round:
    __slots__ = ("section", "period", "team", "line", "batch", "last_period")

    def __init__(self, section, period, team, line, batch, last_period):
        self.section = section
        self.period = period
        self.team = team
        self.line = line
        self.batch = batch
        self.last_period = last_period


class Machine:
    """Banks, crossbar, lanes and adders stepped at the cycles where something happens."""

    def __init__(self, tables, params, constants, rng):
        self.params = params
        self.constants = constants
        self.rng = rng
        self.lane_table = [rom.unpack(self._lane_fields(), w) for w in tables["lane"]]
        self.adder_tables = [[rom.unpack(rom.ADDER_FIELDS, w) for w in tables["adder%d" % j]] for j in range(2)]
        self.copies = params["SLOT_COPIES"]
        self.teams = params["TEAMS"]
        self.lanes = self.copies * LANES_PER_GROUP
        self.round_length = params["ROUND_LENGTH"]
        self.read_latency = constants["READ_LATENCY"]
        self.lane_latency = constants["LANE_LATENCY"]
        self.lane_hold = constants["LANE_HOLD"]
        self.lane_interval = constants["LANE_INTERVAL"]
        self.addsub_latency = constants["ADDSUB_LATENCY"]
        if self.round_length % 16:
            raise CheckError("round length %d is not a multiple of 16" % self.round_length)
        for name in ("READ_LATENCY", "LANE_LATENCY", "LANE_HOLD", "LANE_INTERVAL", "ADDSUB_LATENCY"):
            if params["SCHEDULE_" + name] != constants[name]:
                raise CheckError("schedule made for %s = %d, units have %d"
                                 % (name, params["SCHEDULE_" + name], constants[name]))

        self.memory = [[rng.randrange(1 << 384) for _ in range(WORDS)] for _ in range(BANKS)]
        self.rd_out = [[(-1, 0)] for _ in range(BANKS)]
        self.xbar = {}
        self.operand = {}
        self.lane_result = [(None, None, -1)] * self.lanes
        self.lane_pending = []
        self.lane_last_start = [None] * self.lanes
        self.adder_result = [(None, None, -1)] * 2
        self.adder_pending = []
        self.write_data = [None] * BANKS
        self.events = {}
        self.requests = 0
        self.errors = []

    def _lane_fields(self):
        fields = []
        for lane in range(LANES_PER_GROUP):
            fields += [("L%d_%s" % (lane, name), width) for name, width in rom.LANE_FIELDS]
        for adder in range(2):
            fields += [("P%d_POINTER" % adder, self.params["ADDER_INDEX_BITS"]),
                       ("P%d_COUNT" % adder, self.params["COUNT_BITS"])]
        if rom.layout(fields)[1] != self.params["LANE_ENTRY_BITS"]:
            raise CheckError("lane entry width does not match the include file")
        return fields

    # addressing

    def address(self, bank, offset, slot, line):
        if bank in (S0, S1):
            return slot * SLOT_WORDS + offset
        if 2 <= bank < BANKS:
            return 3 * line + offset
        raise CheckError("bank code %d" % bank)

    def _event(self, cycle, item):
        self.events.setdefault(cycle, []).append(item)

    def _read(self, cycle, bank, address, destination, which):
        self._event(cycle, ("request", bank, False, address, destination))
        self._event(cycle + 2, ("capture", destination, bank))
        self._event(cycle + 3, ("load", destination, which))

    def _write(self, cycle, mask, address, source):
        for bank in (S0, S1):
            if mask & (1 << bank):
                self._event(cycle - 1, ("select", bank, source))
                self._event(cycle, ("request", bank, True, address, source))

    # sequencer

    def schedule_round(self, number, current, previous):
        p = self.params
        start = number * self.round_length
        g = self.copies
        if current is not None:
            entry = self.lane_table[p[current.section + "_BASE"] + current.period]
            for k in range(LANES_PER_GROUP):
                if entry["L%d_DEST_MASK" % k] == 0:
                    continue
                for c in range(g):
                    slot = current.team * g + c
                    if slot >= SLOTS:
                        continue
                    lane = LANES_PER_GROUP * c + k
                    for which in ("A", "B"):
                        bank = entry["L%d_%s_BANK" % (k, which)]
                        offset = entry["L%d_%s_OFFSET" % (k, which)]
                        cycle = start + p["LANE%d_READ_%s" % (k, which)] + c
                        self._read(cycle, bank, self.address(bank, offset, slot, current.line), ("lane", lane), which)
                    self._event(start + p["LANE%d_START" % k] + c, ("start", lane))
        if previous is not None:
            entry = self.lane_table[p[previous.section + "_BASE"] + previous.period]
            for k in range(LANES_PER_GROUP):
                mask = entry["L%d_DEST_MASK" % k]
                if mask == 0:
                    continue
                for c in range(g):
                    slot = previous.team * g + c
                    if slot >= SLOTS:
                        continue
                    lane = LANES_PER_GROUP * c + k
                    expected = start - self.round_length + p["LANE%d_START" % k] + c
                    address = slot * SLOT_WORDS + entry["L%d_DEST_OFFSET" % k]
                    self._write(start + p["LANE%d_WRITE" % k] + c, mask, address, ("lane", lane, expected))
            for adder in range(2):
                pointer = entry["P%d_POINTER" % adder]
                count = entry["P%d_COUNT" % adder]
                last = None
                for index in range(pointer, pointer + count):
                    if index >= len(self.adder_tables[adder]):
                        raise CheckError("adder %d entry %d outside the table" % (adder, index))
                    launch = self.adder_tables[adder][index]["LAUNCH"]
                    self._walker_rules(adder, index, launch, last)
                    last = launch
                    self._adder_entry(start, previous, adder, self.adder_tables[adder][index])

    def _walker_rules(self, adder, index, launch, last):
        # the walker holds one entry, refills two cycles after a launch and restarts at the round's end
        spacing = max(self.copies, 2)
        if launch < 2 or launch + self.copies - 1 > self.round_length - 2:
            raise CheckError("adder %d entry %d launches at count %d, outside the walker's window"
                             % (adder, index, launch))
        if last is not None and launch < last + spacing:
            raise CheckError("adder %d entry %d launches %d cycles after the one before it"
                             % (adder, index, launch - last))

    def _adder_entry(self, start, context, adder, entry):
        g = self.copies
        op = start + entry["LAUNCH"] + self.params["LAUNCH_LEAD"]
        kind = entry["KIND"]
        for c in range(g):
            slot = context.team * g + c
            if slot >= SLOTS:
                continue
            cycle = op + c
            read = cycle - self.read_latency
            if kind in (0, 1, 3):
                bank = entry["A_BANK"]
                self._read(read, bank, self.address(bank, entry["A_OFFSET"], slot, context.line),
                           ("adder", adder, "A"), "A")
            if kind in (0, 1, 2):
                bank = entry["B_BANK"]
                address = self.address(bank, entry["B_OFFSET"], slot, context.line)
                if entry["SHARED"]:
                    if kind in (0, 1) and (bank != entry["A_BANK"] or entry["B_OFFSET"] != entry["A_OFFSET"]):
                        raise CheckError("shared read with two different operands")
                    self._event(read + 2, ("capture", ("adder", adder, "B"), bank))
                    self._event(read + 3, ("load", ("adder", adder, "B"), "B"))
                else:
                    self._read(read, bank, address, ("adder", adder, "B"), "B")
            if kind <= 3:
                self._event(cycle, ("go", adder, kind))
                source = ("adder", adder, cycle)
            elif kind == rom.KIND_ZERO:
                source = ("const", 0)
            elif kind == rom.KIND_ONE:
                source = ("const", field.R_MOD_P)
            else:
                raise CheckError("adder entry kind %d" % kind)
            write = cycle + self.addsub_latency + 1
            self._write(write, entry["DEST_MASK"], slot * SLOT_WORDS + entry["DEST_OFFSET"], source)

    # datapath

    def _rd_value(self, bank, cycle):
        # macro output in cycle; the bank read register shows it one cycle later
        history = self.rd_out[bank]
        for valid_from, value in reversed(history):
            if valid_from <= cycle:
                return value
        return None

    def _error(self, text):
        self.errors.append(text)
        if len(self.errors) > 20:
            raise CheckError("; ".join(self.errors[:5]))

    def host_request(self, cycle, bank, write, address, value=None):
        self._event(cycle, ("host", bank, write, address, value))

    def run(self, until):
        for cycle in sorted(c for c in self.events if c < until):
            self._cycle(cycle, self.events.pop(cycle))

    def _complete(self, cycle):
        keep = []
        for due, lane, value, tag in self.lane_pending:
            if due <= cycle:
                self.lane_result[lane] = (value, tag, due)
            else:
                keep.append((due, lane, value, tag))
        self.lane_pending = keep
        keep = []
        for due, adder, value, tag in self.adder_pending:
            if due <= cycle:
                if due >= self.adder_result[adder][2]:
                    self.adder_result[adder] = (value, tag, due)
            else:
                keep.append((due, adder, value, tag))
        self.adder_pending = keep

    def _cycle(self, cycle, events):
        self._complete(cycle)
        host_cycle = cycle % 16 == HOST_PHASE
        taken = {}
        updates = []
        for item in events:
            kind = item[0]
            if kind in ("request", "host"):
                bank, write, address = item[1], item[2], item[3]
                if bank in taken:
                    self._error("cycle %d: bank %d gets two requests (%r, %r)" % (cycle, bank, taken[bank], item))
                    continue
                taken[bank] = item
                if kind == "request" and host_cycle and bank in (S0, S1):
                    self._error("cycle %d: schedule uses scratch bank %d in a host cycle" % (cycle, bank))
                if kind == "host" and bank in (S0, S1) and not host_cycle:
                    self._error("cycle %d: host access outside a host cycle" % cycle)
                self.requests += 1
                old = self.memory[bank][address]
                if write:
                    data = item[4] if kind == "host" else self.write_data[bank]
                    if data is None:
                        self._error("cycle %d: bank %d write without data" % (cycle, bank))
                        data = 0
                    updates.append(("memory", bank, address, data))
                elif kind == "host":
                    item[4].append(old)
                updates.append(("rd_out", bank, cycle + 1, old))
            elif kind == "capture":
                destination, bank = item[1], item[2]
                updates.append(("xbar", destination, self._rd_value(bank, cycle - 1)))
            elif kind == "load":
                destination, which = item[1], item[2]
                if destination not in self.xbar:
                    self._error("cycle %d: load of %r with an empty crossbar register" % (cycle, destination))
                if destination[0] == "lane":
                    lane = destination[1]
                    last = self.lane_last_start[lane]
                    if last is not None and last <= cycle + 1 <= last + self.lane_hold - 1:
                        self._error("cycle %d: lane %d operand reloaded during its hold" % (cycle, lane))
                updates.append(("operand", (destination[0], destination[1], which), self.xbar.get(destination)))
            elif kind == "start":
                lane = item[1]
                last = self.lane_last_start[lane]
                if last is not None and cycle - last < self.lane_interval:
                    self._error("cycle %d: lane %d started %d cycles after its last start" % (cycle, lane, cycle - last))
                a = self.operand.get(("lane", lane, "A"))
                b = self.operand.get(("lane", lane, "B"))
                value = None
                if a is not None and b is not None and a < field.P and b < field.P:
                    value = field.mont_mul(a, b)
                self.lane_pending.append((cycle + self.lane_latency, lane, value, cycle))
                self.lane_last_start[lane] = cycle
            elif kind == "go":
                adder, op = item[1], item[2]
                a = self.operand.get(("adder", adder, "A"))
                b = self.operand.get(("adder", adder, "B"))
                value = self._addsub(op, a, b)
                self.adder_pending.append((cycle + self.addsub_latency, adder, value, cycle))
            elif kind == "select":
                bank, source = item[1], item[2]
                updates.append(("write_data", bank, self._source(cycle, source)))
        for update in updates:
            kind = update[0]
            if kind == "memory":
                self.memory[update[1]][update[2]] = update[3]
            elif kind == "rd_out":
                history = self.rd_out[update[1]]
                history.append((update[2], update[3]))
                if len(history) > 4:
                    del history[0]
            elif kind == "xbar":
                self.xbar[update[1]] = update[2]
            elif kind == "operand":
                self.operand[update[1]] = update[2]
            elif kind == "write_data":
                self.write_data[update[1]] = update[2]

    def _addsub(self, op, a, b):
        if op in (0, 1, 3) and (a is None or a >= field.P):
            return None
        if op in (0, 1, 2) and (b is None or b >= field.P):
            return None
        if op == 0:
            return field.fp_add(a, b)
        if op == 1:
            return field.fp_sub(a, b)
        if op == 2:
            return field.fp_neg(b)
        return a

    def _source(self, cycle, source):
        if source[0] == "const":
            return source[1]
        if source[0] == "lane":
            lane, expected = source[1], source[2]
            value, tag, due = self.lane_result[lane]
            if tag != expected:
                self._error("cycle %d: lane %d result is from the product started at %s, not %d"
                            % (cycle, lane, tag, expected))
            return value
        adder, expected = source[1], source[2]
        value, tag, due = self.adder_result[adder]
        if tag != expected:
            self._error("cycle %d: adder %d result is from the op at %s, not %d" % (cycle, adder, tag, expected))
        return value
