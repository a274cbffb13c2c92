# ==========================================================================
# test_model.py: self-checks of the reference model
# ==========================================================================

import random
import struct
import sys
import unittest
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import bitmap
import fabric_model
import gen_cases
import operators
import packets
import probe
import sweep
from bitmap import (CHAINS, CLUSTER_INPUTS, LUTS, ROWS, SITE_BITS, XBAR_WIDTH,
                    SiteConfig)
from fabric_model import (EAST, NORTH, OUTPUT_EDGE, SOUTH, WEST, FabricModel,
                          node_number, run_stream)

MASK64 = (1 << 64) - 1


def random_site(rng):
    site = SiteConfig()
    for name, index, _, width in bitmap.site_fields():
        value = rng.getrandbits(width)
        if isinstance(index, tuple):
            getattr(site, name)[index[0]][index[1]] = value
        else:
            getattr(site, name)[index] = value
    return site


def empty_frames():
    return [[SiteConfig() for _ in range(4)] for _ in range(8)]


def site_at(frames, x, y):
    return fabric_model.array_sites(frames)[(x, y)]

# --------------------------------------------------------------------------
# Packets
# --------------------------------------------------------------------------


class PacketTest(unittest.TestCase):

    def test_crc_matches_zlib(self):
        rng = random.Random(1)
        for count in (1, 2, 3, 52):
            words = [rng.getrandbits(64) for _ in range(count)]
            data = struct.pack(f"<{count}Q", *words)
            self.assertEqual(packets.crc32_words(words), zlib.crc32(data))

    def test_header_fields(self):
        header = packets.header_for(packets.OP_WRITE, frame=6, drain=0x1234, tag=0xBEEF)
        word0, word1 = header.words()
        self.assertEqual(word0, 0xBEEF_1234_0000_0601 | (2 * ROWS) << 16)
        self.assertEqual(word1, zlib.crc32(struct.pack("<Q", word0)))
        self.assertEqual(packets.header_code(packets.parse_header(word0, word1)), 0)

    def test_header_codes(self):
        good = packets.header_for(packets.OP_READ, frame=2)
        cases = [
            (dict(crc=good.word1() ^ 1), packets.CODE_HEADER_CRC),
            (dict(reserved1=1), packets.CODE_RESERVED),
            (dict(op=4), packets.CODE_OPERATION),
            (dict(frame=8), packets.CODE_FRAME),
            (dict(count=0), packets.CODE_COUNT),
        ]
        for change, code in cases:
            header = packets.Header(**{**good.__dict__, "crc": None, **change})
            parsed = packets.parse_header(*header.words())
            self.assertEqual(packets.header_code(parsed), code, change)
        self.assertEqual(packets.header_code(packets.parse_header(*good.words()), True),
                         packets.CODE_EARLY_LAST)

    def test_write_packet(self):
        rng = random.Random(2)
        rows = [rng.getrandbits(128) for _ in range(ROWS)]
        beats = packets.write_packet(3, rows, drain=9, tag=7)
        self.assertEqual(len(beats), ROWS + 2)
        self.assertEqual([user for _, _, user in beats], [1] * (ROWS + 2))
        self.assertEqual([last for _, last, _ in beats], [0] * (ROWS + 1) + [1])
        self.assertEqual([data for data, _, _ in beats[1:-1]], rows)
        words = [beats[0][0] & MASK64, beats[0][0] >> 64] + packets.rows_to_words(rows)
        self.assertEqual(packets.words_to_rows(words[2:]), rows)
        self.assertEqual(words[2], rows[0] & MASK64)
        self.assertEqual(words[3], rows[0] >> 64)
        self.assertEqual(beats[-1][0], zlib.crc32(struct.pack(f"<{len(words)}Q", *words)))

    def test_short_packets_and_load(self):
        for packet in (packets.read_packet(1), packets.start_packet()):
            header = packets.parse_header(packet[0][0] & MASK64, packet[0][0] >> 64)
            self.assertEqual(packets.header_code(header), 0)
            self.assertEqual([last for _, last, _ in packet], [0, 1])
            self.assertEqual(packet[1][0], packets.crc32_words(header.words()))
        load = packets.fabric_load([[0] * ROWS] * 8)
        self.assertEqual(len(load), 8 * (ROWS + 2) + 2)

    def test_status_beat(self):
        status = packets.Status(op=2, code=8, frame=5, tag=0xCAFE, valid_flags=0xA5, running=1,
                                dropped=70000, read_crc=0x89ABCDEF, discarded=3)
        beat = packets.encode_status(status)
        self.assertEqual(beat & 0xFFFF_FFFF, 0xCAFE_0582)
        self.assertEqual(beat >> 32 & 0x1FF, 0x1A5)
        decoded = packets.decode_status(beat)
        self.assertEqual(decoded.dropped, 0xFFFF)
        self.assertEqual((decoded.read_crc, decoded.discarded), (0x89ABCDEF, 3))
        self.assertEqual(packets.decode_status(packets.aborted_beat()).code, packets.CODE_ABORTED)
        with self.assertRaises(ValueError):
            packets.decode_status(beat | 1 << 41)

