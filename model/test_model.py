import contextlib
import io
import os
import random
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import gf256
import granule
import rs36

RNG_SEED = 20240


def inject(codeword, pattern):
    for position, value in pattern.items():
        codeword ^= value << (8 * position)
    return codeword


def random_pattern(rng, count):
    positions = rng.sample(range(rs36.N), count)
    return {position: rng.randrange(1, 256) for position in positions}


class FieldTest(unittest.TestCase):
    def test_reduction(self):
        self.assertEqual(gf256.mul(0x80, 0x02), 0x1D)
        self.assertEqual(gf256.alpha_power(8), 0x1D)
        self.assertEqual(gf256.alpha_power(255), 1)

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf256.mul(a, gf256.inv(a)), 1)

    def test_alpha_is_primitive(self):
        self.assertEqual(len(set(gf256.EXP[:255])), 255)


class EncoderTest(unittest.TestCase):
    def test_generator_polynomial(self):
        self.assertEqual(rs36.GENERATOR, [0x01, 0x0F, 0x36, 0x78, 0x40])

    def test_generator_codeword(self):
        codeword = rs36.int_from_symbols([0] * 31 + [0x01, 0x0F, 0x36, 0x78, 0x40])
        self.assertEqual(rs36.syndromes(codeword), [0, 0, 0, 0])
        self.assertEqual(rs36.encode(1 << (8 * 31)), codeword)
        result = rs36.decode(codeword)
        self.assertEqual(result.verdict, rs36.VERDICT_NONE)
        self.assertEqual(result.corrected, codeword)

    def test_systematic(self):
        rng = random.Random(RNG_SEED)
        for _ in range(200):
            data = rng.getrandbits(256)
            codeword = rs36.encode(data)
            self.assertEqual(codeword & ((1 << 256) - 1), data)
            self.assertEqual(rs36.syndromes(codeword), [0, 0, 0, 0])

    def test_all_zero(self):
        self.assertEqual(rs36.encode(0), 0)
        self.assertEqual(rs36.decode(0).verdict, rs36.VERDICT_NONE)


class DecoderKnownAnswerTest(unittest.TestCase):
    def test_one_error_at_last_symbol(self):
        # X = alpha^0, so every syndrome is the error value
        result = rs36.decode(0x01 << (8 * 35))
        self.assertEqual(result.syndromes, [1, 1, 1, 1])
        self.assertEqual(result.verdict, rs36.VERDICT_ONE)
        self.assertEqual(result.positions, [35])
        self.assertEqual(result.values, [0x01])
        self.assertEqual(result.corrected, 0)

    def test_one_error_at_symbol_34(self):
        result = rs36.decode(0x01 << (8 * 34))
        self.assertEqual(result.syndromes, [0x01, 0x02, 0x04, 0x08])
        self.assertEqual((result.verdict, result.positions, result.values), (1, [34], [0x01]))

    def test_one_error_at_symbol_0(self):
        # X = alpha^35 = 0x9C, error value 0x02 gives S_i = 2 * X^i
        result = rs36.decode(0x02 << 0)
        self.assertEqual(rs36.locator(0), 0x9C)
        self.assertEqual(result.syndromes[:2], [0x02, gf256.mul(0x02, 0x9C)])
        self.assertEqual((result.verdict, result.positions, result.values), (1, [0], [0x02]))

    def test_two_errors_at_symbols_34_35(self):
        # S = 00 03 05 09, det = 3*3 = 05, Lambda1 = 3*5/5 = 03 = X1 + X2,
        # Lambda2 = (11 + 1B)/05 = 0A/05 = 02 = X1 * X2, Y1 = S1/(X1 + X2) = 1
        synd = rs36.syndromes((0x01 << (8 * 34)) | (0x01 << (8 * 35)))
        self.assertEqual(synd, [0x00, 0x03, 0x05, 0x09])
        s0, s1, s2, s3 = synd
        det = gf256.mul(s1, s1) ^ gf256.mul(s0, s2)
        self.assertEqual(det, 0x05)
        self.assertEqual(gf256.div(gf256.mul(s1, s2) ^ gf256.mul(s0, s3), det), 0x03)
        self.assertEqual(gf256.div(gf256.mul(s2, s2) ^ gf256.mul(s1, s3), det), 0x02)

        result = rs36.decode((0x01 << (8 * 34)) | (0x01 << (8 * 35)))
        self.assertEqual((result.verdict, result.positions, result.values), (2, [34, 35], [1, 1]))
        self.assertEqual(result.corrected, 0)

    def test_two_errors_on_generator_codeword(self):
        codeword = rs36.int_from_symbols([0] * 31 + rs36.GENERATOR)
        received = inject(codeword, {0: 0x80, 35: 0x5A})
        result = rs36.decode(received)
        self.assertEqual((result.verdict, result.positions, result.values), (2, [0, 35], [0x80, 0x5A]))
        self.assertEqual(result.corrected, codeword)

    def test_zero_s0_s1_is_uncorrectable(self):
        # det = 0 and S0 = 0 fits neither one nor two errors
        received = inject(0, _check_symbol_pattern([0x00, 0x00, 0x01, 0x00]))
        self.assertEqual(rs36.syndromes(received), [0x00, 0x00, 0x01, 0x00])
        self.assertEqual(rs36.decode(received).verdict, rs36.VERDICT_UNCORRECTABLE)

    def test_root_outside_shortened_code(self):
        # One error at the virtual symbol -5 (X = alpha^40) passes the
        # one-error test, but its root is not among the 36 symbols.
        x = gf256.alpha_power(40)
        synd = [gf256.mul(0x33, gf256.power(x, i)) for i in range(4)]
        received = inject(0, _check_symbol_pattern(synd))
        self.assertEqual(rs36.syndromes(received), synd)
        result = rs36.decode(received)
        self.assertEqual(result.verdict, rs36.VERDICT_UNCORRECTABLE)
        self.assertEqual(result.corrected, received)


