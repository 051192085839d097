# ---------------------------------------------------------------------------
# cxp_model.py  Reference model of the Chaldene-CXP proxy
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

# Line address fields
SETS = 2048
WAYS = 8


def slice_of(line):
    return line & 0x3


def bank_of(line):
    return (line >> 2) & 0x1


def set_of(line):
    return line & 0x7FF


def tag_of(line):
    return (line >> 11) & 0x1FFFFFFF


def line_of(tag, set_index):
    return (tag << 11) | set_index


# Way and message codes
INVALID, SHARED, EXCLUSIVE = 0, 1, 2
FILL_SHARED, FILL_EXCLUSIVE, EVICT, DOWNGRADE = 0, 1, 2, 3
TX_SNOOP, TX_BACK_INVALIDATE = 1, 2
RX_ANSWER, RX_ACK = 1, 2

# Register map
ID_VALUE = 0x43585001
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_RX_ERROR_COUNT = 0x00C
REG_SNOOP_COUNT = 0x010
REG_LOCAL_COUNT = 0x014
REG_FORWARD_COUNT = 0x018
REG_FILL_COUNT = 0x01C
REG_BACK_INV_COUNT = 0x020
REGISTERS = (REG_ID, REG_CTRL, REG_STATUS, REG_RX_ERROR_COUNT, REG_SNOOP_COUNT,
             REG_LOCAL_COUNT, REG_FORWARD_COUNT, REG_FILL_COUNT,
             REG_BACK_INV_COUNT)

OKAY, ERROR = 0, 1

# Eviction-buffer entry states as seen from the link.  An entry is held
# while the chiplet has not answered the message that made it, racing while
# the answer may or may not have been processed, and freed after that.
HELD, RACING, FREED = "held", "racing", "freed"

# Snoop outcomes
LOCAL, FORWARD, EITHER = 0, 1, 2


@dataclass
class Way:
    tag: int = 0
    state: int = INVALID
    nru: int = 0

    def word(self):
        return (self.nru << 31) | (self.state << 29) | self.tag


@dataclass
class EvictionEntry:
    line: int
    kind: str
    state: str


@dataclass
class TrackerEntry:
    kind: int
    line: int
    inv: int
    eviction: object = None
    txn: int = 0
    src: int = 0


@dataclass
class SnoopResult:
    outcome: int
    tag_hit: bool
    eviction: object = None


@dataclass
class FillResult:
    way: object
    victim: object = None
    eviction: object = None


@dataclass
class LinkMessage:
    kind: int
    line: int
    optional: bool = False


@dataclass
class Counters:
    rx_error: int = 0
    snoop: int = 0
    local: int = 0
    forward: int = 0
    fill: int = 0
    back_inv: int = 0


