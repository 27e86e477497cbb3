# ============================================================================
# ipsg_model.py : transaction-level reference model of Arabis-IPSG
# ============================================================================

from dataclasses import dataclass

WAYS = 4
BUCKETS = 256
PORTS = 52
MAX_MOVES = 8
DEFAULT_STASH_DEPTH = 11

# Command codes
INSERT = 1
DELETE = 2
RAW_WRITE = 3
READ_WAY = 4
READ_STASH = 5

# Result codes
NONE = 0
INSERTED = 1
STASHED = 2
UPDATED = 3
FULL = 4
DELETED = 5
NOT_FOUND = 6
BAD_ENTRY = 7
NO_OPERANDS = 8
DONE = 9
BAD_COMMAND = 10

RESULT_NAMES = {
    NONE: "NONE", INSERTED: "INSERTED", STASHED: "STASHED", UPDATED: "UPDATED",
    FULL: "FULL", DELETED: "DELETED", NOT_FOUND: "NOT_FOUND", BAD_ENTRY: "BAD_ENTRY",
    NO_OPERANDS: "NO_OPERANDS", DONE: "DONE", BAD_COMMAND: "BAD_COMMAND",
}

# Verdict sources
SOURCE_STASH = 4
SOURCE_IN_FLIGHT = 5
SOURCE_NONE = 7

# Register addresses
ADDR_ID = 0x000
ADDR_PARAMS = 0x001
ADDR_PORT_ENABLE_LO = 0x004
ADDR_PORT_ENABLE_HI = 0x005
ADDR_ENTRY_W0_LO = 0x008
ADDR_ENTRY_W0_HI = 0x009
ADDR_ENTRY_W1_LO = 0x00A
ADDR_ENTRY_W1_HI = 0x00B
ADDR_COMMAND = 0x00C
ADDR_STATUS = 0x00D
ADDR_PARITY_STATUS = 0x00E
ADDR_READ_W0_LO = 0x010
ADDR_READ_W1_HI = 0x013
ADDR_DENY_COUNT = 0x100

ID_VALUE = 0x49505347
PORT_ENABLE_LO_RESET = 0xFFFFFFFF
PORT_ENABLE_HI_RESET = 0x000FFFFF
COMMAND_MASK = 0x0000FF3F
STATUS_PARITY_SEEN = 1 << 16

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def parity(value):
    return bin(value).count("1") & 1


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def rotl8(value, places):
    return ((value << places) | (value >> (8 - places))) & 0xFF


# ----------------------------------------------------------------------------
# Hashes
# ----------------------------------------------------------------------------

def hash_vector(port, ipv4):
    return ((port & 0x3F) << 24) | ((ipv4 >> 8) & 0xFFFFFF)


def hash0(port, ipv4):
    x = hash_vector(port, ipv4)
    a, b, c, d = x & 0xFF, (x >> 8) & 0xFF, (x >> 16) & 0xFF, (x >> 24) & 0x3F
    return a ^ b ^ c ^ d


def hash1(port, ipv4):
    x = hash_vector(port, ipv4)
    a, b, c, d = x & 0xFF, (x >> 8) & 0xFF, (x >> 16) & 0xFF, (x >> 24) & 0x3F
    return rotl8(a, 1) ^ rotl8(b, 3) ^ rotl8(c, 5) ^ rotl8(d, 7)


# ----------------------------------------------------------------------------
# Keys, entries and verdicts
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Key:
    ipv4: int
    mac: int
    vlan: int
    port: int
    tag: int = 0

    def pack(self):
        return ((self.tag & 0x3FFF) << 98) | ((self.port & 0x3F) << 92) | \
               ((self.vlan & 0xFFF) << 80) | ((self.mac & (2**48 - 1)) << 32) | \
               (self.ipv4 & MASK32)

    @property
    def buckets(self):
        return hash0(self.port, self.ipv4), hash1(self.port, self.ipv4)


