"""Lane cache parity of the ECO, as far as it shows at the lane's ports."""

import lpm_model as m

WAYS = 4
SETS = 256
GROUPS = 3
COVERED_BITS = 61
VALID_BIT = 63
PARITY_BIT = 60


# WORD LAYOUT

def cache_set(key):
    """Set index, the XOR of the key's bytes and its top four bits."""
    index = (key >> 40) & 0xF
    for shift in range(0, 40, 8):
        index ^= (key >> shift) & 0xFF
    return index


def covered(word):
    """The 61 covered bits: next hop and key in bits 59:0, valid in bit 60."""
    return (word & ((1 << 60) - 1)) | (((word >> VALID_BIT) & 1) << 60)


def parity(covered_bits):
    bits = 0
    for i in range(COVERED_BITS):
        bits ^= ((covered_bits >> i) & 1) << (i % GROUPS)
    return bits


def word_bit_group(bit):
    if bit < PARITY_BIT:
        return bit % GROUPS
    if bit == VALID_BIT:
        return 0
    return bit - PARITY_BIT


def make_word(key, next_hop):
    word = (1 << VALID_BIT) | ((key & ((1 << 44) - 1)) << 16) | (next_hop & 0xFFFF)
    return word | (parity(covered(word)) << PARITY_BIT)


def word_fields(word):
    """Returns (valid, key, next hop)."""
    return (word >> VALID_BIT) & 1, (word >> 16) & ((1 << 44) - 1), word & 0xFFFF


def syndrome(word):
    return parity(covered(word)) ^ ((word >> PARITY_BIT) & 0x7)


def fails(word):
    """Only a word whose stored valid bit is 1 is checked."""
    return bool((word >> VALID_BIT) & 1) and syndrome(word) != 0


# LANE
# Ways, round-robin pointer, pending table and the one pending clear, taken one operation at a time. Slots
# are not modelled: a fill is queued by fill() and written by write_fill(), and a clear lands only when
# land_clear() is called, which the caller does only in a slot that the rules give to the clear.

class Outcome:
    def __init__(self, hit, way, next_hop, failing, action, victim, recorded):
        self.hit = hit
        self.way = way
        self.next_hop = next_hop
        self.failing = failing
        self.action = action          # "hit", "allocate" or "merge"
        self.victim = victim
        self.recorded = recorded      # (set, way) of a clear recorded by this lookup, or None


class ParityLane:
    def __init__(self):
        self.words = [[0] * WAYS for _ in range(SETS)]
        self.round_robin = 0
        self.clear = None
        self.pending = {}             # key -> (set, victim way), held until its write is made
        self.fill_queue = []          # (key, set, way, word)

    def failing_ways(self, index, lookup=True):
        failing = []
        for way, word in enumerate(self.words[index]):
            valid = (word >> VALID_BIT) & 1
            if fails(word) or (lookup and valid and self.clear == (index, way)):
                failing.append(way)
        return failing

    def victim(self, index, failing):
        for way, word in enumerate(self.words[index]):
            if not (word >> VALID_BIT) & 1 or way in failing:
                return way
        way = self.round_robin
        self.round_robin = (self.round_robin + 1) % WAYS
        return way

    def lookup(self, key):
        index = cache_set(key)
        failing = self.failing_ways(index)
        hit_way = None
        for way, word in enumerate(self.words[index]):
            valid, stored_key, _ = word_fields(word)
            if valid and stored_key == key and way not in failing:
                hit_way = way
                break
        recorded = None
        if failing and self.clear is None:
            self.clear = recorded = (index, failing[0])
        if hit_way is not None:
            next_hop = word_fields(self.words[index][hit_way])[2]
            return Outcome(True, hit_way, next_hop, failing, "hit", None, recorded)
        if key in self.pending:
            return Outcome(False, None, None, failing, "merge", None, recorded)
        way = self.victim(index, failing)
        self.pending[key] = (index, way)
        return Outcome(False, None, None, failing, "allocate", way, recorded)

    def fill(self, key, found, next_hop):
        index, way = self.pending[key]
        if found:
            self.fill_queue.append((key, index, way, make_word(key, next_hop)))
        else:
            del self.pending[key]

    def write(self, index, way, word):
        self.words[index][way] = word
        if self.clear == (index, way):
            self.clear = None

    def write_fill(self):
        key, index, way, word = self.fill_queue.pop(0)
        self.write(index, way, word)
        del self.pending[key]

    def land_clear(self, scan_holds_queue=False):
        if self.clear is None:
            raise ValueError("no clear pending")
        if self.fill_queue and not scan_holds_queue:
            raise ValueError("a clear never takes a slot from a queued fill write")
        index, way = self.clear
        self.words[index][way] = 0
        self.clear = None

    def scan_set(self, index, vrf, prefix, length):
        """Read and write-back of one set. Returns the ways cleared."""
        cleared = []
        for way, word in enumerate(self.words[index]):
            valid, key, _ = word_fields(word)
            if fails(word) or (valid and m.covers(vrf, prefix, length, key)):
                cleared.append(way)
        for way in cleared:
            self.write(index, way, 0)
        return cleared

    def flip(self, index, way, bits):
        self.words[index][way] ^= bits
