# =============================================================================
# test_model.py : self-test of the ACCB reference model
# =============================================================================

import os
import random
import sys
import unittest
from fractions import Fraction

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, 'model'))
sys.path.insert(0, os.path.join(REPOSITORY, 'scripts'))

import accb_model as model
import gen_cases

CASES = os.path.join(REPOSITORY, 'tests', 'cases')


def check_conversion(combined, exponent, expected):
    got = model.fp64_bits(combined, exponent)
    if got != expected:
        raise AssertionError('W %d E %d gives %016x, expected %016x' % (combined, exponent, got, expected))


def zero_sums():
    return [0] * model.COLUMNS


def class_tile(sums, top_class=model.TOP_CLASS):
    # sums maps (row, column, class) to an INT32 sum, zero elsewhere
    rows = []
    for klass in range(top_class + 1):
        for r in range(model.ROWS):
            line = [sums.get((r, c, klass), 0) & 0xFFFFFFFF for c in range(model.COLUMNS)]
            rows.append((r, klass, klass == top_class and r == model.ROWS - 1, line))
    return rows


def drain_tile(rows, exponents=None, state=None):
    state = state or model.AccbModel()
    model.run_tile(rows, exponents or [1023] * model.EXPONENTS, model=state)
    return state


class AccumulatorWord(unittest.TestCase):

    def test_limbs_match_modular_sum(self):
        generator = random.Random(1)
        for _ in range(200):
            word = 0
            total = 0
            for _ in range(generator.randrange(1, 40)):
                operand = generator.choice([
                    generator.randrange(-(1 << 31), 1 << 31),
                    generator.randrange(-(1 << 55), 1 << 55),
                    generator.choice([-1, 1, (1 << 55) - 1, -(1 << 55)]),
                ])
                word = model.word_update(word, operand)
                total += operand
                self.assertEqual(word >> 63, 0)
                self.assertEqual(model.word_value(word), model.to_signed(total, 56))

    def test_carry_stays_in_limb(self):
        word = model.word_update(0, 0xFF)
        word = model.word_update(word, 1)
        limbs, carries = model.word_limbs(word)
        self.assertEqual(limbs[0], 0)
        self.assertEqual(carries[0], 1)
        self.assertEqual(limbs[1], 0)
        self.assertEqual(model.word_value(word), 256)


class Conversion(unittest.TestCase):

    def test_known_values(self):
        check_conversion(1 << 55, -1078 + 1023, 0x3FF0000000000000)
        check_conversion(-(1 << 55), -1078 + 1023, 0xBFF0000000000000)
        check_conversion(1, -1074, 0x0000000000000001)
        check_conversion(1, -1075, 0x0000000000000000)
        check_conversion(-1, -1075, 0x8000000000000000)
        check_conversion(3, -1075, 0x0000000000000002)
        check_conversion((1 << 53) - 1, -1075, 0x0010000000000000)
        check_conversion((1 << 53) - 1, 971, 0x7FEFFFFFFFFFFFFF)
        check_conversion((1 << 54) - 1, 970, 0x7FF0000000000000)
        check_conversion(-(1 << 60), 1000, 0xFFF0000000000000)
        check_conversion(0, 0, 0)

    def test_off_by_one_ulp_is_caught(self):
        with self.assertRaises(AssertionError):
            check_conversion(1 << 55, -1078 + 1023, 0x3FF0000000000001)

    def test_tie_without_sticky_bit_is_caught(self):
        # 2^102 + 2^49 + 1 at scale 2^-104 rounds up, but its kept bits alone tie
        # and round to even
        kept = (1 << 54) + 2
        check_conversion(2 * kept + 1, 48 - 2151 + 2046, 0x3FD0000000000001)
        with self.assertRaises(AssertionError):
            check_conversion(2 * kept, 48 - 2151 + 2046, 0x3FD0000000000001)

    def test_against_python_rounding(self):
        generator = random.Random(2)
        for _ in range(5000):
            combined = generator.randrange(1, 1 << generator.randrange(1, 106))
            if generator.random() < 0.5:
                combined = -combined
            exponent = generator.randrange(-2172, 1993)
            reference = model.fraction_to_fp64_bits(Fraction(combined) * Fraction(2) ** exponent)
            check_conversion(combined, exponent, reference)