@dataclass(frozen=True)
class Entry:
    word0: int = 0
    word1: int = 0

    ipv4 = property(lambda self: bits(self.word0, 31, 0))
    port = property(lambda self: bits(self.word0, 37, 32))
    vlan = property(lambda self: bits(self.word0, 49, 38))
    prefix = property(lambda self: bits(self.word0, 53, 50))
    vlan_care = property(lambda self: bits(self.word0, 54, 54))
    valid = property(lambda self: bits(self.word0, 55, 55))
    mac = property(lambda self: bits(self.word1, 47, 0))
    mac_care = property(lambda self: bits(self.word1, 48, 48))
    priority = property(lambda self: bits(self.word1, 52, 49))
    action = property(lambda self: bits(self.word1, 53, 53))

    @property
    def bad(self):
        return parity(self.word0) == 1 or parity(self.word1) == 1

    @property
    def free(self):
        return not self.bad and not self.valid

    @property
    def prefix_bits(self):
        return 24 + min(self.prefix, 8)

    @property
    def buckets(self):
        return hash0(self.port, self.ipv4), hash1(self.port, self.ipv4)

    def words(self):
        return self.word0, self.word1

    def with_parity(self):
        w0 = self.word0 & ~(1 << 63)
        w1 = self.word1 & ~(1 << 63)
        return Entry(w0 | (parity(w0) << 63), w1 | (parity(w1) << 63))

    def __repr__(self):
        if self.word0 == 0 and self.word1 == 0:
            return "Entry(empty)"
        return ("Entry(%d.%d.%d.%d/%d port %d vlan %s mac %s prio %d %s%s%s)" % (
            self.ipv4 >> 24, (self.ipv4 >> 16) & 255, (self.ipv4 >> 8) & 255, self.ipv4 & 255,
            self.prefix_bits, self.port,
            ("%d" % self.vlan) if self.vlan_care else "*",
            ("%012x" % self.mac) if self.mac_care else "*",
            self.priority, "permit" if self.action else "deny",
            "" if self.valid else " invalid", " BAD" if self.bad else ""))


EMPTY = Entry(0, 0)


def make_entry(ipv4, port, prefix_length=32, vlan=None, mac=None, priority=0, permit=True):
    """Canonical valid entry with parity; vlan or mac of None is not compared."""
    word0 = (ipv4 & MASK32) | ((port & 0x3F) << 32) | (((prefix_length - 24) & 0xF) << 50) | (1 << 55)
    if vlan is not None:
        word0 |= ((vlan & 0xFFF) << 38) | (1 << 54)
    word1 = ((priority & 0xF) << 49) | ((1 if permit else 0) << 53)
    if mac is not None:
        word1 |= (mac & (2**48 - 1)) | (1 << 48)
    return canonical(Entry(word0, word1))


def operand_is_bad(entry):
    return entry.port >= PORTS or entry.prefix > 8


def canonical(entry):
    """Operand as insert and delete store and search it."""
    word0 = entry.word0
    word1 = entry.word1
    prefix_bits = 24 + min(bits(word0, 53, 50), 8)
    ipv4_mask = (MASK32 << (32 - prefix_bits)) & MASK32
    ipv4 = bits(word0, 31, 0) & ipv4_mask
    vlan_care = bits(word0, 54, 54)
    vlan = bits(word0, 49, 38) if vlan_care else 0
    w0 = ipv4 | (bits(word0, 37, 32) << 32) | (vlan << 38) | (bits(word0, 53, 50) << 50) | \
        (vlan_care << 54) | (1 << 55)
    mac_care = bits(word1, 48, 48)
    mac = bits(word1, 47, 0) if mac_care else 0
    w1 = mac | (mac_care << 48) | (bits(word1, 52, 49) << 49) | (bits(word1, 53, 53) << 53)
    return Entry(w0, w1).with_parity()


def exact_equal(stored, operand):
    return (stored.word0 & ((1 << 63) - 1)) == (operand.word0 & ((1 << 63) - 1)) and \
        (stored.word1 & ((1 << 49) - 1)) == (operand.word1 & ((1 << 49) - 1))


def masked_match(entry, key):
    if not entry.valid:
        return False
    if entry.port != key.port:
        return False
    shift = 32 - entry.prefix_bits
    if (entry.ipv4 >> shift) != (key.ipv4 >> shift):
        return False
    if entry.vlan_care and entry.vlan != key.vlan:
        return False
    if entry.mac_care and entry.mac != key.mac:
        return False
    return True


@dataclass(frozen=True)
class Verdict:
    permit: int
    hit: int
    parity_error: int
    source: int
    priority: int
    parity_free: bool = False     # the override rules leave parity_error open

    def pack(self, tag=0):
        return ((tag & 0x3FFF) << 10) | ((self.priority & 0xF) << 6) | ((self.source & 7) << 3) | \
            (self.parity_error << 2) | (self.hit << 1) | self.permit