def _check_symbol_pattern(synd):
    """Error values on symbols 32..35 that give the requested syndromes."""
    matrix = [[gf256.power(rs36.locator(32 + k), i) for k in range(4)] + [synd[i]] for i in range(4)]
    for column in range(4):
        pivot = next(row for row in range(column, 4) if matrix[row][column])
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        scale = gf256.inv(matrix[column][column])
        matrix[column] = [gf256.mul(scale, entry) for entry in matrix[column]]
        for row in range(4):
            factor = matrix[row][column]
            if row != column and factor:
                matrix[row] = [entry ^ gf256.mul(factor, pivot_entry)
                               for entry, pivot_entry in zip(matrix[row], matrix[column])]
    return {32 + k: matrix[k][4] for k in range(4) if matrix[k][4]}


class DecoderRandomTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(RNG_SEED)

    def check_corrects(self, count, trials):
        for _ in range(trials):
            codeword = rs36.encode(self.rng.getrandbits(256))
            pattern = random_pattern(self.rng, count)
            result = rs36.decode(inject(codeword, pattern))
            self.assertEqual(result.verdict, count)
            self.assertEqual(result.positions, sorted(pattern))
            self.assertEqual(result.values, [pattern[j] for j in sorted(pattern)])
            self.assertEqual(result.corrected, codeword)

    def test_one_error_always_corrected(self):
        self.check_corrects(1, 3000)

    def test_two_errors_always_corrected(self):
        self.check_corrects(2, 3000)

    def check_self_consistent(self, count, trials):
        verdicts = set()
        for _ in range(trials):
            codeword = rs36.encode(self.rng.getrandbits(256))
            received = inject(codeword, random_pattern(self.rng, count))
            result = rs36.decode(received)
            verdicts.add(result.verdict)
            self.assertNotEqual(result.verdict, rs36.VERDICT_NONE)
            if result.verdict in (rs36.VERDICT_ONE, rs36.VERDICT_TWO):
                self.assertEqual(rs36.syndromes(result.corrected), [0, 0, 0, 0])
                self.assertEqual(len(result.positions), result.verdict)
                self.assertEqual(result.positions, sorted(set(result.positions)))
                self.assertTrue(all(result.values))
                self.assertEqual(inject(received, dict(zip(result.positions, result.values))),
                                 result.corrected)
            else:
                self.assertEqual(result.corrected, received)
                self.assertEqual((result.positions, result.values), ([], []))
            if count == 3:
                # distance 5: three errors are never one symbol from a codeword
                self.assertNotEqual(result.verdict, rs36.VERDICT_ONE)
        return verdicts

    def test_three_errors_self_consistent(self):
        self.assertEqual(self.check_self_consistent(3, 3000), {2, 3})

    def test_four_errors_self_consistent(self):
        self.assertIn(3, self.check_self_consistent(4, 2000))


