#!/usr/bin/env python3
# ============================================================================
# generate_cases.py: writes the bench cases under tests/cases
# ============================================================================

import argparse
import math
import os
import random
import sys

import isiro_vse_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

FRAME_LINES = 40
ALL_IDS = 1 << 24
SCORE_MAX = 0x7FFFFFFF
SCORE_MIN = -0x80000000

# A region spans 2^31 bytes, which is 2^23 base-register units.
REGION_UNITS = 1 << 23


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

class Query:
    def __init__(self, entry, hop_limit, values, length=32, table_select=0, filler=None):
        self.entry = entry
        self.hop_limit = hop_limit
        self.length = length
        self.table_select = table_select
        beats = model.frame_beats(values)
        self.beats = beats + (filler or [0] * (FRAME_LINES - len(beats)))

    def sent(self):
        return self.beats[:self.length or FRAME_LINES]


class Case:
    def __init__(self, name, seed, graph_base, vector_base):
        separation = (vector_base - graph_base) & 0xFFFFFFFF
        assert REGION_UNITS <= separation <= (1 << 32) - REGION_UNITS, name
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.graph_base = graph_base
        self.vector_base = vector_base
        self.ids = []
        self.lists = {}
        self.codes = {}
        self.errors = []
        self.table = []
        self.table2 = None
        self.queries = []
        self.results = []
        self.claims = []
        self.notes = []

    def add_node(self, node_id, words, codes):
        assert node_id not in self.lists and len(words) == 32 and len(codes) == 128
        self.ids.append(node_id)
        self.lists[node_id] = words
        self.codes[node_id] = codes

    def memory(self):
        graph = {node: model.list_beats(words) for node, words in self.lists.items()}
        vectors = {node: model.vector_beats(codes) for node, codes in self.codes.items()}
        return model.Memory(self.graph_base, self.vector_base, graph, vectors, self.errors)

    def run(self, query, memory=None, table=None, width=model.BEAM_WIDTH):
        config = model.Config(self.graph_base, self.vector_base, query.entry, query.hop_limit)
        if table is None:
            table = self.table2 if query.table_select else self.table
        return model.run_query(memory or self.memory(), config, table, query.sent(), width)

    def width_sensitive(self, width):
        """Queries whose results change when the beam is width entries wide."""
        memory = self.memory()
        return [index for index, (query, result) in enumerate(zip(self.queries, self.results))
                if self.run(query, memory, width=width).beats != result.beats]

    def evaluate(self):
        memory = self.memory()
        self.results = [self.run(query, memory) for query in self.queries]
        return self.results

    def claim(self, text, holds):
        self.claims.append((text, bool(holds)))

    def note(self, text):
        self.notes.append(text)


def searches(results):
    return [result.search for result in results if result.search]


def all_hops(results):
    return [hop for search in searches(results) for hop in search.trace.hops]


def total(results, field):
    return sum(getattr(hop, field) for hop in all_hops(results))


# ----------------------------------------------------------------------------
# Graph building
# ----------------------------------------------------------------------------

def distinct_ids(rng, count, pick, taken=()):
    chosen = set(taken)
    ids = []
    while len(ids) < count:
        node_id = pick(rng)
        if node_id not in chosen:
            chosen.add(node_id)
            ids.append(node_id)
    return ids


def spread_id(rng):
    return rng.randrange(ALL_IDS)


def invalid_word(rng, name=None):
    node_id = rng.randrange(ALL_IDS) if name is None else name
    return (rng.randrange(128) << 24) | node_id


def valid_word(node_id, reserved=0):
    return 0x80000000 | (reserved << 24) | node_id


def place_words(rng, valid_words, invalid_names=()):
    """Valid words in their order, spread over 32 slots with invalid words
    between them. Invalid words may name real nodes, which must stay unmarked."""
    slots = sorted(rng.sample(range(32), len(valid_words)))
    words = [None] * 32
    for slot, word in zip(slots, valid_words):
        words[slot] = word
    names = list(invalid_names)
    for slot in range(32):
        if words[slot] is None:
            words[slot] = invalid_word(rng, names.pop() if names else None)
    return words


def random_neighbors(rng, node_id, ids, count):
    neighbors = []
    while len(neighbors) < count:
        other = rng.choice(ids)
        if other != node_id and other not in neighbors:
            neighbors.append(other)
    return neighbors


def random_codes(rng):
    return [rng.randrange(256) for _ in range(128)]


def random_graph(case, ids, low=32, high=32, codes=random_codes):
    rng = case.random
    for node_id in ids:
        neighbors = random_neighbors(rng, node_id, ids, rng.randint(low, high))
        case.add_node(node_id, place_words(rng, [valid_word(other) for other in neighbors]), codes(rng))
    return ids


# ----------------------------------------------------------------------------
# Torus graph with scores that peak at a target position
# ----------------------------------------------------------------------------

TURN = 4096
UNIT = 1 << 14

# Cosine in integers, so that the cases do not depend on the platform's libm.
# Every entry lies far from a rounding boundary, which the assertion checks.
COSINE = []
for step in range(TURN):
    exact = math.cos(2 * math.pi * step / TURN) * UNIT
    assert abs(exact - math.floor(exact) - 0.5) > 1e-6
    COSINE.append(round(exact))