# ----------------------------------------------------------------------------
# Table state seen by a lookup
# ----------------------------------------------------------------------------

class TableState:
    def __init__(self, stash_depth):
        self.ways = [[EMPTY] * BUCKETS for _ in range(WAYS)]
        self.stash = [EMPTY] * stash_depth
        self.in_flight = EMPTY
        self.port_enable = (1 << PORTS) - 1

    def copy(self):
        other = TableState.__new__(TableState)
        other.ways = [list(way) for way in self.ways]
        other.stash = list(self.stash)
        other.in_flight = self.in_flight
        other.port_enable = self.port_enable
        return other

    def candidates(self, port, ipv4):
        bucket0, bucket1 = hash0(port, ipv4), hash1(port, ipv4)
        return [(0, bucket0), (1, bucket0), (2, bucket1), (3, bucket1)]

    def lookup(self, key):
        places = self.candidates(key.port, key.ipv4)
        read = [self.ways[way][bucket] for way, bucket in places]
        parity_error = 1 if any(entry.bad for entry in read) else 0

        if key.port >= PORTS:
            return Verdict(0, 0, parity_error, SOURCE_NONE, 0, True)
        if not (self.port_enable >> key.port) & 1:
            return Verdict(1, 0, parity_error, SOURCE_NONE, 0, True)

        hits = []
        for source, entry in enumerate(read):
            if not entry.bad and masked_match(entry, key):
                hits.append((entry, source))
        for entry in self.stash:
            if masked_match(entry, key):
                hits.append((entry, SOURCE_STASH))
        if masked_match(self.in_flight, key):
            hits.append((self.in_flight, SOURCE_IN_FLIGHT))
        if not hits:
            return Verdict(0, 0, parity_error, SOURCE_NONE, 0)

        # Content decides the winner, the location only between equal contents.
        # Prefix fields 9 to 15 rank as /32, as they compare.
        entry, source = min(hits, key=lambda hit: (-hit[0].priority, hit[0].action,
                                                   -hit[0].prefix_bits, hit[1]))
        return Verdict(entry.action, 1, parity_error, source, entry.priority)

    def valid_entries(self):
        """Every valid entry with its place, for consistency checks."""
        found = []
        for way in range(WAYS):
            for bucket in range(BUCKETS):
                entry = self.ways[way][bucket]
                if entry.valid and not entry.bad:
                    found.append((entry, ("way", way, bucket)))
        for index, entry in enumerate(self.stash):
            if entry.valid:
                found.append((entry, ("stash", index)))
        if self.in_flight.valid:
            found.append((self.in_flight, ("in_flight",)))
        return found


# ----------------------------------------------------------------------------
# Block model: table, engine and registers
# ----------------------------------------------------------------------------

