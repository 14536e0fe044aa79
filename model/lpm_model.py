"""Reference model of Cartmel-LPM as seen at the ports of lpm_top."""

# UPDATE OPS AND STATUS CODES
OP_INSERT = 1
OP_DELETE = 2

STATUS_INSERTED = 0
STATUS_REPLACED = 1
STATUS_DELETED = 2
STATUS_REFUSED = 3
STATUS_NOT_FOUND = 4
STATUS_BAD_REQUEST = 5

TABLE_CHANGED = (STATUS_INSERTED, STATUS_REPLACED, STATUS_DELETED)

# LOOKUP RESULTS
HIT_LATENCY = 6
NEXT_HOP_NO_ROUTE = 0x0000
NEXT_HOP_UNTRACKED = 0xFFFF

# TABLE GEOMETRY
BANKS = 4
WORDS = 256
MAX_LENGTH = 32
EMPTY_CODE = 15
EMPTY_ENTRY = 0x0000_0000_000F_0000

# RING
RING_OK = 0
RING_BAD = 1
RING_RESET = 2

REG_ID = 0x00
REG_STATUS = 0x01
REG_SCRATCH = 0x02
REG_COUNT_BASE = 0x10
REG_BITMAP_LOW = 0x38
REG_BITMAP_HIGH = 0x39
REG_EVENT_BASE = 0x40
ID_VALUE = 0x4C504D01

EVT_HIT = 0
EVT_MISS = 1
EVT_MERGE = 2
EVT_UNTRACKED = 3
EVT_FILL_DROP = 4
EVENTS = 5
LANES = 4

FRAME_BYTES = 8


# KEYS AND PREFIXES

def length_mask(length):
    if length <= 0:
        return 0
    if length >= 32:
        return 0xFFFF_FFFF
    return (0xFFFF_FFFF << (32 - length)) & 0xFFFF_FFFF


def mask_prefix(prefix, length):
    return prefix & length_mask(length)


def make_key(vrf, destination):
    return ((vrf & 0xFFF) << 32) | (destination & 0xFFFF_FFFF)


def split_key(key):
    return (key >> 32) & 0xFFF, key & 0xFFFF_FFFF


def covers(vrf, prefix, length, key):
    key_vrf, destination = split_key(key)
    return key_vrf == vrf and mask_prefix(destination, length) == mask_prefix(prefix, length)


def ipv4(text):
    value = 0
    for part in text.split("."):
        value = (value << 8) | int(part)
    return value


# HASHES

def hash_value(length, vrf, prefix):
    return ((length & 0x3F) << 44) | ((vrf & 0xFFF) << 32) | mask_prefix(prefix, length)


def hash_a(v):
    result = (v >> 48) & 0x3
    for shift in range(0, 48, 8):
        result ^= (v >> shift) & 0xFF
    return result


