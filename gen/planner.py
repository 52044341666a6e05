from dataflow import ADD, CONST, INPUT, MOV, MUL, NEG, SUB, Node

SLOTS = 4
LANES_PER_GROUP = 3
HOST_PHASE = 15

# bank codes
S0 = 0
S1 = 1
SCRATCH = (S0, S1)
COEFFICIENT_BANKS = 4

# fixed scratch offsets
F_OFFSET = 0
NEXT_OFFSET = 56
POINT_OFFSET = 60
RESULT_OFFSET = 52
SCRATCH_WORDS = 64
S0_FREE = [x for x in range(12, SCRATCH_WORDS) if not NEXT_OFFSET <= x < POINT_OFFSET + 4]
S1_FREE = list(range(12, RESULT_OFFSET))

WCONST = "wconst"


class ScheduleError(Exception):
    pass


def round_up(value, step):
    return -(-value // step) * step


class Timing:
    """Round layout shared by the generator, the interpreter and the sequencer."""

    def __init__(self, constants, lanes):
        if lanes % LANES_PER_GROUP or not 1 <= lanes // LANES_PER_GROUP <= 3:
            raise ScheduleError("LANES must be 3, 6 or 9")
        self.lanes = lanes
        self.copies = lanes // LANES_PER_GROUP
        self.teams = -(-SLOTS // self.copies)
        self.read_latency = constants["READ_LATENCY"]
        self.lane_latency = constants["LANE_LATENCY"]
        self.lane_hold = constants["LANE_HOLD"]
        self.lane_interval = constants["LANE_INTERVAL"]
        self.addsub_latency = constants["ADDSUB_LATENCY"]

        # lane operand reads: blocks of one cycle a slot copy, clear of host cycles
        g = self.copies
        blocks = []
        offset = 0
        while len(blocks) < 2 * LANES_PER_GROUP:
            if any(self.host(offset + c) for c in range(g)):
                offset += 1
                continue
            blocks.append(offset)
            offset += g
        self.lane_window = offset
        self.read_a = blocks[0::2]
        self.read_b = blocks[1::2]
        self.start = [self.read_b[k] + self.read_latency for k in range(LANES_PER_GROUP)]

        # a lane starts once a round, and its operand loads for the next product come after the hold
        self.round_length = round_up(max(self.lane_interval, self.lane_hold + g, self.start[-1] + g), 16)

        # lane result writes, in the round after the product's round
        self.write = []
        earliest = self.lane_window
        for k in range(LANES_PER_GROUP):
            offset = max(earliest, self.start[k] + self.lane_latency + 1 - self.round_length)
            while any(self.host(offset + c) for c in range(g)):
                offset += 1
            if offset > self.start[k] + self.lane_latency:
                raise ScheduleError("lane result is overwritten before its write")
            self.write.append(offset)
            earliest = offset + g
        if earliest > self.round_length // 2:
            raise ScheduleError("lane latency leaves no room for the adders")

        # adder op cycle c: reads at c - READ_LATENCY, result written at c + ADDSUB_LATENCY + 1
        self.add_first = self.lane_window + self.read_latency
        self.add_last = self.round_length - g - self.addsub_latency - 1
        # the ROM holds the read cycle of slot copy 0; the table walker needs two cycles an entry
        self.launch_lead = self.read_latency
        self.adder_spacing = max(g, 2)

    @staticmethod
    def host(offset):
        return offset % 16 == HOST_PHASE

    def slots(self, team):
        return [team * self.copies + c for c in range(self.copies) if team * self.copies + c < SLOTS]

    def describe(self):
        return {
            "LANES": self.lanes, "copies": self.copies, "teams": self.teams, "RL": self.round_length,
            "lane reads A": self.read_a, "lane reads B": self.read_b, "lane starts": self.start,
            "lane writes": self.write, "adder op cycles": (self.add_first, self.add_last),
        }


def fixed_location(name):
    kind = name[0]
    if kind == "f":
        return {S0: F_OFFSET + name[1], S1: F_OFFSET + name[1]}
    if kind == "p":
        return {S0: POINT_OFFSET + name[1]}
    if kind == "next":
        return {S0: NEXT_OFFSET + name[1]}
    if kind == "result":
        return {S1: RESULT_OFFSET + name[1]}
    if kind == "coef":
        index = 6 * name[1] + name[2]
        return {2 + index % COEFFICIENT_BANKS: index // COEFFICIENT_BANKS}
    raise ScheduleError("unknown location %r" % (name,))


class Value:
    __slots__ = ("node", "banks", "offset", "write", "avail", "reads", "fixed")

    def __init__(self, node):
        self.node = node
        self.banks = None
        self.offset = None
        self.write = None
        self.avail = None
        self.reads = []
        self.fixed = False


class LaneOp:
    __slots__ = ("node", "period", "lane", "a", "b", "a_bank", "b_bank")

    def __init__(self, node, period, lane, a, b, a_bank, b_bank):
        self.node = node
        self.period = period
        self.lane = lane
        self.a = a
        self.b = b
        self.a_bank = a_bank
        self.b_bank = b_bank


class AdderOp:
    __slots__ = ("node", "period", "adder", "cycle", "a", "b", "a_bank", "b_bank", "kind")

    def __init__(self, node, period, adder, cycle, kind, a=None, b=None, a_bank=None, b_bank=None):
        self.node = node
        self.period = period
        self.adder = adder
        self.cycle = cycle
        self.kind = kind
        self.a = a
        self.b = b
        self.a_bank = a_bank
        self.b_bank = b_bank


class SectionPlan:
    def __init__(self, graph, timing):
        self.graph = graph
        self.timing = timing
        self.nodes = []
        self.values = {}
        self.lane_ops = []
        self.adder_ops = []
        self.periods = 0
        self.outputs = {}
        self.port = {}
        self.adder_busy = set()
        self.peak = 0


class Scheduler:
    def __init__(self, graph, timing):
        self.timing = timing
        self.plan = SectionPlan(graph, timing)
        self.balance = 0
        self.adder_count = [0, 0]
        self._prepare(graph)

    # graph preparation

    def _prepare(self, graph):
        plan = self.plan

        # keep only what the outputs need, since folding leaves dead operations behind
        needed = set()
        stack = [node for location, node in graph.outputs]
        while stack:
            node = stack.pop()
            if node.index not in needed:
                needed.add(node.index)
                stack.extend(node.args)
        nodes = [node for node in graph.nodes if node.index in needed]
        claimed = set()
        self.output_of = {}
        for location, node in graph.outputs:
            if node.op in (INPUT, CONST, MUL) or node.index in claimed:
                if node.op == CONST:
                    copy = Node(len(graph.nodes) + len(nodes), WCONST, (), value=node.value)
                else:
                    copy = Node(len(graph.nodes) + len(nodes), MOV, (node,))
                nodes.append(copy)
                node = copy
            claimed.add(node.index)
            self.output_of[node.index] = location
            plan.outputs[location] = node
        plan.nodes = nodes

        self.consumers = {node.index: [] for node in nodes}
        for node in nodes:
            for arg in node.args:
                if arg.op == CONST:
                    raise ScheduleError("%s: constant operand in %r" % (graph.name, node))
                self.consumers[arg.index].append(node)

        for node in nodes:
            value = Value(node)
            plan.values[node.index] = value
            if node.op == INPUT:
                value.banks = tuple(sorted(fixed_location(node.name)))
                value.offset = fixed_location(node.name)
                value.write = -1
                value.avail = 0
                value.fixed = True
            elif node.index in self.output_of:
                location = fixed_location(self.output_of[node.index])
                value.banks = tuple(sorted(location))
                value.offset = location
                value.fixed = True

        # the old value at an output's place must be read before the output is written
        self.overwrites = {}
        for node in nodes:
            if node.index in self.output_of and self.output_of[node.index] in graph.inputs:
                self.overwrites[node.index] = graph.inputs[self.output_of[node.index]]

        # priorities: product levels still ahead, then products that depend on the node
        order = sorted(nodes, key=lambda n: n.index, reverse=True)
        self.height = {}
        below = {}
        for node in order:
            height = 0
            reach = set()
            for consumer in self.consumers[node.index]:
                height = max(height, self.height[consumer.index] + (1 if consumer.op == MUL else 0))
                reach |= below[consumer.index]
                if consumer.op == MUL:
                    reach.add(consumer.index)
            self.height[node.index] = height
            below[node.index] = reach
        self.weight = {index: len(reach) for index, reach in below.items()}

        # Karatsuba triples: t0 and t1 meet t2 in c1 = (t2 - t0) - t1
        self.triple = {}
        for node in nodes:
            inner = node.args[0] if node.op == SUB else None
            if inner is not None and inner.op == SUB and node.args[1].op == MUL \
                    and all(a.op == MUL for a in inner.args):
                members = (inner.args[0], inner.args[1], node.args[1])
                for member in members:
                    self.triple.setdefault(member.index, members)

    def priority(self, node):
        return (-self.height[node.index], -self.weight[node.index], node.index)

    # resources

    def _port_free(self, bank, cycle):
        timing = self.timing
        for c in range(timing.copies):
            if (bank, cycle + c) in self.plan.port:
                return False
            if bank in SCRATCH and timing.host(cycle + c):
                return False
        return True

    def _take_port(self, bank, cycle, owner):
        for c in range(self.timing.copies):
            key = (bank, cycle + c)
            if key in self.plan.port:
                raise ScheduleError("bank %d taken twice at %d" % key)
            self.plan.port[key] = owner

    def _adder_free(self, adder, cycle):
        return all((adder, cycle + c) not in self.plan.adder_busy for c in range(self.timing.adder_spacing))

    def _round_start(self, period, odd):
        return (2 * period + (1 if odd else 0)) * self.timing.round_length

    # bank choice

    def _forbidden(self, node):
        forbidden = set()
        for consumer in self.consumers[node.index]:
            if consumer.op not in (ADD, SUB):
                continue
            a, b = consumer.args
            if a is b:
                continue
            other = b if a is node else a
            value = self.plan.values[other.index]
            if value.banks is not None and len(value.banks) == 1 and value.banks[0] in SCRATCH:
                forbidden.add(value.banks[0])
        return forbidden

    def _bank_choices(self, node):
        value = self.plan.values[node.index]
        if value.fixed:
            return [value.banks]
        forbidden = self._forbidden(node)
        if len(forbidden) == 2:
            return [(S0, S1)]
        if len(forbidden) == 1:
            other = S1 if S0 in forbidden else S0
            return [(other,), (S0, S1)]
        first = S0 if self.balance <= 0 else S1
        second = S1 if first == S0 else S0
        return [(first,), (second,), (S0, S1)]

    def _written(self, node, cycle, banks):
        value = self.plan.values[node.index]
        value.banks = banks
        value.write = cycle
        value.avail = cycle + 1
        for bank in banks:
            self.balance += 1 if bank == S0 else -1

    def _read(self, node, bank, cycle):
        value = self.plan.values[node.index]
        value.reads.append((bank, cycle))

    # products

    def _ready_products(self, pending, period):
        limit = self._round_start(period, False)
        ready = []
        for node in pending:
            values = [self.plan.values[a.index] for a in node.args]
            if all(v.avail is not None and v.avail <= limit for v in values):
                ready.append(node)
        return ready

    def _place_products(self, chosen, period):
        timing = self.timing
        base = self._round_start(period, False)
        written = self._round_start(period, True)
        for lane, node in enumerate(chosen):
            a, b = node.args
            a_bank = self._pick_read_bank(a, base + timing.read_a[lane])
            b_bank = self._pick_read_bank(b, base + timing.read_b[lane])
            self._take_port(a_bank, base + timing.read_a[lane], ("lane", node.index))
            self._take_port(b_bank, base + timing.read_b[lane], ("lane", node.index))
            self._read(a, a_bank, base + timing.read_a[lane])
            self._read(b, b_bank, base + timing.read_b[lane])
            cycle = written + timing.write[lane]
            for banks in self._bank_choices(node):
                if all(self._port_free(bank, cycle) for bank in banks):
                    break
            else:
                raise ScheduleError("no bank for a product result")
            for bank in banks:
                self._take_port(bank, cycle, ("lane", node.index))
            self._written(node, cycle, banks)
            self.plan.lane_ops.append(LaneOp(node, period, lane, a, b, a_bank, b_bank))

    def _pick_read_bank(self, node, cycle):
        banks = self.plan.values[node.index].banks
        for bank in banks:
            if self._port_free(bank, cycle):
                return bank
        raise ScheduleError("operand bank busy in the lane read window")

    # additions

    def _operands_ready(self, node):
        return all(self.plan.values[a.index].avail is not None for a in node.args)

    def _earliest(self, node):
        earliest = max([self.plan.values[a.index].avail for a in node.args] or [0])
        if node.index in self.overwrites:
            old = self.plan.values[self.overwrites[node.index].index]
            consumers = self.consumers[self.overwrites[node.index].index]
            if any(self.plan.values[c.index].write is None for c in consumers if c is not node):
                return None
            last = max([cycle for bank, cycle in old.reads] or [-1])
            earliest = max(earliest, last - self.timing.addsub_latency - self.timing.read_latency)
        return earliest

    def _try_add(self, node, cycle, period):
        """Resources for an add/subtract op issued at cycle, or None."""
        timing = self.timing
        read = cycle - timing.read_latency
        write = cycle + timing.addsub_latency + 1
        if node.index in self.overwrites:
            old = self.plan.values[self.overwrites[node.index].index]
            if any(c >= write for bank, c in old.reads):
                return None
        # the less used adder, to keep the two tables the same size
        free = [j for j in (0, 1) if self._adder_free(j, cycle)]
        if not free:
            return None
        adder = min(free, key=lambda j: (self.adder_count[j], j))

        reads = []
        if node.op != WCONST:
            values = [self.plan.values[a.index] for a in node.args]
            if any(v.avail > read for v in values):
                return None
            if node.op == NEG:
                slots = [None, node.args[0]]
            elif node.op == MOV:
                slots = [node.args[0], None]
            else:
                slots = list(node.args)
            if slots[0] is not None and slots[0] is slots[1]:
                bank = next((b for b in values[0].banks if self._port_free(b, read)), None)
                if bank is None:
                    return None
                reads = [(slots[0], bank), (slots[1], bank)]
            else:
                # the operand with fewer copies picks its bank first
                used = set()
                picked = {}
                order = sorted((i for i in range(2) if slots[i] is not None),
                               key=lambda i: len(self.plan.values[slots[i].index].banks))
                for i in order:
                    banks = self.plan.values[slots[i].index].banks
                    bank = next((b for b in banks if b not in used and self._port_free(b, read)), None)
                    if bank is None:
                        return None
                    used.add(bank)
                    picked[i] = bank
                reads = [(slots[i], picked.get(i)) for i in range(2)]

        for banks in self._bank_choices(node):
            if all(self._port_free(bank, write) for bank in banks):
                return adder, reads, banks
        return None

    def _place_add(self, node, cycle, period, adder, reads, banks):
        timing = self.timing
        read = cycle - timing.read_latency
        write = cycle + timing.addsub_latency + 1
        owner = ("adder", node.index)
        taken = set()
        for operand, bank in reads:
            if operand is not None and bank not in taken:
                self._take_port(bank, read, owner)
                taken.add(bank)
            if operand is not None:
                self._read(operand, bank, read)
        for bank in banks:
            self._take_port(bank, write, owner)
        for c in range(timing.adder_spacing):
            self.plan.adder_busy.add((adder, cycle + c))
        self.adder_count[adder] += 1
        self._written(node, write, banks)
        kind = node.op
        a, a_bank = reads[0] if reads else (None, None)
        b, b_bank = reads[1] if reads else (None, None)
        self.plan.adder_ops.append(AdderOp(node, period, adder, cycle, kind, a, b, a_bank, b_bank))

    def _bundle(self, pending, period):
        timing = self.timing
        start = self._round_start(period, True)
        first = start + timing.add_first
        last = start + timing.add_last
        placed = True
        while placed:
            placed = False
            best = None
            for node in pending:
                if not self._operands_ready(node):
                    continue
                earliest = self._earliest(node)
                if earliest is None:
                    continue
                cycle = max(first, earliest + timing.read_latency)
                while cycle <= last:
                    found = self._try_add(node, cycle, period)
                    if found is not None:
                        key = (cycle, self.priority(node))
                        if best is None or key < best[0]:
                            best = (key, node, cycle, found)
                        break
                    cycle += 1
            if best is not None:
                key, node, cycle, (adder, reads, banks) = best
                self._place_add(node, cycle, period, adder, reads, banks)
                pending.remove(node)
                placed = True

    def _choose(self, ready):
        """Up to three products, whole Karatsuba triples first."""
        ready_set = {node.index for node in ready}
        chosen = []
        for node in ready:
            members = self.triple.get(node.index)
            if members and not chosen and all(m.index in ready_set for m in members):
                chosen = sorted(members, key=self.priority)
                break
        for node in ready:
            if len(chosen) == LANES_PER_GROUP:
                break
            if node not in chosen:
                chosen.append(node)
        return chosen

    # main loop

    def run(self, max_periods=400):
        plan = self.plan
        products = [n for n in plan.nodes if n.op == MUL]
        others = [n for n in plan.nodes if n.op in (ADD, SUB, NEG, MOV, WCONST)]
        period = 0
        while products or others:
            if period >= max_periods:
                raise ScheduleError("%s: not finished after %d periods" % (plan.graph.name, period))
            ready = sorted(self._ready_products(products, period), key=self.priority)
            chosen = self._choose(ready)
            self._place_products(chosen, period)
            for node in chosen:
                products.remove(node)
            self._bundle(others, period)
            period += 1
        plan.periods = period
        return plan


def allocate(plan):
    """Give every stored temporary an offset, reusing a word once its last read is past."""
    free_from = {S0: {x: -1 for x in S0_FREE}, S1: {x: -1 for x in S1_FREE}}
    temporaries = [v for v in plan.values.values() if v.write is not None and not v.fixed]
    temporaries.sort(key=lambda v: (v.write, v.node.index))
    live = []
    peak = 0
    for value in temporaries:
        if not value.reads:
            raise ScheduleError("%s: %r is stored but never read" % (plan.graph.name, value.node))
        last = max(cycle for bank, cycle in value.reads)
        candidates = sorted(set.intersection(*[set(free_from[b]) for b in value.banks]))
        offset = next((x for x in candidates if all(free_from[b][x] < value.write for b in value.banks)), None)
        if offset is None:
            raise ScheduleError("%s: scratch words run out at cycle %d" % (plan.graph.name, value.write))
        for bank in value.banks:
            free_from[bank][offset] = last
        value.offset = {bank: offset for bank in value.banks}
        live = [end for end in live if end >= value.write] + [last] * len(value.banks)
        peak = max(peak, len(live))
    plan.peak = peak
    return plan
