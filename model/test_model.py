# ============================================================================
# test_model.py: hand-computed checks of the reference model
# ============================================================================

import os
import unittest

import isiro_vse_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CASE_NAMES = ["basic", "workload", "throughput", "collisions", "ties", "saturation", "small_beam", "errors",
              "frames", "table_writes", "high_ids", "id_ties"]

ERROR_BEAT = 0x0000000002000000


# ----------------------------------------------------------------------------
# Graph building helpers
# ----------------------------------------------------------------------------

def valid(node_id):
    return 0x80000000 | node_id


def neighbor_list(words):
    return model.list_beats(list(words) + [0] * (32 - len(words)))


def first_code_vector(code):
    return model.vector_beats([code] + [0] * 127)


def tiny_memory(lists, codes, errors=()):
    graph = {node: neighbor_list(words) for node, words in lists.items()}
    vectors = {node: first_code_vector(code) for node, code in codes.items()}
    return model.Memory(0x100, 0x90000000, graph, vectors, errors)


# weight 1 on dimension 0 and 0 elsewhere, so a score is code 0 of the vector
UNIT_WEIGHTS = [1] + [0] * 127


def result_entries(result):
    return [(entry.score, entry.node_id, entry.expanded) for entry in result.entries]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

class RoundingTest(unittest.TestCase):
    def test_ties_by_one_bit(self):
        self.assertEqual(model.rne(1, 1), 0)
        self.assertEqual(model.rne(3, 1), 2)
        self.assertEqual(model.rne(5, 1), 2)
        self.assertEqual(model.rne(7, 1), 4)
        self.assertEqual(model.rne(-1, 1), 0)
        self.assertEqual(model.rne(-3, 1), -2)
        self.assertEqual(model.rne(-5, 1), -2)
        self.assertEqual(model.rne(-7, 1), -4)

    def test_ties_at_weight_and_bias_positions(self):
        self.assertEqual(model.rne(0x080000, 20), 0)
        self.assertEqual(model.rne(0x180000, 20), 2)
        self.assertEqual(model.rne(0x280000, 20), 2)
        self.assertEqual(model.rne(-0x080000, 20), 0)
        self.assertEqual(model.rne(-0x180000, 20), -2)
        self.assertEqual(model.rne(-0x280000, 20), -2)
        self.assertEqual(model.rne(8, 4), 0)
        self.assertEqual(model.rne(24, 4), 2)
        self.assertEqual(model.rne(-8, 4), 0)
        self.assertEqual(model.rne(-24, 4), -2)
        self.assertEqual(model.rne(-56, 4), -4)

    def test_off_ties(self):
        self.assertEqual(model.rne(0x07FFFF, 20), 0)
        self.assertEqual(model.rne(0x080001, 20), 1)
        self.assertEqual(model.rne(-0x07FFFF, 20), 0)
        self.assertEqual(model.rne(-0x080001, 20), -1)
        self.assertEqual(model.rne(23, 4), 1)
        self.assertEqual(model.rne(-25, 4), -2)
        self.assertEqual(model.rne(-32, 4), -2)

    def test_saturation_at_both_ends(self):
        self.assertEqual(model.saturate(2047, 12), 2047)
        self.assertEqual(model.saturate(2048, 12), 2047)
        self.assertEqual(model.saturate(-2048, 12), -2048)
        self.assertEqual(model.saturate(-2049, 12), -2048)
        self.assertEqual(model.saturate(0x7FFFFFFF, 32), 0x7FFFFFFF)
        self.assertEqual(model.saturate(0x80000000, 32), 0x7FFFFFFF)
        self.assertEqual(model.saturate(-0x80000000, 32), -0x80000000)
        self.assertEqual(model.saturate(-0x80000001, 32), -0x80000000)