class Torus:
    """Nodes on a jittered side x side grid over the unit torus. A vector
    encodes its node's position, so a query made for a target position scores
    the nodes near the target best and the search walks towards it."""

    def __init__(self, rng, ids, side):
        assert len(ids) == side * side
        self.side = side
        self.ids = ids
        self.index = {node_id: index for index, node_id in enumerate(ids)}
        cell = TURN // side
        self.position = {}
        for index, node_id in enumerate(ids):
            row, column = divmod(index, side)
            self.position[node_id] = (column * cell + rng.randrange(cell), row * cell + rng.randrange(cell))
        self.basis = [[rng.randint(-64, 64) for _ in range(4)] for _ in range(128)]

    def projections(self, position):
        x, y = position
        features = (COSINE[x], COSINE[(x - TURN // 4) % TURN], COSINE[y], COSINE[(y - TURN // 4) % TURN])
        return [sum(a * f for a, f in zip(row, features)) for row in self.basis]

    def codes(self, rng, node_id):
        codes = []
        for projection in self.projections(self.position[node_id]):
            noise = sum(rng.randint(-4, 4) for _ in range(3))
            codes.append(max(0, min(255, 128 + projection // (UNIT + UNIT // 2) + noise)))
        return codes

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.position[first], self.position[second]
        dx = min(abs(x1 - x2), TURN - abs(x1 - x2))
        dy = min(abs(y1 - y2), TURN - abs(y1 - y2))
        return dx * dx + dy * dy

    def nearest(self, node_id, count, reach=3):
        row, column = divmod(self.index[node_id], self.side)
        candidates = []
        for dr in range(-reach, reach + 1):
            for dc in range(-reach, reach + 1):
                other = self.ids[((row + dr) % self.side) * self.side + (column + dc) % self.side]
                if other != node_id:
                    candidates.append(other)
        candidates.sort(key=lambda other: (self.distance(node_id, other), other))
        return candidates[:count]

    def query_values(self, target, table):
        """Query values whose folded weights follow the target's projections."""
        values = []
        for projection, row in zip(self.projections(target), table):
            scale, _ = model.table_row_fields(row)
            weight = projection // 90
            value = (2 * weight * (1 << 20) + scale) // (2 * scale)
            values.append(max(-32768, min(32767, value)))
        return values


# ----------------------------------------------------------------------------
# Tables and queries
# ----------------------------------------------------------------------------

def table_row(scale, offset):
    return ((offset & 0xFFFF) << 16) | (scale & 0xFFFF)


def random_table(rng, scale_low=8192, scale_high=65535, offset_span=32767):
    return [table_row(rng.randint(scale_low, scale_high), rng.randint(-offset_span, offset_span))
            for _ in range(128)]


def random_values(rng, span=32767):
    return [rng.randint(-span - 1, span) for _ in range(128)]


def frame_filler(rng):
    return [rng.getrandbits(64) for _ in range(FRAME_LINES - 32)]


# ----------------------------------------------------------------------------
# Case: basic
# ----------------------------------------------------------------------------

def case_basic():
    case = Case("basic", 101, 0x0123_4500, 0x0223_4500)
    rng = case.random
    ids = distinct_ids(rng, 1024, spread_id)
    for node_id in ids:
        words = [valid_word(other) for other in random_neighbors(rng, node_id, ids, 32)]
        case.add_node(node_id, words, random_codes(rng))
    case.table = random_table(rng)
    for hop_limit in (24, 36, 30, 40):
        case.queries.append(Query(rng.choice(ids), hop_limit, random_values(rng)))

    results = case.evaluate()
    case.claim("every list holds 32 valid words",
               all(hop.valid_words == 32 for hop in all_hops(results)))
    case.claim("both regions lie above 4 GiB", case.graph_base >> 24 and case.vector_base >> 24)
    case.claim("no AXI error", not any(search.error for search in searches(results)))
    return case


# ----------------------------------------------------------------------------
# Case: workload
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 202, 0x0000_1000, 0x4000_0000)
    rng = case.random
    side = 40
    ids = distinct_ids(rng, side * side, spread_id)
    torus = Torus(rng, ids, side)
    case.table = random_table(rng, 16384, 65535)

    # Near neighbors make the search converge, and far ones of varying count
    # make hops of every size from one vector to 32.
    for node_id in ids:
        far_count = 30 if rng.random() < 0.3 else rng.randint(0, 29)
        near = torus.nearest(node_id, rng.randint(2, 32 - far_count))
        far = [other for other in random_neighbors(rng, node_id, ids, far_count) if other not in near]
        neighbors = near + far
        rng.shuffle(neighbors)
        words = place_words(rng, [valid_word(other) for other in neighbors])
        case.add_node(node_id, words, torus.codes(rng, node_id))

    for _ in range(8):
        target = (rng.randrange(TURN), rng.randrange(TURN))
        case.queries.append(Query(rng.choice(ids), 0x0100, torus.query_values(target, case.table)))

    results = case.evaluate()
    sizes = [len(hop.vectors) for hop in all_hops(results)]
    case.claim("every search ends by itself after 20 hops or more",
               all(len(search.trace.hops) >= 20 and not search.hop_limit for search in searches(results)))
    for low, high in ((1, 8), (9, 16), (17, 24), (25, 32)):
        case.claim("at least 25 hops of %d to %d vectors" % (low, high),
                   sum(1 for size in sizes if low <= size <= high) >= 25)
    case.claim("hops of 31 and 32 vectors", 31 in sizes and 32 in sizes)
    case.claim("no AXI error", not any(search.error for search in searches(results)))
    return case


# ----------------------------------------------------------------------------
# Case: throughput
# ----------------------------------------------------------------------------

def throughput_ids(rng, count):
    """Distinct IDs with distinct visited indices, so that no neighbor is
    dropped as visited."""
    ids = []
    indices = set()
    while len(ids) < count:
        node_id = spread_id(rng)
        if model.visited_index(node_id) not in indices:
            indices.add(model.visited_index(node_id))
            ids.append(node_id)
    return ids


def case_throughput():
    case = Case("throughput", 1212, 0x0200_0000, 0x5000_0000)
    rng = case.random
    values = [rng.randint(4096, 16383) for _ in range(128)]
    case.table = random_table(rng, 16384, 65535, 4095)

    # Each query walks a chain whose node k lists n fresh neighbors in words
    # 0 to n - 1, the next chain node among them, and invalid words after.
    # Weights are positive, chain codes rise from node to node and stay above
    # 63, and the other neighbors have codes of 63 or less, so the next chain
    # node is always the best unexpanded entry. The hop limit stops the search
    # after hop 33, whose time is not measured.
    orders = [list(range(1, 33)), list(range(32, 0, -1))]
    for _ in range(2):
        order = list(range(1, 33))
        rng.shuffle(order)
        orders.append(order)
    plan = [order + [rng.randint(1, 32)] for order in orders]
    pool = throughput_ids(rng, sum(sum(sizes) + 2 for sizes in plan))
    for sizes in plan:
        chain = [pool.pop() for _ in range(len(sizes) + 1)]
        codes = [rng.randint(64, 96) for _ in range(128)]
        for node_id, next_id, size in zip(chain, chain[1:], sizes):
            others = [pool.pop() for _ in range(size - 1)]
            neighbors = others[:]
            neighbors.insert(rng.randrange(size), next_id)
            words = [valid_word(other) for other in neighbors]
            words += [invalid_word(rng) for _ in range(32 - size)]
            case.add_node(node_id, words, codes)
            for other in others:
                case.add_node(other, [invalid_word(rng) for _ in range(32)],
                              [rng.randint(0, 63) for _ in range(128)])
            rising = [code + rng.randint(0, 1) for code in codes]
            if rising == codes:
                rising[rng.randrange(128)] += 1
            codes = rising
        case.add_node(chain[-1], [invalid_word(rng) for _ in range(32)], codes)
        case.queries.append(Query(chain[0], len(sizes), values))

    results = case.evaluate()
    front = True
    for hop in all_hops(results):
        words = case.lists[hop.node_id]
        size = len(hop.vectors)
        front = front and hop.dropped_visited == 0 and \
            all(words[i] >> 31 and words[i] & model.ID_MASK == hop.vectors[i] for i in range(size)) and \
            not any(words[i] >> 31 for i in range(size, 32))
    case.claim("every hop requests the first n words of its list, and the other words are invalid", front)
    case.claim("every search has hops of 1 to 32 vectors before its last hop",
               all(set(len(hop.vectors) for hop in search.trace.hops[:-1]) == set(range(1, 33))
                   for search in searches(results)))
    case.claim("every search stops at its hop limit", all(search.hop_limit for search in searches(results)))
    case.claim("no AXI error", not any(search.error for search in searches(results)))
    return case


# ----------------------------------------------------------------------------
# Case: collisions
# ----------------------------------------------------------------------------

# Flipping the ID bits of one of these masks together leaves the visited index unchanged.
HASH_KERNEL = [(1 << bit) | (1 << (bit - 10)) for bit in range(14, 20)] + \
              [(1 << bit) | (1 << (bit - 10)) | (1 << (bit - 20)) for bit in range(20, 24)]


def kernel_element(rng):
    element = 0
    while element == 0:
        for mask in HASH_KERNEL:
            if rng.random() < 0.5:
                element ^= mask
    return element


def case_collisions():
    case = Case("collisions", 303, 0x0200_0000, 0x0300_0000)
    rng = case.random
    taken = set()

    # groups of three IDs on one index, and of five on one row
    colliding = []
    while len(colliding) < 40:
        base = rng.randrange(ALL_IDS)
        group = [base, base ^ kernel_element(rng), base ^ kernel_element(rng)]
        if len(set(group)) == 3 and not taken.intersection(group):
            taken.update(group)
            colliding.append(group)
    same_row = []
    while len(same_row) < 24:
        base = rng.randrange(ALL_IDS)
        group = [base ^ flip for flip in [0] + rng.sample(range(1, 64), 4)]
        if not taken.intersection(group):
            taken.update(group)
            same_row.append(group)
    row_base = rng.randrange(ALL_IDS) & ~0x3F
    while taken.intersection(row_base ^ bit for bit in range(32)):
        row_base = rng.randrange(ALL_IDS) & ~0x3F
    one_row = [row_base ^ bit for bit in range(32)]
    taken.update(one_row)

    ids = [node_id for group in colliding + same_row for node_id in group] + one_row
    ids += distinct_ids(rng, 512 - len(ids), spread_id, taken)
    rng.shuffle(ids)

    # lists with adjacent partners, repeats, reserved bits and invalid words
    entries = rng.sample([node_id for node_id in ids if node_id not in one_row], 4)
    for node_id in ids:
        neighbors = random_neighbors(rng, node_id, ids, rng.randint(14, 20))
        for _ in range(2):
            start = rng.randrange(len(neighbors) + 1)
            neighbors[start:start] = rng.sample(rng.choice(colliding + same_row), 2)
        if rng.random() < 0.5:
            position = rng.randrange(len(neighbors))
            neighbors.insert(position, neighbors[position])
        if rng.random() < 0.3:
            neighbors.insert(rng.randrange(len(neighbors)), rng.choice(neighbors))
        words = [valid_word(other, rng.randrange(128) if rng.random() < 0.3 else 0)
                 for other in neighbors[:28]]
        words = place_words(rng, words, invalid_names=rng.sample(ids, 3))
        case.add_node(node_id, words, random_codes(rng))

    # entry lists: 32 IDs of one row back to back, a partner of the entry, one ID 32 times
    case.lists[entries[0]] = [valid_word(node_id) for node_id in one_row]
    partner = entries[1] ^ kernel_element(rng)
    case.lists[entries[1]][0] = valid_word(partner)
    case.lists[entries[2]] = [valid_word(rng.choice(ids))] * 32

    case.table = random_table(rng)
    for entry, hop_limit in zip(entries, (26, 24, 28, 30)):
        case.queries.append(Query(entry, hop_limit, random_values(rng)))

    results = case.evaluate()
    hops = all_hops(results)
    collisions = [pair for hop in hops for pair in hop.collisions]
    case.claim("collisions drop nodes (at least 20)", len(collisions) >= 20)
    case.claim("the entry's partner (not in memory) is dropped",
               (partner, entries[1]) in collisions and partner not in case.lists)
    case.claim("one scan visits 32 IDs of one row", any(hop.same_row_pairs == 31 for hop in hops))
    case.claim("same-row pairs outside that scan (at least 20)", total(results, "same_row_pairs") - 31 >= 20)
    case.claim("repeated IDs in a list (at least 20)", total(results, "repeated") >= 20)
    case.claim("a list of one ID repeated 32 times", any(hop.repeated == 31 for hop in hops))
    case.claim("invalid words skipped (at least 100)", total(results, "invalid_words") >= 100)
    case.claim("no AXI error", not any(search.error for search in searches(results)))
    return case


# ----------------------------------------------------------------------------
# Case: ties
# ----------------------------------------------------------------------------

def case_ties():
    case = Case("ties", 404, 0x0001_0000, 0x0081_0000)
    rng = case.random

    # Dimensions 96 to 127 have scale 0, so codes there differ without changing a score.
    case.table = [table_row(rng.randint(8192, 65535) if d < 96 else 0, rng.randint(-32768, 32767))
                  for d in range(128)]
    prototypes = [[rng.randrange(256) for _ in range(96)] for _ in range(24)]
    popularity = [rng.choice((1, 1, 2, 4, 8)) for _ in prototypes]

    def tied_codes(rng):
        prototype = rng.choices(prototypes, popularity)[0]
        return prototype + [rng.randrange(256) for _ in range(32)]

    ids = random_graph(case, distinct_ids(rng, 512, spread_id), 24, 32, tied_codes)
    for hop_limit in (22, 26, 30, 24):
        case.queries.append(Query(rng.choice(ids), hop_limit, random_values(rng)))

    results = case.evaluate()
    result_ties = 0
    for search in searches(results):
        scores = [entry.score for entry in search.entries[:16]]
        result_ties += sum(1 for first, second in zip(scores, scores[1:]) if first == second)
    traces = [search.trace for search in searches(results)]
    case.claim("ties at the last beam place decide an entry (at least 50)",
               sum(trace.boundary_ties for trace in traces) >= 50)
    case.claim("ties between the best unexpanded entries decide a hop (at least 20)",
               sum(trace.expand_ties for trace in traces) >= 20)
    case.claim("equal scores next to each other in the results (at least 20)", result_ties >= 20)
    return case


# ----------------------------------------------------------------------------
# Case: saturation
# ----------------------------------------------------------------------------

# Dimensions 0 to 63 carry large offsets, 64 to 119 the large weights, 120 to
# 125 weights that round at a tie, and 126 and 127 trim the bias.
BIAS_DIMENSIONS = range(0, 64)
WEIGHT_DIMENSIONS = range(64, 120)
TIE_DIMENSIONS = range(120, 126)


def saturation_table(rng):
    table = []
    for d in range(128):
        if d in BIAS_DIMENSIONS:
            sign = 1 if d % 2 else -1
            scale = 65535 if d % 8 < 2 else rng.randint(1024, 65535)
            table.append(table_row(scale, sign * rng.randint(16384, 32767)))
        elif d in WEIGHT_DIMENSIONS:
            scale = 65535 if d % 3 == 0 else rng.randint(4096, 65535)
            table.append(table_row(scale, rng.randint(-256, 256)))
        elif d in TIE_DIMENSIONS:
            table.append(table_row(32768, rng.randint(-256, 256)))
        else:
            table.append(table_row(0, 32767 if d == 126 else 1))
    return table


def bias_total(values, table):
    return sum(value * model.table_row_fields(row)[1] for value, row in zip(values, table))


def trim_bias(values, table, target_total):
    """Scale the offset dimensions, then set 126 and 127 so that the bias sum
    equals target_total."""
    values[126] = values[127] = 0
    carried = bias_total([value if d in BIAS_DIMENSIONS else 0 for d, value in enumerate(values)], table)
    rest = bias_total(values, table) - carried
    for d in BIAS_DIMENSIONS:
        values[d] = max(-32768, min(32767, values[d] * (target_total - rest) // carried))
    rest = target_total - bias_total(values, table)
    values[126] = max(-32768, min(32767, rest // 32767))
    values[127] = rest - values[126] * 32767
    assert -32768 <= values[127] <= 32767, "bias target out of reach"
    assert bias_total(values, table) == target_total


def saturation_values(rng, table, bias_sign, positive_share):
    values = []
    for d in range(128):
        _, offset = model.table_row_fields(table[d])
        if d in BIAS_DIMENSIONS:
            values.append(32767 if bias_sign * offset > 0 else -32768)
        elif d in WEIGHT_DIMENSIONS:
            values.append(32767 if rng.random() < positive_share else -32768)
        elif d in TIE_DIMENSIONS:
            values.append(rng.choice((-1, 1)) * 16 * rng.choice((1, 3, 5, 7)))
        else:
            values.append(0)
    return values


def case_saturation():
    case = Case("saturation", 505, 0x0400_0000, 0x0500_0000)
    rng = case.random
    case.table = saturation_table(rng)
    ids = random_graph(case, distinct_ids(rng, 256, spread_id), 20, 32)

    # bias saturated high with mixed weights, then low with mostly negative weights
    high = saturation_values(rng, case.table, 1, 0.5)
    low = saturation_values(rng, case.table, -1, 0.1)

    # bias just inside each limit and rounded at a tie, so that some scores saturate
    near_high = saturation_values(rng, case.table, 1, 0.6)
    trim_bias(near_high, case.table, 16 * (SCORE_MAX - 0x0004_0000) + 8)
    near_low = saturation_values(rng, case.table, -1, 0.4)
    trim_bias(near_low, case.table, 16 * (SCORE_MIN + 0x0018_0002) + 8)

    for values, hop_limit in ((high, 18), (low, 16), (near_high, 20), (near_low, 18)):
        case.queries.append(Query(rng.choice(ids), hop_limit, values))

    results = case.evaluate()
    frames = [model.frame_values(query.sent()) for query in case.queries]
    products = [value * model.table_row_fields(row)[0] for values in frames
                for value, row in zip(values, case.table)]
    rounded = [model.rne(product, 20) for product in products]
    ties = [product for product in products if product % (1 << 20) == 1 << 19]
    totals = [bias_total(values, case.table) for values in frames[2:]]
    biases = [result.bias for result in results]
    scores = [search.trace.scores for search in searches(results)]
    result_scores = [[entry.score for entry in search.entries[:16]] for search in searches(results)]
    for index, values in enumerate(scores):
        case.note("query %d: bias %d, scores at the high limit %d, at the low limit %d, inside %d" %
                  (index, biases[index], values.count(SCORE_MAX), values.count(SCORE_MIN),
                   sum(1 for value in values if SCORE_MIN < value < SCORE_MAX)))
    case.claim("bias saturates high in query 0", biases[0] == SCORE_MAX)
    case.claim("bias saturates low in query 1", biases[1] == SCORE_MIN)
    case.claim("bias inside the limits in queries 2 and 3",
               all(SCORE_MIN < bias < SCORE_MAX for bias in biases[2:]))
    case.claim("bias rounds at a tie with an odd and with an even quotient",
               all(value % 16 == 8 for value in totals) and {(value >> 4) & 1 for value in totals} == {0, 1})
    case.claim("weights saturate at 2047 (rounded value 2048)", rounded.count(2048) >= 10)
    case.claim("weights at -2048", rounded.count(-2048) >= 10)
    case.claim("weights round at ties of both signs",
               any(product > 0 for product in ties) and any(product < 0 for product in ties))
    case.claim("results at the high limit in queries 0 and 2",
               SCORE_MAX in result_scores[0] and SCORE_MAX in result_scores[2])
    case.claim("results at the low limit in queries 1 and 3",
               SCORE_MIN in result_scores[1] and SCORE_MIN in result_scores[3])
    case.claim("queries 2 and 3 saturate some scores and not others",
               SCORE_MAX in scores[2] and min(scores[2]) < SCORE_MAX and
               SCORE_MIN in scores[3] and max(scores[3]) > SCORE_MIN)
    return case


# ----------------------------------------------------------------------------
# Case: small_beam
# ----------------------------------------------------------------------------

def width_probe(case, entry, ladder, target, rest):
    """Entry lists the 32 ladder nodes, which score below it in order and list
    only each other. The ladder node at rank rest lists target, which scores
    best, so target is found only if that node stays in the beam."""
    rng = case.random
    case.add_node(entry, place_words(rng, [valid_word(node) for node in ladder]), [250] + random_codes(rng)[1:])
    for rank, node_id in enumerate(ladder):
        others = [valid_word(other) for other in rng.sample(ladder, 6) + [entry]]
        if rank + 1 == rest:
            others.insert(3, valid_word(target))
        case.add_node(node_id, place_words(rng, others), [239 - rank] + random_codes(rng)[1:])
    case.add_node(target, place_words(rng, []), [255] + random_codes(rng)[1:])


def case_small_beam():
    case = Case("small_beam", 606, 0x0000_0100, 0x8000_0100)
    rng = case.random
    ids = distinct_ids(rng, 256, spread_id)
    clique, chain, wide, narrow, rest = ids[:20], ids[20:25], ids[25:59], ids[59:93], ids[93:]

    for node_id in clique:
        others = [other for other in clique if other != node_id]
        rng.shuffle(others)
        case.add_node(node_id, place_words(rng, [valid_word(other) for other in others]), random_codes(rng))

    # a chain whose second node has no valid word
    links = {0: [1, 2], 1: [], 2: [3, 0], 3: [4, 1], 4: [2]}
    for position, node_id in enumerate(chain):
        words = [valid_word(chain[other]) for other in links[position]]
        case.add_node(node_id, place_words(rng, words), random_codes(rng))

    # one entry wider would keep the wide probe's target, one narrower would lose the narrow one's
    width = model.BEAM_WIDTH
    width_probe(case, wide[0], wide[1:33], wide[33], width)
    width_probe(case, narrow[0], narrow[1:33], narrow[33], width - 1)

    for node_id in rest:
        neighbors = random_neighbors(rng, node_id, rest, 32)
        case.add_node(node_id, [valid_word(other) for other in neighbors], random_codes(rng))

    case.table = random_table(rng)
    plan = ((clique[0], 64), (clique[5], 19), (rest[0], 0), (rest[1], 1), (chain[0], 5))
    for entry, hop_limit in plan:
        case.queries.append(Query(entry, hop_limit, random_values(rng)))

    # the probes score by dimension 0 alone
    probe_values = [32767] + [0] * 127
    case.queries.append(Query(wide[0], 64, probe_values))
    case.queries.append(Query(narrow[0], 64, probe_values))

    found = searches(case.evaluate())
    case.claim("the clique search never fills the beam and ends by itself",
               found[0].trace.most_entries == 20 and not found[0].hop_limit)
    case.claim("19 clique hops find every neighbor visited",
               sum(1 for hop in found[0].trace.hops if not hop.vectors) == 19)
    case.claim("hop limit 19 on the clique leaves one entry unexpanded",
               found[1].hop_limit and sum(1 for entry in found[1].entries if not entry.expanded) == 1)
    case.claim("hop limit 0 scores only the entry",
               not found[2].trace.hops and len(found[2].entries) == 1 and found[2].hop_limit)
    case.claim("hop limit 1 expands once, fills the beam and flags",
               len(found[3].trace.hops) == 1 and found[3].hop_limit and len(found[3].entries) == width)
    case.claim("the chain ends by itself at exactly its hop limit, without the flag",
               len(found[4].trace.hops) == 5 and not found[4].hop_limit and len(found[4].entries) == 5)
    case.claim("a list with no valid word", any(hop.valid_words == 0 for hop in found[4].trace.hops))
    case.claim("the wide probe misses its target and the narrow one finds it",
               wide[33] not in [entry.node_id for entry in found[5].entries] and
               found[6].entries[0].node_id == narrow[33])
    case.claim("query 5 changes at one entry wider and query 6 at one entry narrower",
               5 in case.width_sensitive(width + 1) and 6 in case.width_sensitive(width - 1))
    return case


# ----------------------------------------------------------------------------
# Case: errors
# ----------------------------------------------------------------------------

def place_errors(case, index, kinds, beats_wanted):
    """Add one error entry per kind along the path of query index, each in a
    later hop than the one before. A later error cannot change an earlier hop,
    so every entry stays on the final path."""
    start = 2
    for kind in kinds:
        hops = case.run(case.queries[index]).search.trace.hops
        for position in range(start, len(hops)):
            hop = hops[position]
            if kind == "list":
                if not hop.list_error:
                    case.errors.append((True, hop.node_id))
                    break
                continue
            if len(hop.vectors) < 3 or hop.failed or any(node not in case.codes for node in hop.vectors):
                continue
            if kind == "last":
                node = hop.vectors[-1]
            else:
                choice = [node for node in hop.vectors[:-1] if node % 4 in beats_wanted]
                node = (choice or hop.vectors)[0]
            case.errors.append((False, node))
            beats_wanted.discard(node % 4)
            break
        else:
            raise AssertionError("no hop left for a %s error" % kind)
        start = position + 2


def case_errors():
    case = Case("errors", 707, 0x0600_0000, 0x0700_0000)
    rng = case.random
    ids = distinct_ids(rng, 512, spread_id)
    unlisted = distinct_ids(rng, 24, spread_id, ids)
    for node_id in ids:
        neighbors = random_neighbors(rng, node_id, ids, rng.randint(20, 30))
        if rng.random() < 0.15:
            neighbors[rng.randrange(len(neighbors))] = rng.choice(unlisted)
        case.add_node(node_id, place_words(rng, [valid_word(other) for other in neighbors]), random_codes(rng))
    case.table = random_table(rng)

    # the entry's vector fails in query 0 and the entry's list in query 1
    entries = rng.sample(ids, 4)
    case.errors = [(False, entries[0]), (True, entries[1])]
    for entry, hop_limit in zip(entries, (20, 20, 30, 28)):
        case.queries.append(Query(entry, hop_limit, random_values(rng)))

    beats_wanted = {0, 1, 2, 3}
    place_errors(case, 2, ("last", "vector", "list", "vector", "last"), beats_wanted)
    place_errors(case, 3, ("vector", "last", "vector"), beats_wanted)

    found = searches(case.evaluate())
    failed_vectors = {node for search in found for hop in search.trace.hops for node in hop.failed}
    failed_vectors.update(query.entry for query, search in zip(case.queries, found) if search.trace.entry_error)
    failed_lists = {hop.node_id for search in found for hop in search.trace.hops if hop.list_error}
    case.claim("every error entry is met",
               all(node in (failed_lists if is_list else failed_vectors) for is_list, node in case.errors))
    case.claim("the entry vector fails and the results are empty",
               found[0].trace.entry_error and not found[0].entries and found[0].error)
    case.claim("the entry list fails and only the entry is returned",
               found[1].trace.hops[0].list_error and len(found[1].entries) == 1)
    case.claim("a list fails in the middle of a search",
               any(hop.list_error for hop in found[2].trace.hops[1:]))
    case.claim("the last vector of a hop fails while the others score (twice or more)",
               sum(1 for search in found for hop in search.trace.hops
                   if hop.failed == hop.vectors[-1:] and len(hop.vectors) > 1) >= 2)
    case.claim("vector errors on every beat position",
               {node % 4 for is_list, node in case.errors if not is_list} == {0, 1, 2, 3})
    case.claim("reads of neighbors that are not in memory",
               any(node not in case.codes for search in found for hop in search.trace.hops for node in hop.failed))
    case.claim("error flag in every query", all(search.error for search in found))
    return case


# ----------------------------------------------------------------------------
# Case: frames
# ----------------------------------------------------------------------------

def case_frames():
    case = Case("frames", 808, 0x0010_0000, 0x0090_0000)
    rng = case.random
    ids = random_graph(case, distinct_ids(rng, 256, spread_id))
    case.table = random_table(rng)
    for length, hop_limit in ((32, 10), (31, 10), (33, 12), (32, 16), (1, 8), (0, 8), (32, 12)):
        case.queries.append(Query(rng.choice(ids), hop_limit, random_values(rng), length,
                                  filler=frame_filler(rng)))

    results = case.evaluate()
    case.claim("frames of 31, 33, 1 and 40 beats are rejected",
               [result.rejected for result in results] == [False, True, True, False, True, True, False])
    case.claim("good frames after rejected ones search without error",
               not any(search.error for search in searches(results)))
    return case


# ----------------------------------------------------------------------------
# Case: table_writes
# ----------------------------------------------------------------------------

def case_table_writes():
    case = Case("table_writes", 909, 0x0800_0000, 0x0880_0000)
    rng = case.random
    ids = random_graph(case, distinct_ids(rng, 512, spread_id), 24, 32)
    case.table = random_table(rng)
    case.table2 = random_table(rng)
    shared = random_values(rng)
    entry = rng.choice(ids)
    plan = ((rng.choice(ids), 20, random_values(rng), 0), (entry, 24, shared, 0),
            (entry, 24, shared, 1), (rng.choice(ids), 20, random_values(rng), 1))
    for entry_id, hop_limit, values, table_select in plan:
        case.queries.append(Query(entry_id, hop_limit, values, table_select=table_select))

    results = case.evaluate()
    visited = [set(node for hop in search.trace.hops for node in hop.vectors) for search in searches(results)]
    case.claim("queries 1 and 2 send one frame and differ in their results",
               results[1].beats != results[2].beats)
    case.claim("query 1 under the second table would give other results",
               case.run(case.queries[1], table=case.table2).beats != results[1].beats)
    case.claim("query 2 under the first table would give other results",
               case.run(case.queries[2], table=case.table).beats != results[2].beats)
    case.claim("query 2 scores nodes that query 1 visited, in a fresh bitmap", len(visited[1] & visited[2]) >= 50)
    return case


# ----------------------------------------------------------------------------
# Case: high_ids
# ----------------------------------------------------------------------------

def case_high_ids():
    # The vector region starts 0x3FFF_FF00 below 2^40, so IDs from 0x7FFFFE up wrap.
    case = Case("high_ids", 1010, 0xFF3F_FFFF, 0xFFC0_0001)
    rng = case.random
    edge = [0xFFFFFF, 0x000000, 0x7FFFFD, 0x7FFFFE, 0x7FFFFF, 0x800000, 0xF00000]
    ids = edge + distinct_ids(rng, 480, lambda rng: 0xF00000 | rng.randrange(1 << 20), edge)
    ids += distinct_ids(rng, 512 - len(ids), lambda rng: rng.randrange(0x800000), ids)
    rng.shuffle(ids)
    random_graph(case, ids, 26, 32)
    for node_id in edge:
        for other in rng.sample(ids, 12):
            case.lists[other][rng.randrange(32)] = valid_word(node_id)

    case.table = random_table(rng)
    for entry, hop_limit in ((0xFFFFFF, 30), (rng.choice(ids), 26), (0x7FFFFE, 28), (rng.choice(ids), 24)):
        case.queries.append(Query(entry, hop_limit, random_values(rng)))

    results = case.evaluate()
    issued = set(query.entry for query in case.queries)
    issued.update(node for hop in all_hops(results) for node in hop.vectors)
    wrapped = [node for node in issued if (case.vector_base << 8) + model.NODE_BYTES * node >> 40]
    collisions = [set(pair) for hop in all_hops(results) for pair in hop.collisions]
    case.claim("vector reads that wrap past 2^40 (%d) and reads that do not (%d)" %
               (len(wrapped), len(issued) - len(wrapped)), wrapped and len(wrapped) < len(issued))
    case.claim("ID 0x7FFFFE read at address 0", model.node_address(case.vector_base, 0x7FFFFE) == 0
               and 0x7FFFFE in issued)
    case.claim("IDs 0 and 0xFFFFFF share index 0 and one of them is dropped", {0, 0xFFFFFF} in collisions)
    case.claim("most IDs have bits 23:20 set", sum(1 for node in ids if node >> 20 == 0xF) >= 480)
    case.claim("no AXI error", not any(search.error for search in searches(results)))
    return case


# ----------------------------------------------------------------------------
# Case: id_ties
# ----------------------------------------------------------------------------

def tie_values(rng):
    """Query values that fold to weight 0 under any scale, so every node
    scores the bias alone and the beam ranks by node ID."""
    return [rng.randint(-7, 7) for _ in range(128)]


def case_id_ties():
    case = Case("id_ties", 1111, 0x0020_0000, 0x00A0_0000)
    rng = case.random

    # Offsets of every bit length, so that pairs of IDs first differ at every bit.
    # Each node lists one private node of a lower ID (bit 23 clear), which
    # enters the results once its owner is expanded.
    def offset(rng):
        return rng.getrandbits(rng.randint(0, 23))

    owners = [0x800000 | node_id for node_id in distinct_ids(rng, 512, offset)]
    private = distinct_ids(rng, 512, offset)
    for node_id, low in zip(owners, private):
        neighbors = random_neighbors(rng, node_id, owners, 31) + [low]
        rng.shuffle(neighbors)
        case.add_node(node_id, [valid_word(other) for other in neighbors], random_codes(rng))
    for low in private:
        case.add_node(low, place_words(rng, []), random_codes(rng))

    case.table = random_table(rng)
    for hop_limit in (4, 7, 10, 13, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 60):
        case.queries.append(Query(rng.choice(owners), hop_limit, tie_values(rng)))

    results = case.evaluate()
    found = searches(results)
    case.claim("every weight folds to 0 and the bias is not 0",
               all(not any(result.weights) and result.bias != 0 for result in results))
    case.claim("every query scores all its nodes equal",
               all(len(set(search.trace.scores)) == 1 for search in found))
    case.claim("results in ID order with 16 valid entries",
               all(len(search.entries) >= 16 and
                   [entry.node_id for entry in search.entries] == sorted(entry.node_id for entry in search.entries)
                   for search in found))
    case.claim("the hop limit stops some searches and others end by themselves",
               any(search.hop_limit for search in found) and not all(search.hop_limit for search in found))
    case.claim("private nodes reach the results", all(
        any(entry.node_id < 0x800000 for entry in search.entries[:16]) for search in found))
    return case


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def query_summary(index, query, result):
    lines = ["query %d: entry %06x, hop limit %d, length %d, table %d" %
             (index, query.entry, query.hop_limit, query.length, query.table_select)]
    if result.rejected:
        lines.append("  rejected frame, no search (beats sent: %d)" % len(query.sent()))
        return lines

    search = result.search
    trace = search.trace
    hops = trace.hops
    vector_errors = sum(len(hop.failed) for hop in hops) + trace.entry_error
    lines.append("  hops %d, vectors issued %d, scored %d, hops without vectors %d" %
                 (len(hops), sum(len(hop.vectors) for hop in hops) + 1, len(trace.scores),
                  sum(1 for hop in hops if not hop.vectors)))
    lines.append("  vector errors %d, list errors %d, flags error %d hop_limit %d, valid results %d" %
                 (vector_errors, sum(1 for hop in hops if hop.list_error), search.error, search.hop_limit,
                  min(model.RESULT_BEATS, len(search.entries))))
    lines.append("  invalid words %d, dropped as visited %d, repeated %d, collisions %d, same-row pairs %d" %
                 (sum(hop.invalid_words for hop in hops), sum(hop.dropped_visited for hop in hops),
                  sum(hop.repeated for hop in hops), sum(len(hop.collisions) for hop in hops),
                  sum(hop.same_row_pairs for hop in hops)))
    lines.append("  most beam entries %d, evictions %d, drops %d, boundary ties %d, expansion ties %d" %
                 (trace.most_entries, trace.evictions, trace.drops, trace.boundary_ties, trace.expand_ties))
    return lines


def summary_text(case):
    lines = []
    for index, (query, result) in enumerate(zip(case.queries, case.results)):
        lines.extend(query_summary(index, query, result))
    histogram = {}
    for hop in all_hops(case.results):
        histogram[len(hop.vectors)] = histogram.get(len(hop.vectors), 0) + 1
    lines.append("hops by vectors issued: " + " ".join("%d:%d" % (size, histogram[size]) for size in sorted(histogram)))
    narrower, wider = model.BEAM_WIDTH - 1, model.BEAM_WIDTH + 1
    lines.append("queries whose results change at beam width %d: %s, at %d: %s" %
                 (narrower, " ".join(map(str, case.width_sensitive(narrower))) or "none",
                  wider, " ".join(map(str, case.width_sensitive(wider))) or "none"))
    lines.extend(case.notes)
    for text, holds in case.claims:
        lines.append("%s: %s" % ("holds" if holds else "MISSED", text))
    return lines


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(folder, name, header, lines):
    with open(os.path.join(folder, name), "w") as file:
        file.write(header + "\n")
        for line in lines:
            file.write(line + "\n")


def write_case(case, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    header = "// generated by model/generate_cases.py (seed %d), do not edit" % case.seed

    words = [len(case.ids), case.graph_base, case.vector_base, len(case.queries), len(case.errors)]
    words.extend((0x80000000 if is_list else 0) | node_id for is_list, node_id in case.errors)
    for query in case.queries:
        words.extend([query.entry, query.hop_limit, query.length, query.table_select])
    write_lines(folder, "case.hex", header, ["%08x" % word for word in words])

    write_lines(folder, "table.hex", header, ["%08x" % row for row in case.table])
    write_lines(folder, "table2.hex", header, ["%08x" % row for row in (case.table2 or case.table)])
    write_lines(folder, "ids.hex", header, ["%06x" % node_id for node_id in case.ids])
    graph = []
    vectors = []
    for node_id in case.ids:
        graph.extend("%064x" % beat for beat in model.list_beats(case.lists[node_id]))
        vectors.extend("%064x" % beat for beat in model.vector_beats(case.codes[node_id]))
    write_lines(folder, "graph.hex", header, graph)
    write_lines(folder, "vectors.hex", header, vectors)
    write_lines(folder, "queries.hex", header, ["%016x" % beat for query in case.queries for beat in query.beats])
    write_lines(folder, "expected.hex", header,
                ["%016x" % beat for result in case.results for beat in result.beats])
    write_lines(folder, "summary.txt", header, summary_text(case))


def check_format(case):
    assert 256 <= len(case.ids) <= 4096 and len(set(case.ids)) == len(case.ids), case.name
    assert all(node_id < ALL_IDS for node_id in case.ids), case.name
    assert 1 <= len(case.queries) <= 16 and len(case.errors) <= 16, case.name
    assert len(case.table) == 128 and (case.table2 is None or len(case.table2) == 128), case.name
    for query in case.queries:
        assert 0 <= query.length <= 40 and len(query.beats) == FRAME_LINES, case.name
        assert query.hop_limit <= 0xFFFF and query.entry < ALL_IDS and query.table_select in (0, 1), case.name
    assert len(case.results) == len(case.queries), case.name


CASE_BUILDERS = [case_basic, case_workload, case_throughput, case_collisions, case_ties, case_saturation,
                 case_small_beam, case_errors, case_frames, case_table_writes, case_high_ids, case_id_ties]


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases and their expected results.")
    parser.add_argument("--out", default=CASES, help="folder that receives one folder per case")
    parser.add_argument("names", nargs="*", help="cases to write, all when none is given")
    arguments = parser.parse_args()

    known = [builder.__name__[len("case_"):] for builder in CASE_BUILDERS]
    unknown = [name for name in arguments.names if name not in known]
    if unknown:
        print("unknown case: %s (known: %s)" % (" ".join(unknown), " ".join(known)))
        return 2

    missed = 0
    for builder, name in zip(CASE_BUILDERS, known):
        if arguments.names and name not in arguments.names:
            continue
        case = builder()
        check_format(case)
        write_case(case, arguments.out)
        hops = all_hops(case.results)
        case_missed = sum(1 for _, holds in case.claims if not holds)
        print("%-13s %5d nodes %3d queries %4d hops %6d vectors %3d claims %s" %
              (case.name, len(case.ids), len(case.queries), len(hops),
               sum(len(hop.vectors) for hop in hops) + len(searches(case.results)),
               len(case.claims), "%d MISSED" % case_missed if case_missed else "hold"))
        for text, holds in case.claims:
            if not holds:
                print("    MISSED: " + text)
        missed += case_missed
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
