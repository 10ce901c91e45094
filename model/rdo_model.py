# Cuero-RDO reference model

import math

LANES = 8
LOCAL_IDS = 4
ENGINE_IDS = LANES * LOCAL_IDS
ROUNDS = 4
ORDER_DEPTH = 64
SETS = 8
ROWS_PER_SET = 32
ROWS_PER_PAGE = 8
STORE_ROWS = SETS * ROWS_PER_SET
LEVELS = 16
LEVEL_BITS = 12
RATE_BITS = 27
RATE_MAX = (1 << RATE_BITS) - 1
PROB_ONE = 4096
PROB_MAX = 4095
COUNT_MAX = 255
SHIFT_SHORT = 4
SHIFT_LONG_EARLY = 5
SHIFT_LONG = 7
COUNT_EARLY = 32
INIT_WORD_RESET = 0x80080000

COST = [round(-math.log2((i + 0.5) / 64) * 256) for i in range(64)]

# Status bits
ROUND_ORDER = 0
STREAM_ORDER = 1
ROUND_FULL = 2
STREAM_FULL = 3
COMMIT_ENGINE = 4
COMMIT_ROUND = 5
COMMIT_RESULT = 6
SET_HAZARD = 7
INIT_REFUSED = 8


# Context word

def unpack_context(word):
    return (word >> 20) & 0xFFF, (word >> 8) & 0xFFF, word & 0xFF


def pack_context(p_short, p_long, count):
    return (p_short << 20) | (p_long << 8) | count


def update_context(word, bit):
    p_short, p_long, count = unpack_context(word)
    shift_long = SHIFT_LONG_EARLY if count < COUNT_EARLY else SHIFT_LONG
    if bit:
        p_short += (PROB_ONE - p_short) >> SHIFT_SHORT
        p_long += (PROB_ONE - p_long) >> shift_long
    else:
        p_short -= p_short >> SHIFT_SHORT
        p_long -= p_long >> shift_long
    return pack_context(p_short, p_long, min(count + 1, COUNT_MAX))


def price(word, bit):
    p_short, p_long, _ = unpack_context(word)
    p_mean = (p_short + p_long + 1) >> 1
    q = p_mean if bit else PROB_ONE - p_mean
    q = min(q, PROB_MAX)
    return COST[q >> 6]


def saturate(value):
    return min(value, RATE_MAX)


# Levels and binarization

def level_from_field(field):
    field &= (1 << LEVEL_BITS) - 1
    return field - (1 << LEVEL_BITS) if field >> (LEVEL_BITS - 1) else field


def pack_levels(levels):
    word = 0
    for k, level in enumerate(levels):
        word |= (level & ((1 << LEVEL_BITS) - 1)) << (LEVEL_BITS * k)
    return word


def unpack_levels(word):
    return [level_from_field(word >> (LEVEL_BITS * k)) for k in range(LEVELS)]


def binarize(levels):
    """Context-coded bins of one group as (value, context index) in coding order."""
    magnitude = [abs(level) for level in levels]
    bins = []
    greater1 = 0
    greater2 = 0
    for k in range(LEVELS):
        nz_prev = 1 if k > 0 and magnitude[k - 1] > 0 else 0
        a = magnitude[k]
        bins.append((int(a > 0), 8 * nz_prev + (k >> 1)))
        if a > 0:
            bins.append((int(a > 1), 16 + 4 * (k >> 3) + min(greater1, 3)))
            greater1 += int(a > 1)
        if a > 1:
            bins.append((int(a > 2), 24 + 4 * (k >> 3) + min(greater2, 3)))
            greater2 += int(a > 2)
    return bins


def exp_golomb_length(r):
    return 2 * ((r + 1).bit_length() - 1) + 1


def bypass_bits(levels):
    bits = 0
    for level in levels:
        a = abs(level)
        if a > 0:
            bits += 1
        if a > 2:
            bits += exp_golomb_length(a - 3)
    return bits


def price_group(page, levels, rate=0):
    """Price one group against a page of 32 context words, updating the page in place."""
    rate = saturate(rate + 256 * bypass_bits(levels))
    bins = binarize(levels)
    for bit, index in bins:
        rate = saturate(rate + price(page[index], bit))
        page[index] = update_context(page[index], bit)
    return rate, len(bins)