class MergeTest(unittest.TestCase):
    def setUp(self):
        self.codeword = rs36.encode(0x1234_5678_9ABC_DEF0 << 100)
        self.one_data = inject(self.codeword, {7: 0x44})
        self.one_check = inject(self.codeword, {33: 0x44})
        self.two = inject(self.codeword, {3: 0x10, 20: 0x01})
        self.bad = inject(self.codeword, {0: 1, 1: 2, 2: 3})
        self.assertEqual(rs36.decode(self.bad).verdict, rs36.VERDICT_UNCORRECTABLE)

    def test_status_table(self):
        clean, corrected, poisoned = 0, 1, 2
        received = {0: self.codeword, 1: self.one_data, 2: self.two, 3: self.bad}
        expected = {
            0: [[clean, corrected, poisoned, poisoned],
                [corrected, corrected, corrected, poisoned],
                [corrected, corrected, corrected, poisoned],
                [poisoned, poisoned, poisoned, poisoned]],
            1: [[clean, corrected, poisoned, poisoned],
                [poisoned, poisoned, poisoned, poisoned],
                [poisoned, poisoned, poisoned, poisoned],
                [poisoned, poisoned, poisoned, poisoned]],
            2: [[clean, corrected, poisoned, poisoned]] * 4,
        }
        expected[3] = expected[0]
        for mode in range(4):
            for verdict in range(4):
                for severity in range(4):
                    merged = granule.merge(received[verdict], severity, mode)
                    self.assertEqual(merged.verdict, verdict)
                    self.assertEqual(merged.status, expected[mode][verdict][severity],
                                     "mode %d verdict %d severity %d" % (mode, verdict, severity))

    def test_data_out(self):
        data = self.codeword & granule.DATA_MASK
        for mode in (0, 3):
            self.assertEqual(granule.merge(self.one_data, 0, mode).data, data)
            self.assertEqual(granule.merge(self.two, 3, mode).data, data)
            self.assertEqual(granule.merge(self.bad, 0, mode).data, self.bad & granule.DATA_MASK)
        for mode in (1, 2):
            self.assertEqual(granule.merge(self.one_data, 0, mode).data, self.one_data & granule.DATA_MASK)
            self.assertEqual(granule.merge(self.one_data, 0, mode).symbols_corrected, 0)

    def test_check_symbol_correction(self):
        merged = granule.merge(self.one_check, 0, 0)
        self.assertEqual(merged.data, self.codeword & granule.DATA_MASK)
        self.assertEqual(merged.status, granule.STATUS_CORRECTED)
        self.assertEqual(merged.symbols_corrected, 1)

    def test_counters(self):
        self.assertEqual(granule.counter_increments(granule.merge(self.two, 1, 0)),
                         {"granules": 1, "ondie_corrected": 1, "corrected": 1,
                          "poisoned": 0, "symbols_corrected": 2})
        self.assertEqual(granule.counter_increments(granule.merge(self.two, 3, 0)),
                         {"granules": 1, "ondie_corrected": 0, "corrected": 0,
                          "poisoned": 1, "symbols_corrected": 2})
        self.assertEqual(granule.counter_increments(granule.merge(self.codeword, 0, 2)),
                         {"granules": 1, "ondie_corrected": 0, "corrected": 0,
                          "poisoned": 0, "symbols_corrected": 0})


class LogRecordTest(unittest.TestCase):
    def test_clean_has_no_record(self):
        self.assertIsNone(granule.log_record(granule.merge(0, 0, 0), 0, 0))

    def test_two_error_record(self):
        received = inject(0, {9: 0xAB, 2: 0xCD})
        record = granule.log_record(granule.merge(received, 1, 0), 1, 0x35)
        self.assertEqual(record, (1 << 44) | (0x35 << 36) | (1 << 34) | (1 << 32) | (0 << 30)
                         | (2 << 28) | (2 << 22) | (9 << 16) | (0xCD << 8) | 0xAB)
        self.assertLess(record, 1 << 45)

    def test_one_error_record(self):
        record = granule.log_record(granule.merge(inject(0, {35: 0x77}), 0, 3), 0, 0xFE)
        fields = granule.unpack_log_record(record)
        self.assertEqual(fields, {"pseudo_channel": 0, "tag": 0xFE, "status": 1, "severity": 0,
                                  "mode": 3, "verdict": 1, "position0": 35, "position1": 0,
                                  "value0": 0x77, "value1": 0})

    def test_detect_mode_record_keeps_decoder_result(self):
        fields = granule.unpack_log_record(
            granule.log_record(granule.merge(inject(0, {4: 0x10}), 0, 1), 0, 2))
        self.assertEqual((fields["status"], fields["verdict"], fields["position0"], fields["value0"]),
                         (2, 1, 4, 0x10))

    def test_uncorrectable_record(self):
        received = inject(0, {0: 1, 1: 2, 2: 3})
        fields = granule.unpack_log_record(granule.log_record(granule.merge(received, 0, 0), 0, 4))
        self.assertEqual((fields["status"], fields["verdict"]), (2, 3))
        self.assertEqual((fields["position0"], fields["position1"], fields["value0"], fields["value1"]),
                         (0, 0, 0, 0))