class IpsgModel:
    def __init__(self, stash_depth=DEFAULT_STASH_DEPTH):
        assert 8 <= stash_depth <= 16
        self.stash_depth = stash_depth
        self.reset()

    def reset(self):
        """Core reset followed by the table clear."""
        self.state = TableState(self.stash_depth)
        self.operands = [0, 0, 0, 0]
        self.operand_written = [False] * 4
        self.command = 0
        self.result = NONE
        self.moves = 0
        self.parity_seen = 0
        self.read_back = [0, 0, 0, 0]
        self.counters = [0] * PORTS
        self.pointer = 0
        self.trace = []
        self.events = []

    def clone(self):
        other = IpsgModel.__new__(IpsgModel)
        other.__dict__.update(self.__dict__)
        other.state = self.state.copy()
        other.operands = list(self.operands)
        other.operand_written = list(self.operand_written)
        other.read_back = list(self.read_back)
        other.counters = list(self.counters)
        other.trace = []
        other.events = []
        return other

    # Snapshots -------------------------------------------------------------

    def _snapshot(self):
        self.trace.append(self.state.copy())

    def _note_read(self, entries):
        if any(entry.bad for entry in entries):
            self.parity_seen = 1

    def _free_stash_index(self):
        for index, entry in enumerate(self.state.stash):
            if not entry.valid:
                return index
        return None

    def _pick(self, allowed, read):
        """First allowed way at or after the pointer that is not bad; the pointer then
        advances by one, whichever way was taken."""
        chosen = None
        for step in range(WAYS):
            way = (self.pointer + step) % WAYS
            if way in allowed and not read[way].bad:
                chosen = way
                break
        assert chosen is not None
        self.pointer = (self.pointer + 1) % WAYS
        return chosen

    def stash_in_use(self):
        return sum(1 for entry in self.state.stash if entry.valid)

    # Engine commands -------------------------------------------------------

    def _insert(self, operand):
        state = self.state
        places = state.candidates(operand.port, operand.ipv4)
        read = [state.ways[way][bucket] for way, bucket in places]
        self._note_read(read)

        # Update in place
        for way, bucket in places:
            entry = state.ways[way][bucket]
            if not entry.bad and exact_equal(entry, operand):
                state.ways[way][bucket] = operand
                self.events.append(("update", ("way", way, bucket), entry, operand))
                self._snapshot()
                return UPDATED, 0
        for index, entry in enumerate(state.stash):
            if entry.valid and exact_equal(entry, operand):
                state.stash[index] = operand
                self.events.append(("update", ("stash", index), entry, operand))
                self._snapshot()
                return UPDATED, 0

        # Free candidate
        for way, bucket in places:
            if state.ways[way][bucket].free:
                state.ways[way][bucket] = operand
                self.events.append(("place", ("way", way, bucket), operand))
                self._snapshot()
                return INSERTED, 0

        free_stash = self._free_stash_index()
        if free_stash is None:
            return FULL, 0
        if all(entry.bad for entry in read):
            state.stash[free_stash] = operand
            self.events.append(("place", ("stash", free_stash), operand))
            self._snapshot()
            return STASHED, 0

        # Move chain
        by_way = {way: state.ways[way][bucket] for way, bucket in places}
        way = self._pick({0, 1, 2, 3}, by_way)
        bucket = places[way][1]
        incoming = operand
        moves = 0
        while True:
            victim = state.ways[way][bucket]
            state.ways[way][bucket] = incoming
            state.in_flight = victim
            moves += 1
            self.events.append(("move", ("way", way, bucket), incoming, victim))
            self._snapshot()

            if way < 2:
                other = (2, 3)
                alternate = hash1(victim.port, victim.ipv4)
            else:
                other = (0, 1)
                alternate = hash0(victim.port, victim.ipv4)
            read = {other_way: state.ways[other_way][alternate] for other_way in other}
            self._note_read(read.values())

            for other_way in other:
                if read[other_way].free:
                    state.ways[other_way][alternate] = victim
                    state.in_flight = EMPTY
                    self.events.append(("place", ("way", other_way, alternate), victim))
                    self._snapshot()
                    return INSERTED, moves

            if moves < MAX_MOVES and any(not entry.bad for entry in read.values()):
                way = self._pick(set(other), read)
                bucket = alternate
                incoming = victim
                continue

            state.stash[free_stash] = victim
            state.in_flight = EMPTY
            self.events.append(("place", ("stash", free_stash), victim))
            self._snapshot()
            return STASHED, moves

    def _delete(self, operand):
        state = self.state
        places = state.candidates(operand.port, operand.ipv4)
        read = [state.ways[way][bucket] for way, bucket in places]
        self._note_read(read)

        equal_ways = [(way, bucket) for way, bucket in places
                      if not state.ways[way][bucket].bad and exact_equal(state.ways[way][bucket], operand)]
        equal_stash = [index for index, entry in enumerate(state.stash)
                       if entry.valid and exact_equal(entry, operand)]
        if not equal_ways and not equal_stash:
            return NOT_FOUND, 0

        for way, bucket in equal_ways:
            self.events.append(("remove", ("way", way, bucket), state.ways[way][bucket]))
            state.ways[way][bucket] = EMPTY
        for index in equal_stash:
            self.events.append(("remove", ("stash", index), state.stash[index]))
            state.stash[index] = EMPTY
        self._snapshot()

        # Stash drain, in index order
        drained = 0
        for index in range(self.stash_depth):
            entry = state.stash[index]
            if not entry.valid:
                continue
            places = state.candidates(entry.port, entry.ipv4)
            self._note_read([state.ways[way][bucket] for way, bucket in places])
            for way, bucket in places:
                if state.ways[way][bucket].free:
                    state.ways[way][bucket] = entry
                    state.stash[index] = EMPTY
                    drained += 1
                    self.events.append(("drain", ("stash", index), ("way", way, bucket), entry))
                    self._snapshot()
                    break
        return DELETED, drained

    def execute(self, command):
        """Runs one command; returns (result, moves) and leaves the states in self.trace."""
        self.trace = []
        self.events = []
        code = command & 0xF
        way = (command >> 4) & 3
        bucket = (command >> 8) & 0xFF
        operand = Entry(self.operands[0] | (self.operands[1] << 32),
                        self.operands[2] | (self.operands[3] << 32))

        if code in (INSERT, DELETE, RAW_WRITE) and not all(self.operand_written):
            return NO_OPERANDS, 0
        if code in (INSERT, DELETE):
            if operand_is_bad(operand):
                return BAD_ENTRY, 0
            operand = canonical(operand)
            return self._insert(operand) if code == INSERT else self._delete(operand)
        if code == RAW_WRITE:
            self.events.append(("raw", ("way", way, bucket), self.state.ways[way][bucket], operand))
            self.state.ways[way][bucket] = operand
            self._snapshot()
            return DONE, 0
        if code == READ_WAY:
            entry = self.state.ways[way][bucket]
            self._note_read([entry])
            self.read_back = [entry.word0 & MASK32, entry.word0 >> 32, entry.word1 & MASK32, entry.word1 >> 32]
            return DONE, 0
        if code == READ_STASH:
            entry = self.state.stash[bucket] if bucket < self.stash_depth else EMPTY
            self.read_back = [entry.word0 & MASK32, entry.word0 >> 32, entry.word1 & MASK32, entry.word1 >> 32]
            return DONE, 0
        return BAD_COMMAND, 0

    # Register port ---------------------------------------------------------

    def write(self, address, data):
        """A register write; returns the table states that lookups may see while it runs."""
        data &= MASK32
        self.trace = []
        self.events = []
        if address == ADDR_PORT_ENABLE_LO:
            self.state.port_enable = (self.state.port_enable & ~MASK32) | data
            self._snapshot()
        elif address == ADDR_PORT_ENABLE_HI:
            self.state.port_enable = (self.state.port_enable & MASK32) | ((data & 0xFFFFF) << 32)
            self._snapshot()
        elif ADDR_ENTRY_W0_LO <= address <= ADDR_ENTRY_W1_HI:
            self.operands[address - ADDR_ENTRY_W0_LO] = data
            self.operand_written[address - ADDR_ENTRY_W0_LO] = True
        elif address == ADDR_COMMAND:
            self.command = data & COMMAND_MASK
            self.result, self.moves = self.execute(data)
        elif address == ADDR_STATUS:
            if data & STATUS_PARITY_SEEN:
                self.parity_seen = 0
        elif ADDR_DENY_COUNT <= address < ADDR_DENY_COUNT + PORTS:
            self.counters[address - ADDR_DENY_COUNT] = 0
        return self.trace

    def status(self):
        return (self.result & 0xF) | ((self.moves & 0xF) << 4) | \
            ((self.stash_in_use() & 0x1F) << 8) | (self.parity_seen << 16)

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_PARAMS:
            return (self.stash_depth & 0x1F) | (WAYS << 8) | (BUCKETS << 16)
        if address == ADDR_PORT_ENABLE_LO:
            return self.state.port_enable & MASK32
        if address == ADDR_PORT_ENABLE_HI:
            return (self.state.port_enable >> 32) & 0xFFFFF
        if ADDR_ENTRY_W0_LO <= address <= ADDR_ENTRY_W1_HI:
            return self.operands[address - ADDR_ENTRY_W0_LO]
        if address == ADDR_COMMAND:
            return self.command
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_PARITY_STATUS:
            return 0
        if ADDR_READ_W0_LO <= address <= ADDR_READ_W1_HI:
            return self.read_back[address - ADDR_READ_W0_LO]
        if ADDR_DENY_COUNT <= address < ADDR_DENY_COUNT + PORTS:
            return self.counters[address - ADDR_DENY_COUNT]
        return 0

    # Lookups ---------------------------------------------------------------

    def lookup(self, key):
        return self.state.lookup(key)

    def count(self, key, verdict):
        """Deny counter of the key's port, one edge after its verdict."""
        if key.port < PORTS and not verdict.permit:
            self.counters[key.port] = (self.counters[key.port] + 1) & MASK32
