# ============================================================================
# isiro_vse_model.py: bit-exact reference model of the search engine
# ============================================================================

BEAM_WIDTH = 24
RESULT_BEATS = 16
QUERY_BEATS = 32
BURST_BEATS = 4

ID_BITS = 24
ID_MASK = (1 << ID_BITS) - 1
ADDRESS_MASK = (1 << 40) - 1
NODE_BYTES = 128
REGION_BYTES = NODE_BYTES << ID_BITS

RESP_OKAY = 0
RESP_SLVERR = 2

FLAG_HOP_LIMIT = 1 << 26
FLAG_ERROR = 1 << 25
FLAG_VALID = 1 << 24


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def rne(value, shift):
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    if remainder > half:
        return floor + 1
    if remainder == half and floor & 1:
        return floor + 1
    return floor


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------------
# Weights, bias and score
# ----------------------------------------------------------------------------

def table_row_fields(row):
    scale = row & 0xFFFF
    offset = to_signed(row >> 16, 16)
    return scale, offset


def fold_weight(query_value, scale):
    return saturate(rne(query_value * scale, 20), 12)


def fold_weights(query, table):
    weights = []
    for value, row in zip(query, table):
        scale, _ = table_row_fields(row)
        weights.append(fold_weight(value, scale))
    return weights


def query_bias(query, table):
    total = 0
    for value, row in zip(query, table):
        _, offset = table_row_fields(row)
        total += value * offset
    return saturate(rne(total, 4), 32)


def score(codes, weights, bias):
    total = sum(weight * code for weight, code in zip(weights, codes))
    return saturate(total + bias, 32)


# ----------------------------------------------------------------------------
# Query frame
# ----------------------------------------------------------------------------

def frame_values(beats):
    values = []
    for beat in beats:
        for lane in range(4):
            values.append(to_signed(beat >> (16 * lane), 16))
    return values


def frame_beats(values):
    beats = []
    for k in range(0, len(values), 4):
        beat = 0
        for lane in range(4):
            beat |= (values[k + lane] & 0xFFFF) << (16 * lane)
        beats.append(beat)
    return beats


# ----------------------------------------------------------------------------
# Visited bitmap
# ----------------------------------------------------------------------------

def visited_index(node_id):
    node_id &= ID_MASK
    return (node_id ^ ((node_id >> 10) & 0x3FF0) ^ ((node_id >> 20) & 0xF)) & 0x3FFF


def bitmap_row(node_id):
    return visited_index(node_id) >> 6


def bitmap_bit(node_id):
    return visited_index(node_id) & 0x3F


class VisitedBitmap:
    def __init__(self):
        self.rows = [0] * 256
        self.owner = {}

    def test_and_set(self, node_id):
        row = bitmap_row(node_id)
        mask = 1 << bitmap_bit(node_id)
        was_set = bool(self.rows[row] & mask)
        self.rows[row] |= mask
        if not was_set:
            self.owner[visited_index(node_id)] = node_id
        return was_set

    def owner_of(self, node_id):
        return self.owner.get(visited_index(node_id))


# ----------------------------------------------------------------------------
# Memory
# ----------------------------------------------------------------------------

def pack_words(words, width):
    beat = 0
    for position, word in enumerate(words):
        beat |= word << (width * position)
    return beat


def unpack_words(beat, width, count):
    mask = (1 << width) - 1
    return [(beat >> (width * position)) & mask for position in range(count)]


def list_beats(words):
    return [pack_words(words[8 * b:8 * b + 8], 32) for b in range(BURST_BEATS)]


def vector_beats(codes):
    return [pack_words(codes[32 * b:32 * b + 32], 8) for b in range(BURST_BEATS)]


def node_address(base_register, node_id):
    return ((base_register << 8) + NODE_BYTES * node_id) & ADDRESS_MASK