def price_candidate(page, groups):
    """Rate and bin count of a candidate, with the page updated in place."""
    rate = 0
    bins = 0
    for levels in groups:
        rate, count = price_group(page, levels, rate)
        bins += count
    return rate, bins


# Tag, rate word and commit command

def make_tag(first, last, stream, src_set, page, round_, opaque=0):
    return ((first & 1) << 31) | ((last & 1) << 30) | ((stream & 31) << 25) | \
        ((src_set & 3) << 23) | ((page & 3) << 21) | ((round_ & 3) << 19) | (opaque & 0x7FFFF)


def split_tag(tag):
    return {
        "first": (tag >> 31) & 1,
        "last": (tag >> 30) & 1,
        "stream": (tag >> 25) & 31,
        "src_set": (tag >> 23) & 3,
        "page": (tag >> 21) & 3,
        "round": (tag >> 19) & 3,
        "opaque": tag & 0x7FFFF,
    }


def rate_word(tag, engine, rate):
    return (tag << 32) | ((engine & 31) << 27) | (rate & RATE_MAX)


def make_command(kind, round_, engine, target_set, src_set, page):
    return ((kind & 1) << 15) | ((round_ & 3) << 13) | ((engine & 31) << 8) | \
        ((target_set & 3) << 6) | ((src_set & 3) << 4) | ((page & 3) << 2)


def split_command(command):
    return {
        "kind": (command >> 15) & 1,
        "round": (command >> 13) & 3,
        "engine": (command >> 8) & 31,
        "target_set": (command >> 6) & 3,
        "src_set": (command >> 4) & 3,
        "page": (command >> 2) & 3,
    }


# Context store

class Store:
    """One engine's store of 256 rows of four context words; None marks a word never written."""

    def __init__(self):
        self.rows = [[None] * 4 for _ in range(STORE_ROWS)]

    def read_page(self, set_, page):
        words = []
        for row in range(ROWS_PER_PAGE):
            words.extend(self.rows[set_ * ROWS_PER_SET + page * ROWS_PER_PAGE + row])
        return words

    def write_page(self, set_, page, words):
        for row in range(ROWS_PER_PAGE):
            self.rows[set_ * ROWS_PER_SET + page * ROWS_PER_PAGE + row] = list(words[4 * row:4 * row + 4])

    def row(self, set_, row):
        return list(self.rows[set_ * ROWS_PER_SET + row])

    def write_row(self, set_, row, words):
        self.rows[set_ * ROWS_PER_SET + row] = list(words)


class Candidate:
    def __init__(self, number, engine, tag):
        fields = split_tag(tag)
        self.number = number
        self.engine = engine
        self.stream = fields["stream"]
        self.round = fields["round"]
        self.src_set = fields["src_set"]
        self.page = fields["page"]
        self.first_tag = tag
        self.last_tag = None
        self.groups = []
        self.rate = 0
        self.bins = 0
        self.words = None
        self.finished = False
        self.first_group = None
        self.reference = None
        self.expected = None
        self.round_id = 0
        self.open_beside = []