def hash_b(v):
    crc = 0
    for bit in range(49, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((v >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def bank_of(length):
    return length % 4


def code_of(length):
    return length // 4


# TABLE ENTRIES

def make_entry(vrf, prefix, length, next_hop):
    return ((vrf & 0xFFF) << 52) | (mask_prefix(prefix, length) << 20) \
        | (code_of(length) << 16) | (next_hop & 0xFFFF)


def entry_fields(entry):
    """Returns (vrf, prefix, code, next hop)."""
    return (entry >> 52) & 0xFFF, (entry >> 20) & 0xFFFF_FFFF, (entry >> 16) & 0xF, entry & 0xFFFF


def entry_is_empty(entry):
    return ((entry >> 16) & 0xF) == EMPTY_CODE


def entry_matches(entry, vrf, prefix, length):
    entry_vrf, entry_prefix, code, _ = entry_fields(entry)
    return code == code_of(length) and entry_vrf == vrf and entry_prefix == mask_prefix(prefix, length)


# UPDATE WORD

def make_update(op, update_id, length, vrf, prefix, next_hop):
    return ((op & 0x3) << 70) | ((update_id & 0xF) << 66) | ((length & 0x3F) << 60) \
        | ((vrf & 0xFFF) << 48) | ((prefix & 0xFFFF_FFFF) << 16) | (next_hop & 0xFFFF)


def update_fields(update):
    """Returns (op, id, length, vrf, prefix, next hop)."""
    return ((update >> 70) & 0x3, (update >> 66) & 0xF, (update >> 60) & 0x3F,
            (update >> 48) & 0xFFF, (update >> 16) & 0xFFFF_FFFF, update & 0xFFFF)


def update_is_legal(update):
    op, _, length, _, _, _ = update_fields(update)
    return op in (OP_INSERT, OP_DELETE) and length <= MAX_LENGTH


# ROUTE TABLE

class RouteTable:
    """The engine's table, word by word, so that refusals follow the hardware."""

    def __init__(self):
        self.word_a = [[[EMPTY_ENTRY, EMPTY_ENTRY] for _ in range(WORDS)] for _ in range(BANKS)]
        self.word_b = [[[EMPTY_ENTRY, EMPTY_ENTRY] for _ in range(WORDS)] for _ in range(BANKS)]
        self.length_count = [0] * (MAX_LENGTH + 1)

    def copy(self):
        other = RouteTable()
        other.word_a = [[list(word) for word in bank] for bank in self.word_a]
        other.word_b = [[list(word) for word in bank] for bank in self.word_b]
        other.length_count = list(self.length_count)
        return other

    def words(self, vrf, prefix, length):
        v = hash_value(length, vrf, prefix)
        bank = bank_of(length)
        return self.word_a[bank][hash_a(v)], self.word_b[bank][hash_b(v)]

    # Search order is A entry 0, A entry 1, B entry 0, B entry 1.
    def find(self, vrf, prefix, length):
        for word in self.words(vrf, prefix, length):
            for slot in range(2):
                if entry_matches(word[slot], vrf, prefix, length):
                    return word, slot
        return None, None

    def insert(self, vrf, prefix, length, next_hop):
        word, slot = self.find(vrf, prefix, length)
        if word is not None:
            word[slot] = make_entry(vrf, prefix, length, next_hop)
            return STATUS_REPLACED
        a, b = self.words(vrf, prefix, length)
        free_a = sum(entry_is_empty(entry) for entry in a)
        free_b = sum(entry_is_empty(entry) for entry in b)
        if free_a == 0 and free_b == 0:
            return STATUS_REFUSED
        word = a if free_a >= free_b else b
        slot = 0 if entry_is_empty(word[0]) else 1
        word[slot] = make_entry(vrf, prefix, length, next_hop)
        self.length_count[length] += 1
        return STATUS_INSERTED

    def delete(self, vrf, prefix, length):
        word, slot = self.find(vrf, prefix, length)
        if word is None:
            return STATUS_NOT_FOUND
        word[slot] = EMPTY_ENTRY
        self.length_count[length] -= 1
        return STATUS_DELETED

    def apply(self, update):
        """Applies one word from the update port and returns its status."""
        if not update_is_legal(update):
            return STATUS_BAD_REQUEST
        op, _, length, vrf, prefix, next_hop = update_fields(update)
        if op == OP_INSERT:
            return self.insert(vrf, prefix, length, next_hop)
        return self.delete(vrf, prefix, length)

    def placement(self, vrf, prefix, length):
        """Returns 'A' or 'B' and the entry that holds the route, or None."""
        a, _ = self.words(vrf, prefix, length)
        word, slot = self.find(vrf, prefix, length)
        if word is None:
            return None
        return ("A" if word is a else "B"), slot

    def next_hop(self, vrf, prefix, length):
        word, slot = self.find(vrf, prefix, length)
        if word is None:
            return None
        return entry_fields(word[slot])[3]

    def lookup(self, key):
        """Longest-prefix match, as (hit, next hop)."""
        vrf, destination = split_key(key)
        for length in range(MAX_LENGTH, -1, -1):
            if self.length_count[length] == 0:
                continue
            next_hop = self.next_hop(vrf, destination, length)
            if next_hop is not None:
                return 1, next_hop
        return 0, NEXT_HOP_NO_ROUTE

    def bitmap(self):
        return sum(1 << length for length in range(MAX_LENGTH + 1) if self.length_count[length])

    def total_routes(self):
        return sum(self.length_count)


# RESULT RULE

class VersionedTable:
    """Table versions between the last acknowledged update and the last accepted one.

    A result that leaves in cycle t may carry the answer of any version v with
    A(t) <= v <= P(t). The port takes one update at a time, so at most two
    versions are open.
    """

    def __init__(self):
        self.versions = [RouteTable()]
        self.accepted = 0
        self.acknowledged = 0
        self.statuses = []

    def accept(self, update):
        table = self.versions[-1].copy()
        status = table.apply(update)
        self.versions.append(table)
        self.accepted += 1
        self.statuses.append(status)
        return status

    def acknowledge(self):
        if self.acknowledged == self.accepted:
            raise ValueError("acknowledge without an accepted update")
        self.acknowledged += 1
        self.versions.pop(0)
        return self.statuses.pop(0)

    def acceptable(self, key):
        return {table.lookup(key) for table in self.versions}

    def result_is_acceptable(self, key, hit, next_hop):
        return (hit, next_hop) in self.acceptable(key)

    def current(self):
        return self.versions[-1]

    def reset(self):
        self.__init__()


# REGISTERS

def event_address(lane, event):
    return REG_EVENT_BASE + 8 * lane + event


class Registers:
    """The register file behind the ring node."""

    def __init__(self):
        self.scratch = 0
        self.events = [[0] * EVENTS for _ in range(LANES)]
        self.update_busy = 0

    def _event(self, address):
        offset = address - REG_EVENT_BASE
        if 0 <= offset < 8 * LANES and offset % 8 < EVENTS:
            return offset // 8, offset % 8
        return None

    def is_mapped(self, address):
        return address <= REG_SCRATCH or REG_COUNT_BASE <= address <= REG_COUNT_BASE + MAX_LENGTH \
            or address in (REG_BITMAP_LOW, REG_BITMAP_HIGH) or self._event(address) is not None

    def is_writable(self, address):
        return address == REG_SCRATCH or self._event(address) is not None

    def count(self, lane, event, amount=1):
        self.events[lane][event] = (self.events[lane][event] + amount) & 0xFFFF_FFFF

    def read(self, address, table):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.update_busy & 1
        if address == REG_SCRATCH:
            return self.scratch
        if REG_COUNT_BASE <= address <= REG_COUNT_BASE + MAX_LENGTH:
            return table.length_count[address - REG_COUNT_BASE] & 0xFFF
        if address == REG_BITMAP_LOW:
            return table.bitmap() & 0xFFFF_FFFF
        if address == REG_BITMAP_HIGH:
            return table.bitmap() >> 32
        lane, event = self._event(address)
        return self.events[lane][event]

    def write(self, address, data):
        if address == REG_SCRATCH:
            self.scratch = data & 0xFFFF_FFFF
            return
        lane, event = self._event(address)
        self.events[lane][event] = 0


# RING FRAMES

def make_frame(hop, write, address, data, last=0, status=0, done=0):
    """Frame as a list of 8 bytes, byte 0 first on the ring."""
    control = (write & 1) | ((status & 0x7) << 4) | ((done & 1) << 7)
    return [hop & 0xFF, control, address & 0xFF] + [(data >> (8 * i)) & 0xFF for i in range(4)] + [last & 0xFF]


def frame_fields(frame):
    """Returns a dict of the fields of a frame."""
    return {
        "hop": frame[0],
        "write": frame[1] & 1,
        "status": (frame[1] >> 4) & 0x7,
        "done": (frame[1] >> 7) & 1,
        "address": frame[2],
        "data": frame[3] | (frame[4] << 8) | (frame[5] << 16) | (frame[6] << 24),
        "last": frame[7],
    }


def frame_word(frame):
    """Frame packed as a 64-bit value with byte i in bits 8i+7:8i."""
    return sum(byte << (8 * index) for index, byte in enumerate(frame))


def ring_node(frame, registers, table, clk_in_reset=False):
    """Frame that one node sends on for a frame that it received."""
    fields = frame_fields(frame)
    out = list(frame)
    if fields["done"]:
        return out
    if fields["hop"] != 0:
        out[0] = (fields["hop"] - 1) & 0xFF
        return out
    address = fields["address"]
    if clk_in_reset:
        status = RING_RESET
    elif not registers.is_mapped(address):
        status = RING_BAD
    elif fields["write"] and not registers.is_writable(address):
        status = RING_BAD
    else:
        status = RING_OK
    out[1] = (frame[1] & 0x0F) | (status << 4) | 0x80
    if status == RING_OK:
        if fields["write"]:
            registers.write(address, fields["data"])
        else:
            value = registers.read(address, table)
            out[3:7] = [(value >> (8 * i)) & 0xFF for i in range(4)]
    return out


def receive_frames(samples, after_reset=False):
    """Frames that a node accepts from a list of (valid, byte) ring samples.

    A frame is exactly 8 consecutive valid samples followed by an invalid one.
    Shorter and longer bursts are discarded. After reset the input is ignored
    until valid has been sampled low once.
    """
    frames = []
    armed = not after_reset
    burst = []
    for valid, data in list(samples) + [(0, 0)]:
        if not armed:
            armed = not valid
            continue
        if valid:
            burst.append(data & 0xFF)
            continue
        if len(burst) == FRAME_BYTES:
            frames.append(burst)
        burst = []
    return frames