class WeightTest(unittest.TestCase):
    def test_weight_limits(self):
        # 32767 x 65535 / 2^20 = 2047.906, rounds to 2048 and saturates
        self.assertEqual(model.fold_weight(32767, 65535), 2047)
        # -32768 x 65535 / 2^20 = -2047.969, rounds to -2048 without saturating
        self.assertEqual(model.fold_weight(-32768, 65535), -2048)
        # 32704 x 65535 / 2^20 = 2043.97
        self.assertEqual(model.fold_weight(32704, 65535), 2044)

    def test_weight_ties(self):
        self.assertEqual(model.fold_weight(16, 32768), 0)
        self.assertEqual(model.fold_weight(48, 32768), 2)
        self.assertEqual(model.fold_weight(80, 32768), 2)
        self.assertEqual(model.fold_weight(-16, 32768), 0)
        self.assertEqual(model.fold_weight(-48, 32768), -2)
        self.assertEqual(model.fold_weight(-80, 32768), -2)

    def test_table_row_fields(self):
        self.assertEqual(model.table_row_fields(0xFFFE8000), (0x8000, -2))
        self.assertEqual(model.table_row_fields(0x7FFFFFFF), (0xFFFF, 32767))

    def test_bias(self):
        table = [0x00010000] + [0] * 127
        self.assertEqual(model.query_bias([24] + [0] * 127, table), 2)
        self.assertEqual(model.query_bias([-24] + [0] * 127, table), -2)
        self.assertEqual(model.query_bias([40] + [0] * 127, table), 2)
        self.assertEqual(model.query_bias([-40] + [0] * 127, table), -2)

        # 128 x 32767 x 32767 / 16 = 8.59e9 saturates both ways
        table = [0x7FFF0000] * 128
        self.assertEqual(model.query_bias([32767] * 128, table), 0x7FFFFFFF)
        self.assertEqual(model.query_bias([-32768] * 128, table), -0x80000000)

        # offsets 2 and -3 give 100 x 2 + 7 x (-3) = 179, 179 / 16 = 11.19
        table = [0x00020000, 0xFFFD0000] + [0] * 126
        self.assertEqual(model.query_bias([100, 7] + [0] * 126, table), 11)

    def test_score(self):
        self.assertEqual(model.score([255] * 128, [2047] * 128, 0x7FFFFFFF), 0x7FFFFFFF)
        self.assertEqual(model.score([255] * 128, [-2048] * 128, -0x80000000), -0x80000000)
        self.assertEqual(model.score([255] * 128, [-2048] * 128, 0x7FFFFFFF), 0x7FFFFFFF - 66846720)
        codes = [3, 200, 7] + [0] * 125
        weights = [-5, 2, 2047] + [1] * 125
        self.assertEqual(model.score(codes, weights, -1000), -15 + 400 + 14329 - 1000)

    def test_frame_lanes(self):
        values = list(range(-64, 64))
        beats = model.frame_beats(values)
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[0], 0xFFC3FFC2FFC1FFC0)
        self.assertEqual(model.frame_values(beats), values)


# ----------------------------------------------------------------------------
# Visited bitmap and memory decode
# ----------------------------------------------------------------------------

class HashTest(unittest.TestCase):
    def test_hash_values(self):
        self.assertEqual(model.visited_index(0x000000), 0x0000)
        self.assertEqual(model.visited_index(0x000001), 0x0001)
        self.assertEqual(model.visited_index(0x000400), 0x0400)
        self.assertEqual(model.visited_index(0x004000), 0x0010)
        self.assertEqual(model.visited_index(0x100000), 0x0401)
        self.assertEqual(model.visited_index(0x800000), 0x2008)
        self.assertEqual(model.visited_index(0xFFFFFF), 0x0000)
        self.assertEqual(model.visited_index(0x123456), 0x30D7)

    def test_row_and_bit(self):
        self.assertEqual(model.bitmap_row(0x123456), 0xC3)
        self.assertEqual(model.bitmap_bit(0x123456), 23)

    def test_collision_drops(self):
        bitmap = model.VisitedBitmap()
        self.assertFalse(bitmap.test_and_set(0x000000))
        self.assertTrue(bitmap.test_and_set(0x100401))
        self.assertFalse(bitmap.test_and_set(0x000002))
        self.assertTrue(bitmap.test_and_set(0x000002))

    def test_wrapped_address(self):
        self.assertEqual(model.node_address(0xFFFFFFFF, 0x20), 0xF00)
        self.assertEqual(model.region_node(0xF00, 0xFFFFFFFF), 0x20)
        self.assertIsNone(model.region_node(0xF40, 0xFFFFFFFF))
        self.assertIsNone(model.region_node(0xFFFFFFFF00 + (1 << 31), 0xFFFFFFFF))

    def test_memory_errors(self):
        memory = tiny_memory({5: []}, {5: 1, 6: 2}, errors={(False, 6), (True, 5)})
        _, responses = memory.read(model.node_address(0x90000000, 5))
        self.assertEqual(responses, [0, 0, 0, 0])
        _, responses = memory.read(model.node_address(0x90000000, 6))
        self.assertEqual(responses, [0, 0, 2, 0])
        _, responses = memory.read(model.node_address(0x100, 5))
        self.assertEqual(responses, [0, 2, 0, 0])
        _, responses = memory.read(model.node_address(0x100, 6))
        self.assertEqual(responses, [2, 2, 2, 2])
        _, responses = memory.read(model.node_address(0x90000000, 6) + 64)
        self.assertEqual(responses, [2, 2, 2, 2])


# ----------------------------------------------------------------------------
# Beam
# ----------------------------------------------------------------------------