def region_node(address, base_register):
    offset = (address - (base_register << 8)) & ADDRESS_MASK
    if offset % NODE_BYTES or offset >= REGION_BYTES:
        return None
    return offset // NODE_BYTES


class Memory:
    """Graph and vector regions decoded as the test cases define them.

    graph and vectors map a node ID to its four 256-bit beats. errors holds
    (is_list, node_id) pairs whose reads fail on beat (node_id mod 4).
    """

    def __init__(self, graph_base, vector_base, graph, vectors, errors=()):
        self.graph_base = graph_base
        self.vector_base = vector_base
        self.graph = graph
        self.vectors = vectors
        self.errors = set(errors)

    def read(self, address):
        failed = ([0] * BURST_BEATS, [RESP_SLVERR] * BURST_BEATS)

        node_id = region_node(address, self.graph_base)
        if node_id is not None:
            is_list = True
            content = self.graph
        else:
            node_id = region_node(address, self.vector_base)
            is_list = False
            content = self.vectors
        if node_id is None or node_id not in content:
            return failed

        responses = [RESP_OKAY] * BURST_BEATS
        if (is_list, node_id) in self.errors:
            responses[node_id % BURST_BEATS] = RESP_SLVERR
        return list(content[node_id]), responses


def burst_failed(responses):
    return any(response & 2 for response in responses)


# ----------------------------------------------------------------------------
# Beam
# ----------------------------------------------------------------------------

def ranks_above(first, second):
    """True when entry first (score, id) ranks above entry second."""
    if first[0] != second[0]:
        return first[0] > second[0]
    return first[1] < second[1]


class BeamEntry:
    def __init__(self, score_value, node_id):
        self.score = score_value
        self.node_id = node_id
        self.expanded = False

    def key(self):
        return (self.score, self.node_id)


class Beam:
    def __init__(self, width=BEAM_WIDTH):
        self.width = width
        self.entries = []

    def insert(self, score_value, node_id):
        """Insert in rank order. Returns the entry that fell out, the new entry
        itself when it was dropped, or None."""
        new = BeamEntry(score_value, node_id)
        position = len(self.entries)
        while position > 0 and ranks_above(new.key(), self.entries[position - 1].key()):
            position -= 1
        if position == self.width:
            return new
        self.entries.insert(position, new)
        if len(self.entries) > self.width:
            return self.entries.pop()
        return None

    def best_unexpanded(self):
        for entry in self.entries:
            if not entry.expanded:
                return entry
        return None

    def full(self):
        return len(self.entries) == self.width


# ----------------------------------------------------------------------------
# Search trace
# ----------------------------------------------------------------------------

class HopRecord:
    def __init__(self, node_id):
        self.node_id = node_id
        self.list_error = False
        self.valid_words = 0
        self.invalid_words = 0
        self.vectors = []
        self.failed = []
        self.dropped_visited = 0
        self.repeated = 0
        self.collisions = []
        self.same_row_pairs = 0


class SearchTrace:
    """Events of one search, kept only to describe what a test case covers."""

    def __init__(self):
        self.hops = []
        self.entry_error = False
        self.scores = []
        self.evictions = 0
        self.drops = 0
        self.boundary_ties = 0
        self.expand_ties = 0
        self.most_entries = 0


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, graph_base, vector_base, entry_id, hop_limit):
        self.graph_base = graph_base & 0xFFFFFFFF
        self.vector_base = vector_base & 0xFFFFFFFF
        self.entry_id = entry_id & ID_MASK
        self.hop_limit = hop_limit & 0xFFFF


class SearchResult:
    def __init__(self, entries, error, hop_limit, trace):
        self.entries = entries
        self.error = error
        self.hop_limit = hop_limit
        self.trace = trace