class ReleaseOrderTest(unittest.TestCase):
    def test_in_order(self):
        arrivals = [(tag & 1, tag) for tag in range(8)]
        self.assertEqual(granule.release_order(arrivals), (arrivals, []))

    def test_reorder(self):
        arrivals = [(1, 3), (0, 2), (1, 1), (0, 0), (0, 4)]
        released, rejected = granule.release_order(arrivals)
        self.assertEqual([tag for _, tag in released], [0, 1, 2, 3, 4])
        self.assertEqual(rejected, [])

    def test_missing_tag_stalls(self):
        released, _ = granule.release_order([(0, 0), (0, 2), (1, 3)])
        self.assertEqual(released, [(0, 0)])

    def test_parity_range_and_duplicate(self):
        arrivals = [(1, 0), (0, 130), (0, 2), (0, 2), (0, 0), (1, 1)]
        released, rejected = granule.release_order(arrivals, entries=128)
        self.assertEqual([tag for _, tag in released], [0, 1, 2])
        self.assertEqual([(index, reason) for index, _, _, reason in rejected],
                         [(0, "parity"), (1, "range"), (3, "duplicate")])

    def test_wrap_and_reuse(self):
        arrivals = [(tag & 1, tag) for tag in range(128)] + [(0, 0), (1, 1)]
        released, rejected = granule.release_order(arrivals, entries=128)
        self.assertEqual([tag for _, tag in released], list(range(128)) + [0, 1])
        self.assertEqual(rejected, [])


class VectorTest(unittest.TestCase):
    def test_vectors_decode(self):
        text, _ = gen_vectors.build_vectors()
        lines = text.splitlines()
        self.assertTrue(lines[0].startswith("// Generated by model/gen_vectors.py"))
        self.assertEqual(len(lines), 1 + gen_vectors.VECTOR_COUNT)
        offsets = {name: (high, low) for name, high, low, _, _ in gen_vectors.field_offsets()}
        combinations = set()
        for index, line in enumerate(lines[1:]):
            self.assertEqual(len(line), gen_vectors.HEX_DIGITS)
            word = int(line, 16)
            field = {name: (word >> low) & ((1 << (high - low + 1)) - 1) for name, (high, low) in offsets.items()}
            merged = granule.merge(field["codeword"], field["severity"], field["mode"])
            self.assertEqual(field["data"], merged.data)
            self.assertEqual(field["status"], merged.status)
            self.assertEqual(field["verdict"], merged.verdict)
            self.assertEqual(field["symbols_corrected"], merged.symbols_corrected)
            self.assertEqual(field["log_record"], granule.log_record(merged, 0, (2 * index) % 256) or 0)
            combinations.add((field["severity"], field["mode"], merged.verdict))
        self.assertEqual(len(combinations), 64)

    @staticmethod
    def quiet_check(directory):
        with contextlib.redirect_stdout(io.StringIO()):
            return gen_vectors.main_check(directory)

    def test_committed_files_current(self):
        self.assertEqual(self.quiet_check(gen_vectors.CASES), 0)

    def test_check_fails_on_stale_copy(self):
        build = os.path.join(gen_vectors.ROOT, "build", "model")
        scratch = tempfile.mkdtemp(dir=build if os.path.isdir(build) else None)
        try:
            for name, text in gen_vectors.outputs().items():
                with open(os.path.join(scratch, name), "w") as handle:
                    handle.write(text)
            self.assertEqual(self.quiet_check(scratch), 0)
            with open(os.path.join(scratch, "decoder_vectors.hex"), "a") as handle:
                handle.write("0\n")
            self.assertEqual(self.quiet_check(scratch), 1)
        finally:
            shutil.rmtree(scratch)


if __name__ == "__main__":
    unittest.main()