class BeamTest(unittest.TestCase):
    def test_rank_order_and_ties(self):
        beam = model.Beam(4)
        for score_value, node_id in [(5, 9), (7, 3), (5, 2), (-1, 1)]:
            self.assertIsNone(beam.insert(score_value, node_id))
        self.assertEqual([entry.key() for entry in beam.entries], [(7, 3), (5, 2), (5, 9), (-1, 1)])

        removed = beam.insert(5, 4)
        self.assertEqual(removed.key(), (-1, 1))
        self.assertEqual([entry.key() for entry in beam.entries], [(7, 3), (5, 2), (5, 4), (5, 9)])

        removed = beam.insert(5, 10)
        self.assertEqual(removed.key(), (5, 10))
        removed = beam.insert(5, 8)
        self.assertEqual(removed.key(), (5, 9))
        self.assertEqual([entry.key() for entry in beam.entries], [(7, 3), (5, 2), (5, 4), (5, 8)])

    def test_full_width_beam(self):
        beam = model.Beam()
        last = 100 + model.BEAM_WIDTH - 1
        for node_id in range(100, last + 1):
            beam.insert(0, node_id)
        self.assertTrue(beam.full())
        self.assertEqual(beam.insert(0, 99).node_id, last)
        self.assertEqual(beam.insert(0, last).node_id, last)
        self.assertEqual(beam.entries[0].node_id, 99)
        self.assertEqual(beam.entries[model.BEAM_WIDTH - 1].node_id, last - 1)

    def test_expand_tie_takes_lower_id(self):
        beam = model.Beam()
        beam.insert(3, 40)
        beam.insert(3, 12)
        self.assertEqual(beam.best_unexpanded().node_id, 12)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

# Hand-worked graph with score = code 0. Node 1 lists an invalid word naming 3,
# which must not mark 3, and names 2 twice.
TINY_LISTS = {
    1: [valid(2), 0x00000003, valid(3), valid(2)],
    2: [valid(4), valid(1)],
    3: [0x7F000000 | 5, valid(5) | 0x7F000000],
    4: [],
    5: [valid(1)],
}
TINY_CODES = {1: 10, 2: 30, 3: 20, 4: 30, 5: 5}


class SearchTest(unittest.TestCase):
    def run_tiny(self, hop_limit, entry=1, errors=(), lists=TINY_LISTS, codes=TINY_CODES):
        memory = tiny_memory(lists, codes, errors)
        config = model.Config(0x100, 0x90000000, entry, hop_limit)
        return model.search(memory, config, UNIT_WEIGHTS, 0)

    def test_tiny_graph_to_the_end(self):
        # hops expand 1, 2, 4 (tie with 2 goes to 2 first), 3, 5
        result = self.run_tiny(10)
        self.assertEqual([hop.node_id for hop in result.trace.hops], [1, 2, 4, 3, 5])
        self.assertEqual([hop.vectors for hop in result.trace.hops], [[2, 3], [4], [], [5], []])
        self.assertEqual(result_entries(result),
                         [(30, 2, True), (30, 4, True), (20, 3, True), (10, 1, True), (5, 5, True)])
        self.assertFalse(result.hop_limit)
        self.assertFalse(result.error)

        beats = model.result_beats(result.entries, result.error, result.hop_limit)
        self.assertEqual(beats[0], 0x0000001E01000002)
        self.assertEqual(beats[4], 0x0000000501000005)
        self.assertEqual(beats[5:], [0] * 11)

    def test_hop_limit(self):
        result = self.run_tiny(2)
        self.assertEqual(result_entries(result),
                         [(30, 2, True), (30, 4, False), (20, 3, False), (10, 1, True)])
        self.assertTrue(result.hop_limit)
        beats = model.result_beats(result.entries, result.error, result.hop_limit)
        self.assertEqual(beats[1], 0x0000001E05000004)
        self.assertEqual(beats[15], 0x0000000004000000)

    def test_hop_limit_zero_and_exact(self):
        result = self.run_tiny(0)
        self.assertEqual(result_entries(result), [(10, 1, False)])
        self.assertTrue(result.hop_limit)

        # the search ends by itself at its fifth hop, so a limit of 5 does not flag
        result = self.run_tiny(5)
        self.assertEqual(len(result.trace.hops), 5)
        self.assertFalse(result.hop_limit)
        result = self.run_tiny(4)
        self.assertTrue(result.hop_limit)

    def test_collision_drops_node(self):
        lists = {0: [valid(0x100401), valid(7)], 7: [], 0x100401: []}
        codes = {0: 1, 7: 2, 0x100401: 99}
        result = self.run_tiny(10, entry=0, lists=lists, codes=codes)
        self.assertEqual(result_entries(result), [(2, 7, True), (1, 0, True)])
        self.assertEqual(result.trace.hops[0].collisions, [(0x100401, 0)])

    def test_errors(self):
        result = self.run_tiny(10, errors={(False, 1)})
        self.assertEqual(result.entries, [])
        self.assertTrue(result.error)
        beats = model.result_beats(result.entries, result.error, result.hop_limit)
        self.assertEqual(beats, [ERROR_BEAT] * 16)

        # list of node 2 fails, so 4 is never reached
        result = self.run_tiny(10, errors={(True, 2)})
        self.assertEqual(result_entries(result),
                         [(30, 2, True), (20, 3, True), (10, 1, True), (5, 5, True)])
        self.assertTrue(result.error)

        # vector of 3 fails, so 3 and 5 are lost
        result = self.run_tiny(10, errors={(False, 3)})
        self.assertEqual(result_entries(result), [(30, 2, True), (30, 4, True), (10, 1, True)])
        self.assertTrue(result.error)

        # neighbor 9 is in no region's list of nodes
        lists = dict(TINY_LISTS)
        lists[4] = [valid(9)]
        result = self.run_tiny(10, lists=lists)
        self.assertEqual(len(result.entries), 5)
        self.assertTrue(result.error)