class Block:
    """Functional model of cuero_rdo, stepped in the dispatcher's order.

    Every call stands for one event at the head of the dispatcher: a group leaving the
    skid buffer, or a commit, release or init being taken.  Timing enters only through
    the credit and order-queue callbacks, which say whether an engine can take a group.
    """

    def __init__(self, engines_per_lane=4):
        self.engines_per_lane = engines_per_lane
        self.stores = {engine: Store() for engine in range(ENGINE_IDS) if self.exists(engine)}
        self.init_word = INIT_WORD_RESET
        self.status = 0
        self.rates = []
        self.reset()

    def exists(self, engine):
        return 0 <= engine < ENGINE_IDS and engine % LOCAL_IDS < self.engines_per_lane

    @property
    def engines(self):
        return LANES * self.engines_per_lane

    def reset(self):
        """Reset of the clk domain: tables, status bits 0 to 7 and counters clear, stores stay."""
        self.streams = {}
        self.open_engine = {}
        self.results = {engine: set() for engine in self.stores}
        self.by_engine_round = {}
        self.undecided = set()
        self.current = None
        self.round_count = [0] * ROUNDS
        self.round_src = [set() for _ in range(ROUNDS)]
        self.round_id = [0] * ROUNDS
        self.rounds_started = 0
        self.pointer = 0
        self.status &= 1 << INIT_REFUSED
        self.candidates = []

    def flag(self, bit):
        self.status |= 1 << bit

    # Groups

    def classify(self, tag):
        """Breach check of a group; returns the status bit of the breach, 'wait' or None."""
        fields = split_tag(tag)
        round_ = fields["round"]
        stream = fields["stream"]
        if fields["first"]:
            if self.current is not None and round_ not in (self.current, (self.current + 1) % ROUNDS):
                return ROUND_ORDER
            starts = self.current is None or round_ != self.current
            if not starts and round_ not in self.undecided:
                return ROUND_ORDER
            # A new round while a candidate is open would leave that candidate unable to close
            if starts and self.streams:
                return ROUND_ORDER
            if starts and round_ in self.undecided:
                return "wait"
            if stream in self.streams:
                return STREAM_ORDER
            count = 0 if starts else self.round_count[round_]
            if count >= self.engines:
                return ROUND_FULL
            if len(self.streams) >= self.engines:
                return STREAM_FULL
            return None
        if self.current is None or round_ != self.current:
            return ROUND_ORDER
        if stream not in self.streams:
            return STREAM_ORDER
        if self.streams[stream].round != round_:
            return ROUND_ORDER
        return None

    def eligible(self, engine, round_, credit):
        return (self.exists(engine) and engine not in self.open_engine and credit(engine)
                and round_ not in self.results[engine])

    def choose(self, round_, credit):
        for step in range(ENGINE_IDS):
            engine = (self.pointer + step) % ENGINE_IDS
            if self.eligible(engine, round_, credit):
                return engine
        return None

    def group(self, tag, levels, credit=lambda engine: True, order_free=True):
        """Offer the skid-buffer head; returns ('drop', bit), ('wait', why) or ('go', engine)."""
        breach = self.classify(tag)
        if breach == "wait":
            return ("wait", "round")
        if breach is not None:
            self.flag(breach)
            return ("drop", breach)
        fields = split_tag(tag)
        if fields["first"]:
            engine = self.choose(fields["round"], credit)
            if engine is None:
                return ("wait", "engine")
        else:
            candidate = self.streams[fields["stream"]]
            engine = candidate.engine
            if not credit(engine):
                return ("wait", "credit")
        if fields["last"] and not order_free:
            return ("wait", "order")
        self.dispatch(tag, levels, engine)
        return ("go", engine)

    def dispatch(self, tag, levels, engine):
        fields = split_tag(tag)
        if fields["first"]:
            round_ = fields["round"]
            if self.current is None or round_ != self.current:
                self.current = round_
                self.round_count[round_] = 0
                self.round_src[round_] = set()
                self.undecided.add(round_)
                self.rounds_started += 1
                self.round_id[round_] = self.rounds_started
            self.round_count[round_] += 1
            self.round_src[round_].add(fields["src_set"])
            self.results[engine].add(round_)
            self.pointer = (engine + 1) % ENGINE_IDS
            candidate = Candidate(len(self.candidates), engine, tag)
            candidate.round_id = self.round_id[round_]
            candidate.open_beside = list(self.open_engine.values())
            candidate.words = self.stores[engine].read_page(candidate.src_set, candidate.page)
            if None in candidate.words:
                raise ValueError(f"candidate {candidate.number} reads a context never written")
            self.candidates.append(candidate)
            self.by_engine_round[(engine, round_)] = candidate
            self.streams[fields["stream"]] = candidate
            self.open_engine[engine] = candidate
        candidate = self.streams[fields["stream"]]
        candidate.groups.append(levels)
        candidate.rate, bins = price_group(candidate.words, levels, candidate.rate)
        candidate.bins += bins
        if fields["last"]:
            candidate.last_tag = tag
            candidate.finished = True
            del self.streams[fields["stream"]]
            del self.open_engine[engine]
            self.stores[engine].write_page(SETS - ROUNDS + candidate.round, candidate.page, candidate.words)
            self.rates.append((candidate, rate_word(tag, engine, candidate.rate)))
        return candidate

    # Set operations

    def check_command(self, command):
        """Check a commit or release; returns the status bit that drops it, or None."""
        fields = split_command(command)
        if fields["kind"] and not self.exists(fields["engine"]):
            return COMMIT_ENGINE
        if fields["round"] not in self.undecided:
            return COMMIT_ROUND
        if fields["kind"]:
            if fields["round"] not in self.results[fields["engine"]]:
                return COMMIT_RESULT
            # The winner must be finished and named with its first group's set and page
            winner = self.by_engine_round[(fields["engine"], fields["round"])]
            if not winner.finished or (winner.src_set, winner.page) != (fields["src_set"], fields["page"]):
                return COMMIT_RESULT
        return None

    def hazard(self, command):
        fields = split_command(command)
        if fields["target_set"] == fields["src_set"]:
            return False
        others = [r for r in self.undecided if r != fields["round"]]
        return any(fields["target_set"] in self.round_src[r] for r in others)

    def command(self, command):
        """Take a commit or release; returns ('drop', bit), ('release', None) or ('commit', hazard)."""
        fields = split_command(command)
        breach = self.check_command(command)
        if breach is not None:
            self.flag(breach)
            return ("drop", breach)
        round_ = fields["round"]
        if not fields["kind"]:
            self.free_round(round_)
            return ("release", None)
        hazard = self.hazard(command)
        if hazard:
            self.flag(SET_HAZARD)
        self.apply_commit(fields)
        # The block frees the round at the retire, but a first group of that round number waits in the
        # skid buffer until then and blocks everything behind it, so freeing it here gives the same order.
        self.free_round(round_)
        return ("commit", hazard)

    def free_round(self, round_):
        self.undecided.discard(round_)
        for engine in self.results:
            self.results[engine].discard(round_)
            self.by_engine_round.pop((engine, round_), None)

    def apply_commit(self, fields):
        winner = self.stores[fields["engine"]]
        slot = SETS - ROUNDS + fields["round"]
        page = fields["page"]
        target = fields["target_set"]
        source = fields["src_set"]
        words = winner.read_page(slot, page)
        if target != source:
            for row in range(ROWS_PER_SET):
                if row // ROWS_PER_PAGE == page:
                    continue
                for store in self.stores.values():
                    store.write_row(target, row, store.row(source, row))
        for store in self.stores.values():
            store.write_page(target, page, words)

    def init(self, set_, word=None):
        """Init marker of one set; an undecided round that started from that set raises SET_HAZARD."""
        if any(set_ in self.round_src[r] for r in self.undecided):
            self.flag(SET_HAZARD)
        word = self.init_word if word is None else word
        for store in self.stores.values():
            for row in range(ROWS_PER_SET):
                store.write_row(set_, row, [word] * 4)

    def page_words(self, set_, page, engine=0):
        return self.stores[engine].read_page(set_, page)