def fetch_vector(memory, config, node_id, weights, bias, beam, trace):
    """Read and score one vector. Returns False when the read failed."""
    beats, responses = memory.read(node_address(config.vector_base, node_id))
    if burst_failed(responses):
        return False

    codes = []
    for beat in beats:
        codes.extend(unpack_words(beat, 8, 32))
    value = score(codes, weights, bias)
    trace.scores.append(value)

    last = beam.entries[-1] if beam.full() else None
    removed = beam.insert(value, node_id)
    if removed is not None:
        if removed.node_id == node_id:
            trace.drops += 1
        else:
            trace.evictions += 1
        if last is not None and last.score == value:
            trace.boundary_ties += 1
    trace.most_entries = max(trace.most_entries, len(beam.entries))
    return True


def search(memory, config, weights, bias, width=BEAM_WIDTH):
    trace = SearchTrace()
    beam = Beam(width)
    bitmap = VisitedBitmap()
    error = False

    # entry node
    bitmap.test_and_set(config.entry_id)
    if not fetch_vector(memory, config, config.entry_id, weights, bias, beam, trace):
        error = True
        trace.entry_error = True

    expanded = 0
    while True:
        current = beam.best_unexpanded()
        if current is None:
            return SearchResult(beam.entries, error, False, trace)
        if expanded == config.hop_limit:
            return SearchResult(beam.entries, error, True, trace)

        # expand the best unexpanded entry
        current.expanded = True
        expanded += 1
        hop = HopRecord(current.node_id)
        trace.hops.append(hop)
        following = beam.best_unexpanded()
        if following is not None and following.score == current.score:
            trace.expand_ties += 1

        beats, responses = memory.read(node_address(config.graph_base, current.node_id))
        if burst_failed(responses):
            hop.list_error = True
            error = True
            continue
        words = []
        for beat in beats:
            words.extend(unpack_words(beat, 32, 8))

        # neighbor scan
        requests = []
        seen = set()
        previous_row = None
        for word in words:
            if not word >> 31:
                hop.invalid_words += 1
                continue
            hop.valid_words += 1
            neighbor = word & ID_MASK
            row = bitmap_row(neighbor)
            if row == previous_row:
                hop.same_row_pairs += 1
            previous_row = row
            if neighbor in seen:
                hop.repeated += 1
            seen.add(neighbor)
            owner = bitmap.owner_of(neighbor)
            if bitmap.test_and_set(neighbor):
                hop.dropped_visited += 1
                if owner != neighbor:
                    hop.collisions.append((neighbor, owner))
                continue
            requests.append(neighbor)

        # vectors of the hop, whose return order does not matter
        hop.vectors = requests
        for neighbor in requests:
            if not fetch_vector(memory, config, neighbor, weights, bias, beam, trace):
                hop.failed.append(neighbor)
                error = True


# ----------------------------------------------------------------------------
# Result stream
# ----------------------------------------------------------------------------

def result_beats(entries, error, hop_limit):
    flags = (FLAG_ERROR if error else 0) | (FLAG_HOP_LIMIT if hop_limit else 0)
    beats = []
    for rank in range(RESULT_BEATS):
        if rank < len(entries):
            entry = entries[rank]
            beats.append(((entry.score & 0xFFFFFFFF) << 32) | flags | FLAG_VALID | entry.node_id)
        else:
            beats.append(flags)
    return beats


class QueryResult:
    def __init__(self, beats, rejected, weights=None, bias=None, search_result=None):
        self.beats = beats
        self.rejected = rejected
        self.weights = weights
        self.bias = bias
        self.search = search_result


def run_query(memory, config, table, frame, width=BEAM_WIDTH):
    """frame is the list of 64-bit beats sent, query_last on the last one."""
    if len(frame) != QUERY_BEATS:
        return QueryResult(result_beats([], True, False), True)

    query = frame_values(frame)
    weights = fold_weights(query, table)
    bias = query_bias(query, table)
    result = search(memory, config, weights, bias, width)
    beats = result_beats(result.entries, result.error, result.hop_limit)
    return QueryResult(beats, False, weights, bias, result)
