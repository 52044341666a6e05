import contextlib
import io
import os
import re
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "gen"))

import schedule  # noqa: E402
import timing  # noqa: E402

ROM = os.path.join(ROOT, "rtl", "mle_schedule.v")
INCLUDE = os.path.join(ROOT, "rtl", "mle_schedule.vh")

# the lane count is the top's default parameter
with open(os.path.join(ROOT, "rtl", "mle.v")) as top:
    LANES = int(re.search(r"parameter LANES = (\d+)", top.read()).group(1))


def quiet(function, *args):
    with contextlib.redirect_stdout(io.StringIO()):
        return function(*args)


class ScheduleTest(unittest.TestCase):

    def test_committed_tables_are_current(self):
        constants, placeholders = timing.load(ROOT, allow_placeholders=False)
        self.assertEqual(placeholders, [])
        with tempfile.TemporaryDirectory() as folder:
            unit, plans, program = quiet(schedule.build, LANES, constants)
            rom_path = os.path.join(folder, "mle_schedule.v")
            include_path = os.path.join(folder, "mle_schedule.vh")
            schedule.rom.write_verilog(program, rom_path, schedule.HEADER)
            schedule.rom.write_include(program, include_path, schedule.HEADER)
            for made, committed in ((rom_path, ROM), (include_path, INCLUDE)):
                with open(made) as new, open(committed) as old:
                    self.assertEqual(new.read(), old.read(), "%s is stale, run gen/schedule.py" % committed)

    def test_budget(self):
        constants, placeholders = timing.load(ROOT)
        unit, plans, program = quiet(schedule.build, LANES, constants)
        for loop_length in (2, 63):
            cycles = schedule.batch_cycles(program, loop_length) // loop_length
            self.assertLessEqual(cycles, schedule.BUDGET // LANES)

    def test_tables_match_the_model(self):
        self.assertEqual(quiet(schedule.run_checks, ROM, INCLUDE, 7, False), 0)

    def test_wrong_tables_fail(self):
        # an operand offset, an adder destination bit and an adder launch cycle
        for mutation in (("lane", 20, 3), ("adder0", 100, 31), ("adder1", 40, 1)):
            with self.subTest(mutation=mutation):
                self.assertGreater(quiet(schedule.run_checks, ROM, INCLUDE, 7, False, mutation), 0)


if __name__ == "__main__":
    unittest.main()
