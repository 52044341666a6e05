import random

from mle_model import field, miller, tower

import interpreter
import rom
import timing as timing_constants
from interpreter import CheckError, Machine, Round, batch_sections

def random_element(rng):
    return rng.randrange(field.P)


class Checker:
    def __init__(self, root, rom_path, include_path, seed=1):
        self.root = root
        self.tables = rom.read_verilog(rom_path)
        self.params = rom.read_include(include_path)
        self.constants, self.placeholders = timing_constants.load(root)
        self.rng = random.Random(seed)

    def machine(self):
        return Machine(self.tables, self.params, self.constants, self.rng)

    def _rounds(self, section, line, batch=0):
        rounds = []
        periods = self.params[section + "_PERIODS"]
        for period in range(periods):
            for team in range(self.params["TEAMS"]):
                rounds.append(Round(section, period, team, line, batch, period == periods - 1))
        return rounds

    def _play(self, machine, rounds, start_round=0):
        previous = None
        for number, current in enumerate(rounds + [None], start=start_round):
            machine.schedule_round(number, current, previous)
            previous = current
        end = (start_round + len(rounds) + 1) * machine.round_length
        return end

    # one section on random state

    def section(self, name):
        machine = self.machine()
        rng = self.rng
        line = rng.randrange(1, 67)
        packet = [random_element(rng) for _ in range(miller.COEFFICIENT_ELEMENTS)]
        self._load_coefficients(machine, packet)
        state = []
        for slot in range(interpreter.SLOTS):
            f = [random_element(rng) for _ in range(12)]
            p = [random_element(rng) for _ in range(4)]
            nxt = [random_element(rng) for _ in range(4)]
            base = slot * interpreter.SLOT_WORDS
            for k in range(12):
                machine.memory[0][base + k] = f[k]
                machine.memory[1][base + k] = f[k]
            for j in range(4):
                machine.memory[0][base + 60 + j] = p[j]
                machine.memory[0][base + 56 + j] = nxt[j]
            state.append((f, p, nxt))
        end = self._play(machine, self._rounds(name, line))
        machine.run(end)
        self._raise(machine, name)

        lines_key, lines_generator = miller.coefficient_lines(packet)
        for slot, (f, p, nxt) in enumerate(state):
            base = slot * interpreter.SLOT_WORDS
            points = [(p[0], p[1]), (p[2], p[3])]
            lines = [lines_key[line], lines_generator[line]]
            if name == "START":
                expected = {("S0", 60 + j): nxt[j] for j in range(4)}
            elif name == "END":
                result = tower.fp12_to_list(tower.fp12_conjugate(tower.fp12_from_list(f)))
                expected = {("S1", 52 + k): result[k] for k in range(12)}
            else:
                if name == "SQUARE":
                    g = tower.fp12_square(tower.fp12_from_list(f))
                else:
                    g = tower.FP12_ONE if name == "LINE_FIRST" else tower.fp12_from_list(f)
                    for q in range(2):
                        g = miller.evaluate_line(g, lines[q], points[q])
                g = tower.fp12_to_list(g)
                expected = {}
                for k in range(12):
                    expected[("S0", k)] = g[k]
                    expected[("S1", k)] = g[k]
            for (bank, offset), value in expected.items():
                got = machine.memory[0 if bank == "S0" else 1][base + offset]
                if got != value:
                    raise CheckError("%s: slot %d %s[%d] differs from the model" % (name, slot, bank, offset))
        rounds = self.params[name + "_PERIODS"] * self.params["TEAMS"]
        return rounds, machine.requests

    @staticmethod
    def _load_coefficients(machine, packet):
        for index, value in enumerate(packet):
            bank, address = index % 4, index // 4
            machine.memory[2 + bank][address] = value

    @staticmethod
    def _raise(machine, name):
        if machine.errors:
            raise CheckError("%s: %s" % (name, "; ".join(machine.errors[:5])))

    # whole batches back to back, with host traffic

    def batches(self, loop_length, count, idle_rounds=(0,)):
        rng = self.rng
        machine = self.machine()
        round_length = machine.round_length
        packet = [random_element(rng) for _ in range(miller.COEFFICIENT_ELEMENTS)]
        self._load_coefficients(machine, packet)
        batches = [[(tuple(random_element(rng) for _ in range(2)), tuple(random_element(rng) for _ in range(2)))
                    for _ in range(interpreter.SLOTS)] for _ in range(count + 1)]

        def elements(points):
            return [v for p1, p2 in points for v in (p1[0], p1[1], p2[0], p2[1])]

        for slot, value in enumerate(elements(batches[0])):
            machine.memory[0][(slot // 4) * 64 + 56 + slot % 4] = value

        rounds = []
        marks = []
        for batch in range(count):
            rounds += [None] * rng.choice(idle_rounds)
            first = len(rounds)
            for name, line in batch_sections(loop_length):
                if name == "START":
                    start_round = len(rounds)
                if name == "END":
                    end_round = len(rounds)
                rounds += self._rounds(name, line, batch)
            teams = self.params["TEAMS"]
            release = (start_round + self.params["START_PERIODS"] * teams + 1) * round_length
            job = (end_round + self.params["END_PERIODS"] * teams + 1) * round_length
            marks.append((first, release, job, len(rounds)))
        end = self._play(machine, rounds)

        # next batch's points after each release, results after each job
        reads = []
        for batch, (first, release, job, last) in enumerate(marks):
            cycle = release + (interpreter.HOST_PHASE - release) % 16
            for index, value in enumerate(elements(batches[batch + 1])):
                address = (index // 4) * 64 + 56 + index % 4
                machine.host_request(cycle + 16 * index, 0, True, address, value)
            cycle = job + (interpreter.HOST_PHASE - job) % 16
            batch_reads = []
            for index in range(48):
                address = (index // 12) * 64 + 52 + index % 12
                machine.host_request(cycle + 16 * index, 1, False, address, batch_reads)
            reads.append(batch_reads)
            done = cycle + 16 * 48
            if batch + 1 < count:
                next_end = (marks[batch + 1][3] - self.params["END_PERIODS"] * self.params["TEAMS"]) * round_length
                if next_end <= done:
                    raise CheckError("results not read out before the next END")
        machine.run(end + 48 * 16 + 64)
        self._raise(machine, "batches L=%d" % loop_length)

        for batch in range(count):
            expected = [v for result in miller.batch_results(packet, batches[batch], loop_length) for v in result]
            if reads[batch] != expected:
                wrong = sum(1 for a, b in zip(reads[batch], expected) if a != b)
                raise CheckError("batch %d at L=%d: %d of 48 result elements differ from the model"
                                 % (batch, loop_length, wrong))
        interval = (marks[-1][3] - marks[-1][0]) * round_length
        return interval, machine.requests