# ----------------------------------------------------------------------------
# Whole query
# ----------------------------------------------------------------------------

class QueryTest(unittest.TestCase):
    def setUp(self):
        self.memory = tiny_memory(TINY_LISTS, TINY_CODES)
        self.config = model.Config(0x100, 0x90000000, 1, 10)
        # scale 0.5 x 2^16 on dimension 0, so q[0] = 32 gives weight 1
        self.table = [0x00018000] + [0] * 127
        self.frame = model.frame_beats([32, 0, 0, 0, 40] + [0] * 123)

    def test_good_frame(self):
        result = model.run_query(self.memory, self.config, self.table, self.frame)
        self.assertFalse(result.rejected)
        self.assertEqual(result.weights[0], 1)
        self.assertEqual(result.bias, 2)
        self.assertEqual(result.beats[0], 0x0000002001000002)
        self.assertEqual(len(result.beats), 16)

    def test_rejected_frames(self):
        for length in (1, 31, 33, 40):
            frame = (self.frame * 2)[:length]
            result = model.run_query(self.memory, self.config, self.table, frame)
            self.assertTrue(result.rejected)
            self.assertEqual(result.beats, [ERROR_BEAT] * 16)


# ----------------------------------------------------------------------------
# Committed cases, read back as the bench reads them
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("// generated by model/generate_cases.py (seed "):
        raise AssertionError("%s lacks the generated line" % path)
    return [int(line, 16) for line in lines[1:]]


class CaseFilesTest(unittest.TestCase):
    def check_case(self, name):
        folder = os.path.join(CASES, name)
        words = read_hex(os.path.join(folder, "case.hex"))
        count, graph_base, vector_base, queries, error_count = words[:5]
        errors = [(bool(word >> 31), word & model.ID_MASK) for word in words[5:5 + error_count]]
        plan = words[5 + error_count:]
        self.assertEqual(len(plan), 4 * queries)

        ids = read_hex(os.path.join(folder, "ids.hex"))
        graph_lines = read_hex(os.path.join(folder, "graph.hex"))
        vector_lines = read_hex(os.path.join(folder, "vectors.hex"))
        self.assertEqual((len(ids), len(graph_lines), len(vector_lines)), (count, 4 * count, 4 * count))
        graph = {node: graph_lines[4 * i:4 * i + 4] for i, node in enumerate(ids)}
        vectors = {node: vector_lines[4 * i:4 * i + 4] for i, node in enumerate(ids)}
        memory = model.Memory(graph_base, vector_base, graph, vectors, errors)

        tables = [read_hex(os.path.join(folder, "table.hex")), read_hex(os.path.join(folder, "table2.hex"))]
        frames = read_hex(os.path.join(folder, "queries.hex"))
        expected = read_hex(os.path.join(folder, "expected.hex"))
        self.assertEqual((len(frames), len(expected)), (40 * queries, 16 * queries))

        for query in range(queries):
            entry, hop_limit, length, table_select = plan[4 * query:4 * query + 4]
            frame = frames[40 * query:40 * query + (length or 40)]
            config = model.Config(graph_base, vector_base, entry, hop_limit)
            result = model.run_query(memory, config, tables[table_select], frame)
            self.assertEqual(result.beats, expected[16 * query:16 * query + 16], "%s query %d" % (name, query))

    def test_cases_reproduce(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                self.check_case(name)


if __name__ == "__main__":
    unittest.main()