# --------------------------------------------------------------------------
# Bit map and chains
# --------------------------------------------------------------------------


class BitmapTest(unittest.TestCase):

    def test_sizes(self):
        self.assertEqual(CLUSTER_INPUTS % 4, 0)
        self.assertGreaterEqual(CLUSTER_INPUTS, 3 * (LUTS + 1))
        self.assertEqual(SITE_BITS, 320 + 5 * CLUSTER_INPUTS + 6 * LUTS * XBAR_WIDTH + 65 * LUTS)
        self.assertEqual(ROWS, -(-SITE_BITS // 32))
        self.assertGreaterEqual(1 << XBAR_WIDTH, CLUSTER_INPUTS + 2 * LUTS)
        self.assertLess(1 << (XBAR_WIDTH - 1), CLUSTER_INPUTS + 2 * LUTS)

    def test_field_positions(self):
        x = XBAR_WIDTH
        tables = 320 + 5 * CLUSTER_INPUTS + 6 * LUTS * x
        cases = [
            ("sb_select", 17, 0b1011, 5 * 17),
            ("sb_enable", 63, 1, 5 * 63 + 4),
            ("cb_select", 2, 0b10001, 320 + 10),
            ("xbar", (1, 4), 1 << (x - 1), 320 + 5 * CLUSTER_INPUTS + x * 10),
            ("lut_table", 1, 1 << 63 | 1, tables + 65),
            ("lut_mode", LUTS - 1, 1, SITE_BITS - 1),
        ]
        for name, index, value, first in cases:
            site = SiteConfig()
            if isinstance(index, tuple):
                getattr(site, name)[index[0]][index[1]] = value
            else:
                getattr(site, name)[index] = value
            self.assertEqual(bitmap.site_to_bits(site), value << first, name)

    def test_site_round_trip(self):
        rng = random.Random(3)
        site = random_site(rng)
        self.assertEqual(bitmap.site_to_bits(bitmap.site_from_bits(bitmap.site_to_bits(site))),
                         bitmap.site_to_bits(site))

    def test_rows_are_shifted_into_place(self):
        """Shift the rows into 128 chains and read each site bit at its stage."""
        rng = random.Random(4)
        sites = [random_site(rng) for _ in range(4)]
        rows = bitmap.tile_to_rows(sites)
        chains = [[0] * ROWS for _ in range(CHAINS)]
        for row in rows:
            for chain in range(CHAINS):
                chains[chain] = [(row >> chain) & 1] + chains[chain][:-1]
        for index, site in enumerate(sites):
            vector = bitmap.site_to_bits(site)
            for bit in range(SITE_BITS):
                chain, stage = bitmap.chain_position(index, bit)
                self.assertEqual(chains[chain][stage], (vector >> bit) & 1, (index, bit))

        # A rotation of ROWS cycles gives the rows back in order
        readback = []
        for _ in range(ROWS):
            readback.append(sum(chains[chain][-1] << chain for chain in range(CHAINS)))
            for chain in range(CHAINS):
                chains[chain] = [chains[chain][-1]] + chains[chain][:-1]
        self.assertEqual(readback, rows)
        self.assertEqual(bitmap.site_to_bits(bitmap.tile_from_rows(rows)[2]),
                         bitmap.site_to_bits(sites[2]))

# --------------------------------------------------------------------------
# Fabric model
# --------------------------------------------------------------------------


class FabricTest(unittest.TestCase):

    def test_stream_edges(self):
        for i in range(128):
            column, t = divmod(i, 16)
            self.assertEqual(fabric_model.end_source(column, 0, NORTH, t), ("in", i))
            self.assertEqual(OUTPUT_EDGE[i], node_number(column, 0, SOUTH, t))
        for bit, position, end in ((128, 16, 8), (129, 17, 9)):
            self.assertEqual(fabric_model.pass_source(0, 0, NORTH, position), ("in", bit))
            self.assertEqual(fabric_model.end_source(0, 1, NORTH, end), ("in", bit))
            self.assertEqual(OUTPUT_EDGE[bit], node_number(0, 1, SOUTH, end))
        self.assertEqual(fabric_model.end_source(7, 3, EAST, 2), ("sb", node_number(6, 3, EAST, 2)))
        self.assertEqual(fabric_model.end_source(0, 2, EAST, 2), fabric_model.ZERO)

    def test_track_index_kept_modulo_four(self):
        for node in range(fabric_model.SITES * 64):
            x, y, heading, k = fabric_model.node_fields(node)
            for select in range(6):
                source = fabric_model.sb_source(x, y, heading, k, select)
                if source[0] == "sb":
                    self.assertEqual(fabric_model.node_fields(source[1])[3] % 4, k % 4)

    def test_lut_path(self):
        """Bit 3 through a cluster input, an inverting LUT and a switch-box register."""
        frames = empty_frames()
        site = site_at(frames, 0, 0)
        site.cb_select[3] = 0
        site.xbar[0] = [3] + [(1 << XBAR_WIDTH) - 1] * 5
        site.lut_table[0] = 0x5555_5555_5555_5555
        site.sb_select[16 * SOUTH + 2] = 6
        site.sb_enable[16 * SOUTH + 2] = 1
        model = FabricModel(frames)

        rng = random.Random(8)
        inputs = [rng.getrandbits(1) for _ in range(24)]
        outputs = [model.step(1, 0, value << 3)[2] >> 2 & 1 for value in inputs]
        self.assertEqual(outputs[4:], [1 - value for value in inputs[:-4]])

    def test_bypass_extends_straight_wire(self):
        """A bypassed output passes its straight-on wire, whatever its select."""
        frames = empty_frames()
        start = site_at(frames, 2, 0)
        start.sb_select[16 * WEST + 0] = 1
        start.sb_enable[16 * WEST + 0] = 1
        middle = site_at(frames, 1, 0)
        middle.sb_select[16 * WEST + 0] = 9
        middle.sb_enable[16 * WEST + 0] = 0
        end = site_at(frames, 0, 0)
        end.sb_select[16 * SOUTH + 8] = 1
        end.sb_enable[16 * SOUTH + 8] = 1
        model = FabricModel(frames)

        outputs = [model.step(1, 0, 1 << 40)[2] >> 8 & 1]
        outputs += [model.step()[2] >> 8 & 1 for _ in range(5)]
        self.assertEqual(outputs, [0, 0, 0, 1, 0, 0])

    def test_reset_and_depth(self):
        operator = operators.build_identity()
        model = FabricModel(operator.frames)
        model.step(1, 1, (1 << 128) - 1)
        model.reset()
        self.assertEqual(sum(model.state), 0)
        model.step(1, 1, (1 << 128) - 1)
        outputs = [model.step() for _ in range(operator.depth)]
        self.assertEqual([valid for valid, _, _ in outputs], [0] * (operator.depth - 1) + [1])
        self.assertEqual(outputs[-1][1], 1)


# --------------------------------------------------------------------------
# Operators
# --------------------------------------------------------------------------


class OperatorTest(unittest.TestCase):

    def run_with_gaps(self, operator, count, seed):
        rng = random.Random(seed)
        beats = [(int(b % 5 == 4 or b == count - 1), rng.getrandbits(128)) for b in range(count)]
        gaps = [rng.choice((0, 0, 1, 4)) for _ in beats]
        model = FabricModel(operator.frames)
        results = run_stream(model, beats, gaps, flush=3 * operator.depth, junk=rng)
        self.assertEqual(results, operator.reference(beats))

    def test_identity(self):
        operator = operators.build_identity()
        self.run_with_gaps(operator, 60, 5)
        inverted = [bit for bit, (inputs, function) in operator.terms.items()
                    if function is operators._invert]
        self.assertEqual(len(inverted), 16)

    def test_merge(self):
        operator = operators.build_merge()
        self.run_with_gaps(operator, 60, 6)
        lasts = [last for last, _ in operator.reference([(1, 0)] * 6)]
        self.assertEqual(lasts, [0, 1, 0, 1, 0, 1])

    def test_workload_activity(self):
        operator = operators.build_workload()
        model = FabricModel(operator.frames)
        for frame in operator.frames:
            for site in frame:
                self.assertEqual(site.sb_enable, [1] * 64)
        previous = None
        rng = random.Random(7)
        for cycle in range(6):
            model.step(1, 0, rng.getrandbits(128))
            outputs = [model.register("cluster", site, c)
                       for site in range(fabric_model.SITES) for c in range(2 * LUTS)]
            if previous is not None and cycle >= 2:
                self.assertTrue(all(a != b for a, b in zip(outputs, previous)))
            previous = outputs
        self.assertEqual(len(operator.terms), 128)


# --------------------------------------------------------------------------
# Random configurations and fault grading
# --------------------------------------------------------------------------


class RandomConfigurationTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        builder = operators.RandomConfiguration(random.Random(11), {})
        cls.share = builder.build()
        cls.frames = builder.frames()

    def test_most_outputs_reach_the_results(self):
        self.assertGreater(self.share, 0.6)
        rows = gen_cases.frames_from_rows(self.frames)
        self.assertEqual(len(rows), bitmap.FRAMES)

    def test_grader_follows_model(self):
        expected = gen_cases.free_results(self.frames, 40, 200)
        self.assertIsNotNone(expected)
        detected, results = gen_cases.FaultGrader(self.frames, []).run(40, 200)
        self.assertEqual(results, expected)
        self.assertEqual(detected, 0)

    def test_grader_shows_faults(self):
        """An inverted result register shows at once, a track that nothing reads never."""
        sites = fabric_model.array_sites(self.frames)
        registered = [node for node in OUTPUT_EDGE[:128]
                      if sites[fabric_model.node_fields(node)[:2]].sb_enable[node % 64]]
        unread = next(node for node in range(fabric_model.SITES * 64)
                      if node not in gen_cases.READ_NODES)
        faults = [("sb_register", registered[0], "x"), ("sb_register", unread, "x")]
        detected, _ = gen_cases.FaultGrader(self.frames, faults).run(40, 200)
        self.assertEqual(detected, 0b010)
        self.assertFalse(gen_cases.testable(faults[1]))

    def test_tried_selects_are_avoided(self):
        tried = {}
        first = operators.RandomConfiguration(random.Random(12), tried)
        first.build()
        chosen = {key: set(selects) for key, selects in tried.items()}
        operators.RandomConfiguration(random.Random(13), tried).build()
        repeated = sum(1 for key, selects in tried.items()
                       if key in chosen and len(selects) == len(chosen[key]))
        self.assertLess(repeated, len(chosen) // 4)


# --------------------------------------------------------------------------
# Sweep of every track
# --------------------------------------------------------------------------


class SweepTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.assignment = sweep.initial_assignment()
        cls.starts = sweep.SweepConfiguration("starts", 1, cls.assignment)
        cls.missing, cls.held = cls.starts.build()
        cls.builder = sweep.SweepConfiguration("alternate", 1, cls.assignment)
        cls.builder.build()
        cls.frames = cls.builder.frames()

    def test_plans_give_both_modes(self):
        """Every output is registered in one plan and bypassed in another, and
        the second output of a line finds the first registered in both."""
        modes = [sweep.plan_modes(plan, self.assignment)[0] for plan in sweep.PLANS]
        for node in sweep.READ_NODES - {sweep.VALID_NODE}:
            self.assertEqual({enable[node] for enable in modes}, {0, 1}, node)
            if sweep.POSITION[node] == 1:
                first = sweep.STRAIGHT[node][1]
                seen = {enable[node] for enable in modes if enable[first]}
                self.assertEqual(seen, {0, 1}, node)

    def test_every_target_reaches_the_results(self):
        self.assertEqual(self.missing, [])
        self.assertEqual(self.held, [])
        self.assertTrue(self.starts.connected())

    def test_results_every_cycle(self):
        model = FabricModel(self.frames)
        valid = [model.step()[0] for _ in range(60)]
        self.assertEqual(valid[4:], [1] * 56)
        expected = gen_cases.free_results(self.frames, 48, 200)
        _, results = gen_cases.FaultGrader(self.frames, []).run(48, 200)
        self.assertEqual(results, expected)

    def test_enable_faults(self):
        """A bypassed output on a tied wire shows its register's enable stuck
        at 1 but never its inverted enable, whose wire holds 0."""
        enable = self.builder.enable
        reached = [node for node in sorted(self.builder.targets)
                   if self.builder.unit_of[node].observed and not enable[node]]
        tied = next(node for node in reached if not sweep.live_straight(node))
        bypassed = next(node for node in reached if sweep.live_straight(node))
        faults = [("sb_registered", tied, "1"), ("sb_bypass", tied, "0"),
                  ("sb_registered", bypassed, "1"), ("sb_bypass", bypassed, "0")]
        detected, _ = gen_cases.FaultGrader(self.frames, faults).run(64, 300)
        self.assertEqual(detected, 0b11010)

    def test_entry_outputs_take_the_stream(self):
        for bit in range(fabric_model.EDGE_BITS):
            x, y, heading, k = fabric_model.node_fields(operators.entry_node(bit))
            self.assertEqual(fabric_model.sb_source(x, y, heading, k, 0), ("in", bit))

    def test_grader_takes_beats(self):
        operator = operators.build_identity()
        rng = random.Random(9)
        beats = [(int(b % 4 == 3), rng.getrandbits(128)) for b in range(24)]
        expected = run_stream(FabricModel(operator.frames), beats, flush=2 * operator.depth)
        inputs = [(1, last, data) for last, data in beats]
        _, results = gen_cases.FaultGrader(operator.frames, []).run(len(beats), 60, inputs)
        self.assertEqual(results, expected)


# --------------------------------------------------------------------------
# Release probe
# --------------------------------------------------------------------------


class ProbeTest(unittest.TestCase):

    def test_one_result_bit_a_release(self):
        """A beat of all ones gives the probe's result bit of this model's release alone."""
        found = probe.build_probe()
        self.assertEqual(found.release, "1.0")
        self.assertNotEqual(found.result_bits["1.0"], found.result_bits["1.1"])
        results = run_stream(FabricModel(found.operator.frames), [(1, (1 << 128) - 1)],
                             flush=2 * found.operator.depth)
        self.assertEqual(results, [(1, 1 << found.result_bits["1.0"])])

    def test_readers_share_the_wire(self):
        """Each release's reader takes the same end through its own select-2 rule."""
        for end in range(16):
            self.assertEqual(probe.right_turn_1_0(probe.reader_1_0(end)), end)
            self.assertEqual(probe.right_turn_1_1(probe.reader_1_1(end)), end)


if __name__ == "__main__":
    unittest.main()
