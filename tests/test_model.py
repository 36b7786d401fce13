import os
import random
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import mq, t1
from model.casefile import CASES_DIR, read_case, read_entries
from model.packet import (Packet, expected_result, header_malformed, input_beats,
                          stuffing_pairs, unpack_header)

CASE_NAMES = ("workload", "random", "limits", "errors", "directed", "sparse", "budget", "paths", "propagation",
              "isolated", "stripes", "searched", "boundary")

# ITU-T T.800 Annex H test sequence, one context starting in state 0
ANNEX_H_DATA = bytes.fromhex(
    "00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF")
ANNEX_H_CODE = bytes.fromhex(
    "84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADF")


def random_block(rng, width, height, planes, density):
    limit = (1 << planes) - 1
    values = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            if planes and rng.random() < density:
                magnitude = rng.randint(0, (1 << rng.randint(1, planes)) - 1)
                values[y][x] = -magnitude if rng.random() < 0.5 else magnitude
    if planes and density:
        values[rng.randrange(height)][rng.randrange(width)] = -limit
    return values


def round_trip_errors(values, subband, magnitude_planes, zero_planes, segment=None):
    """Samples whose decoded magnitude or sign differs from the encoder's input."""
    encoding = t1.encode_block(values, subband, magnitude_planes, zero_planes)
    if segment is None:
        segment = encoding.segments[encoding.passes]
    decoding = t1.decode_block(segment, len(values[0]), len(values), subband,
                               magnitude_planes, zero_planes, encoding.passes)
    errors = 0
    for y, row in enumerate(values):
        for x, value in enumerate(row):
            if decoding.magnitudes[y][x] != abs(value):
                errors += 1
            elif value and decoding.negative[y][x] != (value < 0):
                errors += 1
    return errors


class MqCoder(unittest.TestCase):
    def bits(self):
        for byte in ANNEX_H_DATA:
            for shift in range(7, -1, -1):
                yield (byte >> shift) & 1

    def test_annex_h_encode(self):
        encoder = mq.Encoder(mq.Contexts(1, {}))
        for bit in self.bits():
            encoder.encode(0, bit)
        self.assertEqual(encoder.flush(), ANNEX_H_CODE)

    def test_annex_h_decode(self):
        decoder = mq.Decoder(ANNEX_H_CODE, mq.Contexts(1, {}))
        decoded = [decoder.decode(0) for _ in range(8 * len(ANNEX_H_DATA))]
        self.assertEqual(decoded, list(self.bits()))
        self.assertEqual(decoder.count, 256)

    def test_bytes_past_end_read_as_ff(self):
        padded = ANNEX_H_CODE + b"\xff\xff\xff"
        first = mq.Decoder(ANNEX_H_CODE, mq.Contexts(1, {}))
        second = mq.Decoder(padded, mq.Contexts(1, {}))
        for _ in range(400):
            self.assertEqual(first.decode(0), second.decode(0))
            self.assertEqual((first.a, first.c), (second.a, second.c))

    def test_random_symbols(self):
        rng = random.Random(7)
        for trial in range(20):
            count = rng.randint(1, 4000)
            skew = rng.random()
            symbols = [(rng.randrange(19), 1 if rng.random() < skew else 0)
                       for _ in range(count)]
            encoder = mq.Encoder(t1.new_contexts())
            for context, bit in symbols:
                encoder.encode(context, bit)
            data = encoder.flush()
            self.assertEqual(stuffing_pairs(data)[1], 0)
            decoder = mq.Decoder(data, t1.new_contexts())
            self.assertEqual([decoder.decode(context) for context, _ in symbols],
                             [bit for _, bit in symbols])