class Protocol(unittest.TestCase):

    def setUp(self):
        self.model = model.AccbModel()

    def offer(self, row, klass, last=False, fold_busy=False):
        return self.model.accept_row(row, klass, last, zero_sums(), fold_busy)

    def test_drop_rules(self):
        self.assertTrue(self.offer(0, 0))
        self.assertFalse(self.offer(0, 2))
        self.assertFalse(self.offer(3, 1))
        self.assertTrue(self.offer(0, 1))
        self.assertFalse(self.offer(0, 0))
        self.assertTrue(self.offer(0, 2))
        self.assertFalse(self.offer(0, 3, fold_busy=True))
        self.assertEqual(self.model.proto_errors, 4)
        self.assertEqual(self.model.tile_class, 2)

    def test_class_above_twelve_is_dropped(self):
        for klass in range(13):
            self.assertTrue(self.offer(0, klass))
        self.assertFalse(self.offer(0, 13))
        self.assertEqual(self.model.proto_errors, 1)
        self.assertEqual((self.model.tile_class, self.model.fold_base), (12, 9))

    def test_class_thirteen_row_changes_no_result(self):
        sums = {(r, c, k): 1000 * k + r - c for r in range(32) for c in range(32) for k in range(13)}
        rows = class_tile(sums)
        reference = drain_tile(rows)

        # A row of class 13 inside the last chunk, then one that ends the tile
        extra = [7 << 20] * model.COLUMNS
        rows = rows[:-16] + [(0, 13, False, extra)] + rows[-16:-1] + [rows[-1][:2] + (False,) + rows[-1][3:]]
        rows.append((0, 13, True, extra))
        state = drain_tile(rows)
        self.assertEqual(state.proto_errors, 2)
        self.assertEqual(state.tiles, 1)
        self.assertEqual(state.last_drain['base'], 9)
        self.assertEqual(state.last_drain['transfers'], reference.last_drain['transfers'])

    def test_dropped_last_row_ends_tile(self):
        self.offer(0, 0)
        self.assertFalse(self.offer(0, 5, last=True))
        self.assertFalse(self.model.arr_ready)
        for index in range(model.EXPONENTS):
            self.assertTrue(self.model.write_exponent(index, 1023))
        self.assertEqual(len(self.model.transfers), model.RESULT_TRANSFERS)
        self.assertTrue(self.model.arr_ready)
        self.assertEqual(self.model.tiles, 1)

    def test_exponents_refused_until_drain(self):
        for index in range(model.EXPONENTS):
            self.model.write_exponent(index, 1)
        self.assertFalse(self.model.exp_ready)
        self.assertFalse(self.model.write_exponent(0, 2))

    def test_error_count_saturates(self):
        self.model.proto_errors = model.PROTO_ERRORS_MAX
        self.offer(0, 9)
        self.assertEqual(self.model.proto_errors, model.PROTO_ERRORS_MAX)


class Tiles(unittest.TestCase):

    def test_result_order(self):
        order = model.element_order(2)
        for row in range(32):
            for group in range(4):
                for bank in range(4):
                    transfer = 4 * (4 * row + group) + bank
                    self.assertEqual(order[2 * transfer], (row, 8 * bank + 2 * group))
                    self.assertEqual(order[2 * transfer + 1], (row, 8 * bank + 2 * group + 1))
        self.assertEqual(model.element_order(1)[:3], [(0, 0), (0, 8), (0, 16)])
        self.assertEqual(sorted(model.element_order(1)), sorted(order))

    def test_random_tiles_match_exact_sums(self):
        generator = random.Random(3)
        for top_class in (0, 2, 3, 6, 12):
            rows = []
            for klass in range(top_class + 1):
                for _ in range(generator.randrange(1, 3)):
                    for r in range(32):
                        sums = [generator.randrange(1 << 32) for _ in range(32)]
                        rows.append((r, klass, False, sums))
            rows[-1] = rows[-1][:2] + (True,) + rows[-1][3:]
            exponents = [generator.randrange(0, 2047) for _ in range(64)]
            state = model.AccbModel()
            transfers = model.run_tile(rows, exponents, model=state)
            self.assertEqual(len(transfers), model.RESULT_TRANSFERS)
            base = model.final_base(rows)
            self.assertEqual(state.last_drain['base'], base)
            totals = model.exact_sums(rows)
            for r in range(32):
                for c in range(32):
                    combined, scale, _ = model.truncated_reference(totals[r][c], exponents[r], exponents[32 + c], base)
                    self.assertEqual(state.last_drain['elements'][r][c], (combined, scale))

    def test_remainders_survive_only_three_folds(self):
        rows = [(r, klass, klass == 12 and r == 31, [1] * 32) for klass in range(13) for r in range(32)]
        state = drain_tile(rows)
        combined, _ = state.last_drain['elements'][0][0]
        self.assertEqual(combined, 2 * (sum(1 << (8 * k) for k in range(13)) >> 48) + 1)
        self.assertEqual(state.remainder_entry(0, 0), 0x1010101)

    def test_tie_with_dropped_remainder_rounds_up(self):
        # 2^102 + 2^49 ties at the 53rd bit. Column 1 adds 1 in class 0 and
        # column 2 adds 2^40 in class 5, both overwritten by a later fold.
        # Column 3 subtracts 2^40 and column 0 adds nothing.
        sums = {(0, c, 12): 64 for c in range(4)}
        sums.update({(0, c, 6): 2 for c in range(4)})
        sums.update({(0, 1, 0): 1, (0, 2, 5): 1, (0, 3, 5): -1})
        state = drain_tile(class_tile(sums))
        results = state.last_drain['results'][0]
        self.assertEqual(results[:4], [0x3FD0000000000000, 0x3FD0000000000001,
                                       0x3FD0000000000001, 0x3FD0000000000000])
        self.assertEqual([state.sticky[0][c] for c in range(4)], [False, True, True, True])

        totals = model.exact_sums(class_tile(sums))
        for c in range(4):
            exact = Fraction(totals[0][c]) * Fraction(2) ** (2046 - model.PRODUCT_BIAS)
            self.assertEqual(results[c], model.fraction_to_fp64_bits(exact))

    def test_sticky_bit_follows_the_tile(self):
        # A stale sticky bit is ignored below fold base 4 and cleared by the
        # first three folds of the next tile
        generator = random.Random(4)
        state = model.AccbModel()
        for top_class in (12, 2, 12, 5, 12, 6, 3):
            sums = {(r, c, k): generator.randrange(-(1 << 31), 1 << 31)
                    for r in range(32) for c in range(32) for k in range(top_class + 1) if k < 6}
            rows = class_tile(sums, top_class)
            drain_tile(rows, state=state)
            base = model.final_base(rows)
            totals = model.exact_sums(rows)
            for r in range(32):
                for c in range(32):
                    combined, scale, dropped = model.truncated_reference(totals[r][c], 1023, 1023, base)
                    self.assertEqual(state.last_drain['elements'][r][c], (combined, scale))
                    if base >= 3:
                        self.assertEqual(state.sticky[r][c], dropped)

    def test_case_files_match_model(self):
        names = sorted({name.split('.')[0] for name in os.listdir(CASES) if name.endswith('.hex')})
        self.assertTrue(names)
        for name in names:
            with open(os.path.join(CASES, name + '.rows.hex')) as handle:
                self.assertEqual(handle.readline(), gen_cases.HEADER)
            rows, count, exponents, transfers = gen_cases.read_case(CASES, name)
            self.assertEqual(count, len(rows))
            self.assertEqual(len(exponents), model.EXPONENTS)
            self.assertEqual(model.run_tile(rows, exponents), transfers, name)