class Timing:
    """Cycle counts at the ports, from the specification's cycle tables and the units' own tables.

    A count is the number of clk edges between the edge at which one event is sampled and the edge at
    which the next is sampled.  The tables define these counts only for an idle block, so they hold for
    lone candidates and lone set operations.
    """

    # Coefficient transfer to grp_valid at the lane pins, and dispatch decision to the lane pins
    COEF_TO_PIN = 3
    DECISION_TO_PIN = 2
    # First group at the lane pin to its first prefetch grant and its first bin in E1, idle engine
    PIN_TO_GRANT = 3
    PIN_TO_FIRST_E1 = 14
    E1_TO_E3 = 2
    # Rate path: last bin in E3 to lrate_valid, and lrate_valid to rate_valid
    E3_TO_LRATE = 3
    LRATE_TO_RATE = 2
    # Commit port: first cycle of commit_valid to commit_ready, and to the marker at the lane pins
    COMMIT_TO_READY = 4
    COMMIT_TO_PIN = 4
    # Marker at the lane pin to armed and clear, armed and clear to the retire at the lane pins
    MARKER_TO_ARMED = 3
    SOURCE_READ = 4
    ARMED_TO_RETIRE_PAGE = 24 + SOURCE_READ
    ARMED_TO_RETIRE_ALL = 72 + SOURCE_READ
    # Retire at the lane pin to the grant of a held prefetch
    RETIRE_TO_GRANT = 2
    # Retire at the lane pins to status_armed low at the lane outputs, and to the dispatch decision that
    # may use the freed round and table entry
    RETIRE_TO_ARMED_LOW = 3
    RETIRE_TO_DECISION = RETIRE_TO_ARMED_LOW + 4
    # INIT_CMD write transfer to the init marker at the lane pins, armed and clear to the retire
    INIT_TO_PIN = 4
    ARMED_TO_RETIRE_INIT = 36
    # CTRL write transfer that sets enable to the first coefficient transfer it allows
    ENABLE_TO_COEF = 2

    @property
    def e3_to_rate(self):
        return self.E3_TO_LRATE + self.LRATE_TO_RATE

    def lone_e3_offset(self, bins):
        """Coefficient transfer of a lone single-group candidate to its last bin in E3."""
        return self.COEF_TO_PIN + self.PIN_TO_FIRST_E1 + (bins - 1) + self.E1_TO_E3

    def lone_rate_delay(self, bins):
        """Coefficient transfer of a lone single-group candidate to its rate_valid."""
        return self.lone_e3_offset(bins) + self.e3_to_rate

    def commit_delay(self):
        """First cycle of commit_valid to commit_ready, with the dispatcher idle."""
        return self.COMMIT_TO_READY

    def retire_at_pins(self, all_pages):
        """First cycle of commit_valid to the retire at the lane pins, nothing else waiting."""
        steps = self.ARMED_TO_RETIRE_ALL if all_pages else self.ARMED_TO_RETIRE_PAGE
        return self.COMMIT_TO_PIN + self.MARKER_TO_ARMED + steps

    def held_rate_delay(self, bins, all_pages, group_after):
        """commit_valid to rate_valid of a lone candidate whose prefetch waits for that commit.

        group_after is the number of edges from the first cycle of commit_valid to the candidate's
        coefficient transfer.
        """
        released = self.retire_at_pins(all_pages) + self.RETIRE_TO_GRANT + self.PIN_TO_FIRST_E1 - self.PIN_TO_GRANT
        free = group_after + self.COEF_TO_PIN + self.PIN_TO_FIRST_E1
        return max(released, free) + (bins - 1) + self.E1_TO_E3 + self.e3_to_rate

    def init_held_rate_delay(self, bins):
        """INIT_CMD write transfer to rate_valid of a lone candidate whose prefetch waits for that init."""
        retire = self.INIT_TO_PIN + self.MARKER_TO_ARMED + self.ARMED_TO_RETIRE_INIT
        first = retire + self.RETIRE_TO_GRANT + self.PIN_TO_FIRST_E1 - self.PIN_TO_GRANT
        return first + (bins - 1) + self.E1_TO_E3 + self.e3_to_rate

    def reuse_rate_delay(self, bins, all_pages, group_after):
        """commit_valid to rate_valid of a single-group candidate of the committed round's number.

        The candidate is transferred group_after edges after the first cycle of commit_valid, and is
        dispatched at its own time or when the commit frees the round, whichever is later.
        """
        decision = max(group_after + self.COEF_TO_PIN - self.DECISION_TO_PIN,
                       self.retire_at_pins(all_pages) + self.RETIRE_TO_DECISION)
        return decision + self.DECISION_TO_PIN + self.PIN_TO_FIRST_E1 + (bins - 1) + self.E1_TO_E3 + self.e3_to_rate

    def fifth_rate_delay(self, bins, all_pages):
        """commit_valid to rate_valid of a fifth-round single-group candidate waiting in the skid buffer."""
        decision = self.retire_at_pins(all_pages) + self.RETIRE_TO_DECISION
        return decision + self.DECISION_TO_PIN + self.PIN_TO_FIRST_E1 + (bins - 1) + self.E1_TO_E3 + self.e3_to_rate