class RoundTrip(unittest.TestCase):
    def test_sizes_and_subbands(self):
        rng = random.Random(11)
        sizes = [(1, 1), (1, 32), (32, 1), (32, 32), (3, 5), (32, 6), (7, 7), (2, 3)]
        sizes += [(rng.randint(1, 32), rng.randint(1, 32)) for _ in range(12)]
        for width, height in sizes:
            for subband in range(4):
                magnitude_planes = rng.randint(1, 12)
                zero_planes = rng.randint(0, magnitude_planes - 1)
                planes = magnitude_planes - zero_planes
                values = random_block(rng, width, height, planes,
                                      rng.choice((0.05, 0.3, 1.0)))
                with self.subTest(width=width, height=height, subband=subband):
                    self.assertEqual(
                        round_trip_errors(values, subband, magnitude_planes, zero_planes), 0)

    def test_every_truncation(self):
        rng = random.Random(12)
        for trial in range(12):
            width = rng.randint(1, 32)
            height = rng.randint(1, 32)
            subband = trial % 4
            magnitude_planes = rng.randint(2, 9)
            zero_planes = rng.randint(0, 1)
            values = random_block(rng, width, height, magnitude_planes - zero_planes, 0.4)
            encoding = t1.encode_block(values, subband, magnitude_planes, zero_planes)
            for passes in range(encoding.passes + 1):
                decoding = t1.decode_block(encoding.segments[passes], width, height, subband,
                                           magnitude_planes, zero_planes, passes)
                with self.subTest(trial=trial, passes=passes):
                    self.assertEqual(decoding.coefficients, encoding.coefficients[passes])
                    self.assertEqual(decoding.decisions, encoding.decisions[passes])

    def test_reconstruction_rule(self):
        values = [[0, 5, -6, 1]]
        encoding = t1.encode_block(values, 0, 3, 0)
        self.assertEqual(encoding.coefficients[encoding.passes], [[0, 11, -13, 3]])
        # after the first cleanup on plane 2: K = 2, so 2 * 4 + 4
        self.assertEqual(encoding.coefficients[1], [[0, 12, -12, 0]])
        largest = t1.encode_block([[-4095]], 3, 12, 0)
        self.assertEqual(largest.coefficients[34], [[-8191]])

    def test_carry_after_ff(self):
        rng = random.Random(13)
        seen = 0
        for trial in range(40):
            values = random_block(rng, 32, 32, 12, 1.0)
            encoding = t1.encode_block(values, trial % 4, 12, 0)
            segment = encoding.segments[encoding.passes]
            carry, marker = stuffing_pairs(segment)
            self.assertEqual(marker, 0)
            if carry:
                seen += 1
                self.assertEqual(round_trip_errors(values, trial % 4, 12, 0), 0)
            if seen >= 2:
                break
        self.assertGreaterEqual(seen, 2)

    def test_corrupted_segment_is_detected(self):
        rng = random.Random(14)
        values = random_block(rng, 32, 32, 8, 0.5)
        encoding = t1.encode_block(values, 1, 9, 1)
        segment = bytearray(encoding.segments[encoding.passes])
        self.assertEqual(round_trip_errors(values, 1, 9, 1, bytes(segment)), 0)
        segment[len(segment) // 3] ^= 0x10
        self.assertGreater(round_trip_errors(values, 1, 9, 1, bytes(segment)), 0)

    def test_trace_matches_decisions(self):
        rng = random.Random(15)
        values = random_block(rng, 9, 6, 5, 0.5)
        encoding = t1.encode_block(values, 2, 6, 1)
        trace = t1.decision_trace(encoding.segments[7], 9, 6, 2, 6, 1, 7)
        self.assertEqual(len(trace), encoding.decisions[7])
        self.assertEqual(trace[0][0], "RL")


class Contexts(unittest.TestCase):
    def test_zero_coding_tables(self):
        self.assertEqual(t1.zero_coding_label(0, 2, 0, 0), 8)
        self.assertEqual(t1.zero_coding_label(1, 2, 0, 0), 4)
        self.assertEqual(t1.zero_coding_label(1, 0, 2, 0), 8)
        self.assertEqual(t1.zero_coding_label(2, 1, 0, 3), 6)
        self.assertEqual(t1.zero_coding_label(0, 0, 0, 1), 1)
        self.assertEqual(t1.zero_coding_label(3, 0, 0, 3), 8)
        self.assertEqual(t1.zero_coding_label(3, 1, 1, 1), 5)
        self.assertEqual(t1.zero_coding_label(3, 2, 0, 0), 2)
        for subband in range(4):
            self.assertEqual(t1.zero_coding_label(subband, 0, 0, 0), 0)

    def test_initial_states(self):
        contexts = t1.new_contexts()
        self.assertEqual(contexts.index[0], 4)
        self.assertEqual(contexts.index[t1.RUN_LENGTH], 3)
        self.assertEqual(contexts.index[t1.UNIFORM], 46)
        self.assertEqual(sum(contexts.index), 4 + 3 + 46)
        self.assertEqual(sum(contexts.mps), 0)


class Packets(unittest.TestCase):
    def test_header_fields(self):
        packet = Packet(0xBEEF, 3, 32, 17, 2, 12, 25, bytes(range(13)))
        fields = unpack_header(packet.header())
        self.assertEqual(fields["tag"], 0xBEEF)
        self.assertEqual(fields["subband"], 3)
        self.assertEqual(fields["width"], 32)
        self.assertEqual(fields["height"], 17)
        self.assertEqual(fields["zero_planes"], 2)
        self.assertEqual(fields["magnitude_planes"], 12)
        self.assertEqual(fields["passes"], 25)
        self.assertEqual(fields["length"], 13)
        self.assertEqual(packet.header() >> 55, 0)
        self.assertFalse(header_malformed(fields))

    def test_beats(self):
        packet = Packet(1, 0, 4, 4, 0, 4, 1, bytes(range(1, 12)))
        beats = input_beats(packet)
        self.assertEqual(len(beats), 3)
        self.assertEqual(beats[0][2], 0)
        self.assertEqual(beats[1], (0x0807060504030201, 0xFF, 0))
        self.assertEqual(beats[2], (0x0B0A09, 0x07, 1))
        self.assertEqual(input_beats(Packet(1, 0, 4, 4, 0, 4, 0))[0][2], 1)

    def test_error_rules(self):
        def flags(**fields):
            base = dict(tag=5, subband=0, width=8, height=8, zero_planes=1,
                        magnitude_planes=6, passes=4, segment=b"\x12" * 10)
            base.update(fields)
            result = expected_result(Packet(**base))
            return (result.header_error, result.segment_error, result.packet_error, result.block_done)

        self.assertEqual(flags(), (0, 0, 0, 1))
        self.assertEqual(flags(width=0), (1, 0, 0, 0))
        self.assertEqual(flags(height=33), (1, 0, 0, 0))
        self.assertEqual(flags(zero_planes=7), (1, 0, 0, 0))
        self.assertEqual(flags(magnitude_planes=13), (1, 0, 0, 0))
        self.assertEqual(flags(passes=14), (1, 0, 0, 0))
        self.assertEqual(flags(passes=13), (0, 0, 0, 1))
        self.assertEqual(flags(zero_planes=6, passes=1), (1, 0, 0, 0))
        self.assertEqual(flags(zero_planes=6, passes=0), (0, 0, 0, 1))
        self.assertEqual(flags(reserved=2), (1, 0, 0, 0))
        self.assertEqual(flags(length=1025), (0, 1, 0, 0))
        self.assertEqual(flags(length=1025, width=0), (1, 0, 0, 0))
        self.assertEqual(flags(length=1024), (0, 0, 1, 1))
        self.assertEqual(flags(length=9), (0, 0, 1, 1))

    def test_short_and_long_packets(self):
        rng = random.Random(16)
        values = random_block(rng, 16, 16, 6, 0.5)
        encoding = t1.encode_block(values, 2, 7, 1)
        segment = encoding.segments[encoding.passes]
        exact = expected_result(Packet(9, 2, 16, 16, 1, 7, encoding.passes, segment))
        longer = expected_result(Packet(9, 2, 16, 16, 1, 7, encoding.passes,
                                        segment + b"\x00\x91\xff", length=len(segment)))
        self.assertEqual(longer.packet_error, 1)
        self.assertEqual(longer.beats, exact.beats)
        shorter = expected_result(Packet(9, 2, 16, 16, 1, 7, encoding.passes, segment[:5],
                                         length=len(segment)))
        cut = expected_result(Packet(9, 2, 16, 16, 1, 7, encoding.passes, segment[:5]))
        self.assertEqual(shorter.packet_error, 1)
        self.assertEqual(shorter.beats, cut.beats)

    def test_output_beats(self):
        packet = Packet(3, 0, 2, 5, 0, 3, 0)
        result = expected_result(packet)
        self.assertEqual(len(result.beats), 4)
        self.assertEqual(set(result.beats), {0})


class DropsCarry(mq.Decoder):
    def _byte_in(self):
        if self._byte(self.position) == 0xFF and self._byte(self.position + 1) <= 0x8F:
            self.position += 1
            self.c += (self._byte(self.position) & 0x7F) << 9
            self.ct = 7
        else:
            super()._byte_in()


class CaseFiles(unittest.TestCase):
    def check_case(self, name, directory):
        packets, output, blocks = read_case(name, directory)
        self.assertEqual(len(packets), len(blocks))
        tags = [packet.tag for packet in packets]
        self.assertEqual(len(set(tags)), len(tags))
        beats = []
        for packet, block in zip(packets, blocks):
            result = expected_result(packet)
            self.assertEqual(block & 0xFFFF, packet.tag)
            self.assertEqual((block >> 16) & 0x3F, packet.passes)
            self.assertEqual((block >> 22) & 0x1F, result.header_error |
                             result.segment_error << 1 | result.packet_error << 2 |
                             result.block_done << 4)
            self.assertEqual(result.block_done, 0 if result.dropped() else 1)
            self.assertEqual((block >> 27) & 0x1F, 0)
            self.assertEqual((block >> 32) & 0xFFFF, result.decisions)
            self.assertEqual(block >> 48, len(result.beats))
            for index, data in enumerate(result.beats):
                last = 1 if index == len(result.beats) - 1 else 0
                beats.append(data | packet.tag << 80 | last << 96)
        self.assertEqual(output, beats)

    def test_committed_cases(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                self.check_case(name, CASES_DIR)

    def test_isolated_first_block(self):
        packet = read_case("isolated")[0][0]
        self.assertEqual(packet.header(), 0x000467AC208200F1)
        self.assertEqual(len(packet.segment), 70)
        decoding = t1.decode_block(packet.segment, 32, 32, packet.subband, 11, 0, 30, trace=True)
        self.assertEqual(decoding.decisions, 10856)
        per_pass = [0] * 30
        for record in decoding.trace:
            per_pass[record[1]] += 1
        self.assertEqual(per_pass, [872] + [680, 88, 256] * 9 + [680, 88])
        for y in range(32):
            for x in range(32):
                if y % 4 == 2 and x % 3 == 0:
                    self.assertEqual(decoding.magnitudes[y][x], 2047)
                    self.assertEqual(decoding.negative[y][x], (y // 4 + x // 3) % 2 == 1)
                else:
                    self.assertEqual(decoding.magnitudes[y][x], 0)

    def test_stripes_first_block(self):
        packet = read_case("stripes")[0][0]
        self.assertEqual(packet.header(), 0x0000B7EC20820B2E)
        self.assertEqual(packet.segment, bytes.fromhex("8b f4 d4 65 55 f5 53 2e b2 70 47"))
        decoding = t1.decode_block(packet.segment, 32, 32, packet.subband, 11, 0, 31, trace=True)
        self.assertEqual(decoding.decisions, 6083)
        per_pass = [0] * 31
        for record in decoding.trace:
            per_pass[record[1]] += 1
        self.assertEqual(per_pass, [643] + [192, 96, 256] * 10)
        for y in range(32):
            for x in range(32):
                if y % 4 == 1 and y // 4 in (1, 4, 7):
                    self.assertEqual(decoding.magnitudes[y][x], 2047)
                    self.assertEqual(decoding.negative[y][x], (x + y // 4) % 2 == 1)
                else:
                    self.assertEqual(decoding.magnitudes[y][x], 0)

    def test_boundary_first_block(self):
        packet = read_case("boundary")[0][0]
        self.assertEqual(packet.header(), 0x0002C8B01A82E0CB)
        self.assertEqual(len(packet.segment), 44)
        decoding = t1.decode_block(packet.segment, 32, 26, packet.subband, 12, 0, 34)
        self.assertEqual(decoding.decisions, 4931)
        samples = {(3, 2): -4095, (3, 3): -1023, (3, 11): 2047, (4, 2): 127, (4, 3): 2047,
                   (8, 16): 1023, (10, 1): 4095, (11, 2): -1023, (12, 0): -4095, (12, 2): 127,
                   (12, 3): -511, (15, 8): -4095, (15, 9): 511, (16, 7): 511, (16, 10): -255,
                   (18, 10): -4095, (19, 9): -1023, (20, 8): -255, (20, 9): -127,
                   (20, 20): 1023, (22, 8): -4095, (23, 7): 1023, (23, 15): -1023,
                   (23, 16): 1023, (24, 6): 255, (24, 7): -511, (24, 8): -511, (24, 15): 127,
                   (24, 16): 127, (25, 3): 511}
        for y in range(26):
            for x in range(32):
                value = samples.get((y, x), 0)
                self.assertEqual(decoding.magnitudes[y][x], abs(value))
                if value:
                    self.assertEqual(decoding.negative[y][x], value < 0)

    def test_limits_catch_a_dropped_carry(self):
        packets, _, _ = read_case("limits")
        caught = 0
        for packet in packets:
            if not stuffing_pairs(packet.segment)[0]:
                continue
            wanted = expected_result(packet).decoding.coefficients
            wrong = t1.decode_block(packet.segment, packet.width, packet.height, packet.subband,
                                    packet.magnitude_planes, packet.zero_planes, packet.passes,
                                    decoder_class=DropsCarry)
            caught += wrong.coefficients != wanted
        self.assertGreaterEqual(caught, 2)

    def test_tampered_case_is_detected(self):
        with tempfile.TemporaryDirectory() as directory:
            for suffix in ("_in.hex", "_out.hex", "_blocks.hex"):
                with open(os.path.join(CASES_DIR, "sparse" + suffix)) as source:
                    text = source.read()
                if suffix == "_out.hex":
                    lines = text.split("\n")
                    lines[40] = "%025x" % (int(lines[40], 16) ^ 1)
                    text = "\n".join(lines)
                with open(os.path.join(directory, "sparse" + suffix), "w") as target:
                    target.write(text)
            with self.assertRaises(AssertionError):
                self.check_case("sparse", directory)

    def test_generator_reproduces_cases(self):
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"),
                            "--out", directory], check=True, stdout=subprocess.DEVNULL)
            for name in CASE_NAMES:
                for suffix in ("_in.hex", "_out.hex", "_blocks.hex"):
                    with self.subTest(file=name + suffix):
                        self.assertEqual(read_entries(os.path.join(directory, name + suffix)),
                                         read_entries(os.path.join(CASES_DIR, name + suffix)))


if __name__ == "__main__":
    outcome = unittest.main(exit=False, verbosity=1).result
    failed = len(outcome.failures) + len(outcome.errors)
    print("%d passed, %d failed" % (outcome.testsRun - failed - len(outcome.skipped), failed))
    sys.exit(1 if failed or not outcome.testsRun else 0)