class MergeGrant(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.base = model.run_workload(eco=False)
        cls.eco = model.run_workload(eco=True)

    def test_workload_size(self):
        for result in (self.base, self.eco):
            self.assertEqual(result['rows'], 2 * 12544)
            self.assertEqual(result['flow'].folds, 2 * 9)
            self.assertEqual(result['flow'].drops, 0)

    def test_base_waits_are_unbounded(self):
        # The first fold read of a fold loses to a whole chunk of rows
        self.assertGreater(self.base['fold_wait_max'], model.MERGE_WAIT_LIMIT)
        self.assertEqual(self.base['forced_cycles'], 0)

    def test_wait_bound(self):
        self.assertEqual(self.eco['fold_wait_max'], model.MERGE_WAIT_LIMIT)
        self.assertEqual(self.eco['loss_streak_max'], model.MERGE_LOSS_LIMIT)
        self.assertEqual(len(self.eco['flow'].merge_waits), 2 * 9 * 2 * model.ROWS)

    def test_throughput(self):
        self.assertGreaterEqual(self.base['rows_per_kcycle'], 900)
        self.assertGreaterEqual(self.eco['rows_per_kcycle'], 900)
        self.assertLessEqual(self.eco['drain_cycles'], 560)

    def test_ready_low_only_in_forced_cycles(self):
        flow = self.eco['flow']
        self.assertTrue(flow.forced_cycles)
        self.assertEqual(flow.ready_low_cycles, flow.forced_cycles)
        self.assertEqual(flow.bank_skid_loads, 0)

    def test_each_forced_cycle_costs_one_port_cycle(self):
        extra = self.eco['flow'].arr_ready_low_cycles - self.base['flow'].arr_ready_low_cycles
        self.assertEqual(extra, self.eco['forced_cycles'])

    def test_rows_granted_once_in_order(self):
        for result in (self.base, self.eco):
            flow = result['flow']
            self.assertEqual([serial for serial, _ in flow.granted], [serial for serial, _ in flow.accepted])

    def test_row_writes_within_eight_edges(self):
        self.assertEqual(self.base['write_edge_max'], 7)
        self.assertEqual(self.eco['write_edge_max'], model.WRITE_EDGE_LIMIT)

    def test_wait_bound_with_source_gaps(self):
        for seed in range(6):
            result = model.run_workload(eco=True, chunks=1, gap_percent=(10, 30, 60)[seed % 3],
                                        gap_max=(3, 20)[seed % 2], seed=seed)
            self.assertLessEqual(result['fold_wait_max'], model.MERGE_WAIT_LIMIT)
            self.assertLessEqual(result['write_edge_max'], model.WRITE_EDGE_LIMIT)
            flow = result['flow']
            self.assertEqual(flow.ready_low_cycles, flow.forced_cycles)
            self.assertEqual([serial for serial, _ in flow.granted], [serial for serial, _ in flow.accepted])


if __name__ == '__main__':
    unittest.main()