class Proxy:
    """Tags, eviction buffers, tracker and registers, applied in acceptance order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.eviction = []
        self.tracker = {}
        self.forward_all = 0
        self.hold_acks = False
        self.link_fatal = 0
        self.rx_error = 0
        self.rx_error_entry = 0
        self.counters = Counters()
        self.link = []

    # Lookup

    def lookup(self, line):
        ways = self.sets[set_of(line)]
        for index, way in enumerate(ways):
            if way.state != INVALID and way.tag == tag_of(line):
                return index
        return None

    def live_entries(self, line):
        return [entry for entry in self.eviction
                if entry.line == line and entry.state != FREED]

    def new_entry(self, line, kind):
        entry = EvictionEntry(line, kind, HELD if self.hold_acks else RACING)
        self.eviction.append(entry)
        return entry

    # Snoop requests

    def snoop(self, line, inv):
        self.counters.snoop += 1
        way = self.lookup(line)
        if way is not None:
            ways = self.sets[set_of(line)]
            entry = None
            if inv:
                ways[way].state = INVALID
                entry = self.new_entry(line, "snoop")
            elif ways[way].state == EXCLUSIVE:
                ways[way].state = SHARED
            self.counters.forward += 1
            self.link.append(LinkMessage(TX_SNOOP, line))
            return SnoopResult(FORWARD, True, entry)

        states = [entry.state for entry in self.live_entries(line)]
        if self.forward_all or HELD in states:
            outcome = FORWARD
        elif RACING in states:
            outcome = EITHER
        else:
            outcome = LOCAL
        if outcome == LOCAL:
            self.counters.local += 1
        elif outcome == FORWARD:
            self.counters.forward += 1
        if outcome != LOCAL:
            self.link.append(LinkMessage(TX_SNOOP, line, outcome == EITHER))
        return SnoopResult(outcome, False)

    # Fill notices

    def fill(self, line, kind):
        self.counters.fill += 1
        ways = self.sets[set_of(line)]
        way = self.lookup(line)

        if kind == EVICT:
            if way is not None:
                ways[way] = Way()
            return FillResult(way)
        if kind == DOWNGRADE:
            if way is not None:
                ways[way].state = SHARED
            return FillResult(way)

        state = SHARED if kind == FILL_SHARED else EXCLUSIVE
        result = FillResult(way)
        if way is None:
            free = [index for index, item in enumerate(ways) if item.state == INVALID]
            if free:
                way = free[0]
            else:
                clear = [index for index, item in enumerate(ways) if not item.nru]
                way = clear[0] if clear else 0
                result.victim = line_of(ways[way].tag, set_of(line))
                result.eviction = self.new_entry(result.victim, "victim")
                self.counters.back_inv += 1
                self.link.append(LinkMessage(TX_BACK_INVALIDATE, result.victim))
            result.way = way
            ways[way].tag = tag_of(line)
        ways[way].state = state
        ways[way].nru = 1
        if all(item.nru for item in ways):
            for index, item in enumerate(ways):
                if index != way:
                    item.nru = 0
        return result

    # Link answers, as the chiplet sends them and as the tracker takes them

    def release(self):
        self.hold_acks = False
        for entry in self.eviction:
            if entry.state == HELD:
                entry.state = RACING

    def drain(self):
        for entry in self.eviction:
            if entry.state == RACING:
                entry.state = FREED
        self.eviction = [entry for entry in self.eviction if entry.state != FREED]

    def send(self, number, kind, line, inv, eviction=None, txn=0, src=0):
        if number in self.tracker:
            raise ValueError("tracker entry %d is in use" % number)
        self.tracker[number] = TrackerEntry(kind, line, inv, eviction, txn, src)

    def receive(self, kind, number, state=0):
        """Returns ('response', txn, src, state), ('ack', None) or ('dropped', number)."""
        entry = self.tracker.get(number)
        valid = (entry is not None and kind in (RX_ANSWER, RX_ACK)
                 and (kind == RX_ANSWER) == (entry.kind == TX_SNOOP))
        if not valid:
            if not self.rx_error:
                self.rx_error_entry = number
            self.rx_error = 1
            self.counters.rx_error = (self.counters.rx_error + 1) & 0xFFFFFFFF
            return ("dropped", number)
        del self.tracker[number]
        if entry.eviction is not None:
            entry.eviction.state = FREED
            self.eviction.remove(entry.eviction)
        if kind == RX_ANSWER:
            return ("response", entry.txn, entry.src, state)
        return ("ack", None)

    # AHB-Lite registers

    def status(self, init_done=1, link_active=1):
        return (init_done | (link_active << 1) | (self.link_fatal << 2)
                | (self.rx_error << 3) | (self.rx_error_entry << 8))

    def ahb_read(self, address, size=2):
        if size != 2 or address not in REGISTERS:
            return ERROR, None
        counters = self.counters
        value = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.forward_all,
            REG_STATUS: self.status(),
            REG_RX_ERROR_COUNT: counters.rx_error,
            REG_SNOOP_COUNT: counters.snoop,
            REG_LOCAL_COUNT: counters.local,
            REG_FORWARD_COUNT: counters.forward,
            REG_FILL_COUNT: counters.fill,
            REG_BACK_INV_COUNT: counters.back_inv,
        }[address]
        return OKAY, value & 0xFFFFFFFF

    def ahb_write(self, address, data, size=2):
        if size != 2 or address not in REGISTERS:
            return ERROR
        if address == REG_CTRL:
            self.forward_all = data & 1
        elif address == REG_STATUS and data & 0x8:
            self.rx_error = 0
            self.rx_error_entry = 0
        return OKAY


# Link order

def link_stream(kind, line):
    """Messages of one stream reach the link in the order of their lookups.

    A slice sends forwarded snoops from its forward FIFO and back-invalidates
    from its back-invalidate queue, and its two banks issue independently, so
    a stream is one kind from one bank of one slice. Streams interleave
    freely: a back-invalidate and a forwarded snoop to one line may reach the
    link in either order.
    """
    return (slice_of(line), bank_of(line), kind)


def check_link(expected, observed, complete=True):
    """Raises AssertionError when the link messages break the order rule.

    expected is Proxy.link, in acceptance order; observed is a list of
    (kind, line) pairs in link order. An optional message (a snoop that
    races an answer) may be missing. With complete set, every message that
    is not optional must have been seen.
    """
    streams = {}
    for message in expected:
        streams.setdefault(link_stream(message.kind, message.line), []).append(message)

    # Each stream keeps every position that the messages so far can have
    # reached, because an optional snoop and a later one to the same line
    # cannot be told apart.
    reached = {key: {0} for key in streams}
    for index, (kind, line) in enumerate(observed):
        key = link_stream(kind, line)
        pending = streams.get(key, [])
        following = set()
        for position in reached.get(key, {0}):
            while position < len(pending):
                if pending[position].line == line:
                    following.add(position + 1)
                if not pending[position].optional:
                    break
                position += 1
        assert following, (
            "link message %d: kind %d line %x out of order or unexpected in slice %d bank %d"
            % (index, kind, line, key[0], key[1]))
        reached[key] = following

    if complete:
        for key, pending in streams.items():
            assert any(all(message.optional for message in pending[position:])
                       for position in reached[key]), (
                "slice %d bank %d kind %d: a message never reached the link" % key)


# Directed cases, as the testbench plays them

OP_SNOOP, OP_FILL, OP_DRAIN, OP_HOLD, OP_RELEASE, OP_WAIT, OP_CTRL, OP_END = 1, 2, 4, 5, 6, 7, 9, 15
EXPECT_NONE = 3


@dataclass
class Op:
    code: int
    line: int = 0
    arg: int = 0
    gap: int = 0
    same_cycle: int = 0
    expect: int = EXPECT_NONE
    victim: int = 0
    victim_valid: int = 0
    count: int = 0

    def word(self):
        return ((self.code & 0xF)
                | (self.gap & 0xF) << 4
                | (self.arg & 0x3) << 8
                | (self.same_cycle & 1) << 11
                | (self.expect & 0x3) << 12
                | (self.victim_valid & 1) << 14
                | (self.line & (2**40 - 1)) << 16
                | (self.victim & (2**40 - 1)) << 56
                | (self.count & 0xFFFF) << 96)


def expect(ops, proxy=None):
    """Fills in the expected outcome of every op, in acceptance order."""
    proxy = proxy or Proxy()
    for op in ops:
        if op.code == OP_SNOOP:
            op.expect = proxy.snoop(op.line, op.arg & 1).outcome
        elif op.code == OP_FILL:
            result = proxy.fill(op.line, op.arg)
            op.victim_valid = int(result.victim is not None)
            op.victim = result.victim or 0
        elif op.code == OP_HOLD:
            proxy.hold_acks = True
        elif op.code == OP_RELEASE:
            proxy.release()
        elif op.code == OP_DRAIN:
            proxy.drain()
        elif op.code == OP_CTRL:
            proxy.forward_all = op.arg & 1
    return ops


def check(ops, observed):
    """Raises AssertionError when an observed outcome is outside the expected set."""
    for index, (op, seen) in enumerate(zip(ops, observed)):
        if op.code == OP_SNOOP:
            allowed = {LOCAL, FORWARD} if op.expect == EITHER else {op.expect}
            assert seen in allowed, "op %d: snoop %x outcome %s, expected %s" % (
                index, op.line, seen, op.expect)
        elif op.code == OP_FILL:
            victim = op.victim if op.victim_valid else None
            assert seen == victim, "op %d: fill %x victim %s, expected %s" % (
                index, op.line, seen, victim)
