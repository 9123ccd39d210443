#!/usr/bin/env python3
# Ingress cluster reference model

import argparse
import random
import sys

# Sizes, as in ingress_pkg
DESKEW_DEPTH = 8
DESKEW_SYNC_ENTRIES = 4
DESKEW_ENTRIES = DESKEW_DEPTH + DESKEW_SYNC_ENTRIES
NUM_PORTS = 8
NUM_LANES = 4
LANE_BITS = 64
WORD_BYTES = 32
NUM_VLS = 9
CELLS_PER_PORT = 64
WORDS_PER_CELL = 8
MAX_PACKET_WORDS = 136
ROUTE_WAYS = 4
ROUTE_BANKS_PER_WAY = 4
ROUTE_BANK_WORDS = 256
ROUTE_INDEX_BITS = 10
STASH_ENTRIES = 16
MAX_KICKS = 8
ROUTER_PORTS = 32
LOOKUP_CREDITS = 4
MARKER_INTERVAL = 4096
STAT_EVENTS = 8

# Derived sizes
LOOKUP_ROUND_TRIP = 8
INSERTION_PERIOD = 16
PARTITION_LOOKUP_CYCLES = 4
PKTLEN_MIN = 16
PKTLEN_MAX = 1087
VALID_VLS = (0, 1, 2, 3, 4, 5, 6, 7, 15)
RESERVE_DEFAULT = 2

# Events
EVENT_ACCEPTED = 0
EVENT_VCRC = 1
EVENT_HOP_LIMIT = 2
EVENT_HEADER = 3
EVENT_ROUTE_MISS = 4
EVENT_NO_BUFFER = 5
EVENT_NO_ROOM = 6
EVENT_REALIGN = 7
EVENT_NAMES = ("accepted", "vcrc", "hop_limit", "header", "route_miss",
               "no_buffer", "no_room", "realign")

# Route command outcomes
OUTCOME_INSERTED = 1
OUTCOME_UPDATED = 2
OUTCOME_DELETED = 3
OUTCOME_ABSENT = 4
OUTCOME_FULL = 5

VCRC_POLY = 0x100B
VCRC_POLY_REFLECTED = 0xD008


# ---------------------------------------------------------------------------
# VCRC

def _reflect(value, bits):
    result = 0
    for i in range(bits):
        if value >> i & 1:
            result |= 1 << (bits - 1 - i)
    return result


def _make_vcrc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ VCRC_POLY_REFLECTED if crc & 1 else crc >> 1
        table.append(crc)
    return table


VCRC_TABLE = _make_vcrc_table()


def vcrc(data):
    """VCRC of a byte string: CRC-16 0x100B, reflected, preset 0xFFFF, inverted."""
    crc = 0xFFFF
    for byte in data:
        crc = (crc >> 8) ^ VCRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFF


def vcrc_bit_serial(data):
    """VCRC computed one bit at a time by a normal, unreflected shift register."""
    register = 0xFFFF
    for byte in data:
        for i in range(8):
            bit = byte >> i & 1
            feedback = (register >> 15 & 1) ^ bit
            register = (register << 1) & 0xFFFF
            if feedback:
                register ^= VCRC_POLY
    return _reflect(register, 16) ^ 0xFFFF


def packet_vcrc(packet):
    """VCRC over bytes 0 to 4 x PktLen - 1 of a packet."""
    pktlen = (packet[4] << 8 | packet[5]) & 0x7FF
    return vcrc(packet[:4 * pktlen])


# ---------------------------------------------------------------------------
# Packets and words

def packet_words(pktlen):
    return -(-(4 * pktlen + 2) // WORD_BYTES)


def packet_cells(words):
    return -(-words // WORDS_PER_CELL)


def bytes_to_words(data):
    """Split bytes into 256-bit words, byte k in bits 8k+7:8k, padding with zeros."""
    padded = bytes(data) + bytes(-len(data) % WORD_BYTES)
    return [int.from_bytes(padded[i:i + WORD_BYTES], "little")
            for i in range(0, len(padded), WORD_BYTES)]


def words_to_bytes(words):
    return b"".join(word.to_bytes(WORD_BYTES, "little") for word in words)


def word_to_lanes(word):
    mask = (1 << LANE_BITS) - 1
    return [word >> (LANE_BITS * lane) & mask for lane in range(NUM_LANES)]


def lanes_to_word(lanes):
    word = 0
    for lane, data in enumerate(lanes):
        word |= data << (LANE_BITS * lane)
    return word


def build_packet(dlid, slid, sl, vl, hop_limit, prefix, pktlen=16, lver=0,
                 lnh=3, sgid=0, dgid_low=0, payload=None, bth=None,
                 good_vcrc=True, pad=0):
    """Build packet bytes from header fields, VCRC included, padded to whole words."""
    length = 4 * pktlen
    body = bytearray(max(length, 64))
    body[0] = (vl & 0xF) << 4 | (lver & 0xF)
    body[1] = (sl & 0xF) << 4 | (lnh & 0x3)
    body[2:4] = (dlid & 0xFFFF).to_bytes(2, "big")
    body[4:6] = (pktlen & 0x7FF).to_bytes(2, "big")
    body[6:8] = (slid & 0xFFFF).to_bytes(2, "big")
    body[8] = 0x60
    body[12:14] = (max(length - 48, 0) & 0xFFFF).to_bytes(2, "big")
    body[14] = 0x1B
    body[15] = hop_limit & 0xFF
    body[16:32] = (sgid & ((1 << 128) - 1)).to_bytes(16, "big")
    body[32:40] = (prefix & ((1 << 64) - 1)).to_bytes(8, "big")
    body[40:48] = (dgid_low & ((1 << 64) - 1)).to_bytes(8, "big")
    if bth is not None:
        body[48:60] = bytes(bth)[:12]
    if payload is not None:
        body[60:length] = bytes(payload)[:max(length - 60, 0)]
    body = body[:length]
    crc = vcrc(body)
    if not good_vcrc:
        crc ^= 0x0001
    packet = bytes(body) + crc.to_bytes(2, "little")
    words = max(packet_words(pktlen), 1)
    return packet + bytes([pad & 0xFF]) * (words * WORD_BYTES - len(packet))


def parse_packet(packet):
    """Header fields of packet bytes."""
    pktlen = (packet[4] << 8 | packet[5]) & 0x7FF
    fields = {
        "vl": packet[0] >> 4,
        "lver": packet[0] & 0xF,
        "sl": packet[1] >> 4,
        "lnh": packet[1] & 0x3,
        "dlid": packet[2] << 8 | packet[3],
        "pktlen": pktlen,
        "slid": packet[6] << 8 | packet[7],
        "hop_limit": packet[15],
        "prefix": int.from_bytes(packet[32:40], "big"),
        "words": packet_words(pktlen),
    }
    position = 4 * pktlen
    if len(packet) >= position + 2:
        fields["vcrc"] = packet[position] | packet[position + 1] << 8
    else:
        fields["vcrc"] = None
    return fields


# ---------------------------------------------------------------------------
# Header checks and rewrite

def check_packet(packet, truncated=False, room=True, route=None, buffer_ok=True,
                 restarting=False):
    """Drop cause of one received packet, in priority order, or EVENT_ACCEPTED.

    packet: the words received from its start, as bytes. truncated: a start
    came before its last word. room: a lookup credit was free at its start.
    route: the lookup result (None for a miss). buffer_ok: its cells fit.
    restarting: credit_init was 1 at its start."""
    fields = parse_packet(packet)
    pktlen = fields["pktlen"]
    if truncated or pktlen < PKTLEN_MIN or pktlen > PKTLEN_MAX:
        return EVENT_HEADER
    if len(packet) < 4 * pktlen + 2 or fields["vcrc"] != vcrc(packet[:4 * pktlen]):
        return EVENT_VCRC
    if fields["lver"] != 0 or fields["lnh"] != 3 or fields["vl"] not in VALID_VLS:
        return EVENT_HEADER
    if fields["hop_limit"] < 2:
        return EVENT_HOP_LIMIT
    if restarting:
        return EVENT_NO_BUFFER
    if not room:
        return EVENT_NO_ROOM
    if route is None:
        return EVENT_ROUTE_MISS
    if not buffer_ok:
        return EVENT_NO_BUFFER
    return EVENT_ACCEPTED


def issues_lookup(packet, room=True):
    """True when the packet's first words pass every check known before its lookup."""
    fields = parse_packet(packet)
    if fields["pktlen"] < PKTLEN_MIN or fields["pktlen"] > PKTLEN_MAX:
        return False
    if fields["lver"] != 0 or fields["lnh"] != 3 or fields["vl"] not in VALID_VLS:
        return False
    return fields["hop_limit"] >= 2 and room


def rewrite_packet(packet, lid, egress_port, port_lid, sl2vl):
    """Rewritten packet: DLID, SLID, hop limit, VL and VCRC; other bytes unchanged.

    port_lid: 32 LIDs by router port. sl2vl: 16 VLs by SL, for the arrival port."""
    out = bytearray(packet)
    fields = parse_packet(packet)
    pktlen = fields["pktlen"]
    out[0] = (sl2vl[fields["sl"]] & 0xF) << 4 | (out[0] & 0xF)
    out[2:4] = (lid & 0xFFFF).to_bytes(2, "big")
    out[6:8] = (port_lid[egress_port] & 0xFFFF).to_bytes(2, "big")
    out[15] = (out[15] - 1) & 0xFF

    # Add the CRC change of the rewritten bits to the received VCRC, as the RTL does
    covered = 4 * pktlen
    difference = bytes(a ^ b for a, b in zip(out[:covered], packet[:covered]))
    change = vcrc(difference) ^ vcrc(bytes(covered))
    crc = fields["vcrc"] ^ change
    out[covered:covered + 2] = crc.to_bytes(2, "little")
    return bytes(out)


def dropped_packet_credit(packet, words_received):
    """Cells of credit returned for a packet dropped before it took cells.

    Returns (arrival VL, cells), or (None, 0) for a VL that has no credit."""
    fields = parse_packet(packet)
    if fields["vl"] not in VALID_VLS:
        return None, 0
    if PKTLEN_MIN <= fields["pktlen"] <= PKTLEN_MAX:
        words = packet_words(fields["pktlen"])
    else:
        words = min(words_received, MAX_PACKET_WORDS)
    return fields["vl"], packet_cells(words)


# ---------------------------------------------------------------------------
# Route hash

HASH_CHUNKS = 7
HASH_ROTATE_STEP = (0, 1, 3, 7)


def _rotl10(value, amount):
    amount %= ROUTE_INDEX_BITS
    mask = (1 << ROUTE_INDEX_BITS) - 1
    return ((value << amount) | (value >> (ROUTE_INDEX_BITS - amount))) & mask


def route_hash(prefix, way):
    """10-bit index of a 64-bit prefix in one way.

    The prefix is cut into 10-bit chunks c0 (bits 9:0) to c6 (bits 63:60,
    zero-extended). Chunk j is rotated left by j x step[way] within 10 bits and
    the chunks are XORed. bank = index[9:8], word = index[7:0]."""
    index = 0
    for chunk in range(HASH_CHUNKS):
        value = prefix >> (ROUTE_INDEX_BITS * chunk) & ((1 << ROUTE_INDEX_BITS) - 1)
        index ^= _rotl10(value, chunk * HASH_ROTATE_STEP[way])
    return index


def route_hash_bitwise(prefix, way):
    """The same index from a per-bit XOR list, as the hardware computes it."""
    index = 0
    for bit in range(ROUTE_INDEX_BITS):
        value = 0
        for source in range(64):
            chunk = source // ROUTE_INDEX_BITS
            position = (source % ROUTE_INDEX_BITS + chunk * HASH_ROTATE_STEP[way]) % ROUTE_INDEX_BITS
            if position == bit:
                value ^= prefix >> source & 1
        index |= value << bit
    return index


def route_indices(prefix):
    return [route_hash(prefix, way) for way in range(ROUTE_WAYS)]


def entry_parity(prefix, lid, port, valid=1):
    """Even parity over valid, port, LID and prefix (route word bits 86:0)."""
    value = prefix | lid << 64 | port << 80 | valid << 85
    return bin(value).count("1") & 1


def encode_entry(prefix, lid, port, valid=1):
    """128-bit route word in the layout of route_entry_t."""
    parity = entry_parity(prefix, lid, port, valid) if valid else 0
    return prefix | lid << 64 | port << 80 | valid << 85 | parity << 86


# ---------------------------------------------------------------------------
# Route table with cuckoo insertion

class RouteTable:
    """Four ways of 1,024 entries and a 16-entry stash."""

    def __init__(self):
        self.ways = [[None] * (ROUTE_BANKS_PER_WAY * ROUTE_BANK_WORDS)
                     for _ in range(ROUTE_WAYS)]
        self.stash = [None] * STASH_ENTRIES
        self.result = (0, 0, False)

    def count(self):
        held = sum(entry is not None for way in self.ways for entry in way)
        stashed = sum(entry is not None for entry in self.stash)
        return held + stashed, stashed

    def lookup(self, prefix):
        """(lid, port) of the prefix, or None."""
        for way, index in enumerate(route_indices(prefix)):
            entry = self.ways[way][index]
            if entry is not None and entry[0] == prefix:
                return entry[1], entry[2]
        for entry in self.stash:
            if entry is not None and entry[0] == prefix:
                return entry[1], entry[2]
        return None

    def _find(self, prefix):
        for way, index in enumerate(route_indices(prefix)):
            entry = self.ways[way][index]
            if entry is not None and entry[0] == prefix:
                return ("way", way, index)
        for slot, entry in enumerate(self.stash):
            if entry is not None and entry[0] == prefix:
                return ("stash", slot, None)
        return None

    def _search(self, prefix):
        """Displacement path by the fixed-order walk, or None.

        Returns a list of (way, index) slots. The new key goes to slot 0, the
        entry in slot i moves to slot i + 1, and the last slot is free."""
        indices = route_indices(prefix)
        path = [(0, indices[0])]
        for _ in range(MAX_KICKS):
            way, index = path[-1]
            victim = self.ways[way][index]
            victim_indices = route_indices(victim[0])
            for step in range(1, ROUTE_WAYS):
                other = (way + step) % ROUTE_WAYS
                if self.ways[other][victim_indices[other]] is None:
                    return path + [(other, victim_indices[other])]
            following = None
            for step in range(1, ROUTE_WAYS):
                other = (way + step) % ROUTE_WAYS
                slot = (other, victim_indices[other])
                if slot not in path:
                    following = slot
                    break
            if following is None:
                return None
            path.append(following)
        return None

    def insert(self, prefix, lid, port):
        """Insert or update. Returns (outcome, moves, in_stash)."""
        found = self._find(prefix)
        if found is not None:
            kind, place, index = found
            if kind == "way":
                self.ways[place][index] = (prefix, lid, port)
            else:
                self.stash[place] = (prefix, lid, port)
            self.result = (OUTCOME_UPDATED, 0, kind == "stash")
            return self.result
        indices = route_indices(prefix)
        for way in range(ROUTE_WAYS):
            if self.ways[way][indices[way]] is None:
                self.ways[way][indices[way]] = (prefix, lid, port)
                self.result = (OUTCOME_INSERTED, 0, False)
                return self.result
        path = self._search(prefix)
        if path is not None:
            # move entries from the free end back, so each is copied before its old slot is overwritten
            for position in range(len(path) - 1, 0, -1):
                to_way, to_index = path[position]
                from_way, from_index = path[position - 1]
                self.ways[to_way][to_index] = self.ways[from_way][from_index]
            self.ways[path[0][0]][path[0][1]] = (prefix, lid, port)
            self.result = (OUTCOME_INSERTED, len(path) - 1, False)
            return self.result
        for slot in range(STASH_ENTRIES):
            if self.stash[slot] is None:
                self.stash[slot] = (prefix, lid, port)
                self.result = (OUTCOME_INSERTED, 0, True)
                return self.result
        self.result = (OUTCOME_FULL, 0, False)
        return self.result

    def delete(self, prefix):
        """Delete. Returns (outcome, moves, in_stash)."""
        found = self._find(prefix)
        if found is None:
            self.result = (OUTCOME_ABSENT, 0, False)
            return self.result
        kind, place, index = found
        if kind == "way":
            self.ways[place][index] = None
        else:
            self.stash[place] = None
        self.result = (OUTCOME_DELETED, 0, kind == "stash")
        return self.result

    def check(self):
        """True when every key sits at one of its own candidates and is held once."""
        seen = set()
        for way in range(ROUTE_WAYS):
            for index, entry in enumerate(self.ways[way]):
                if entry is None:
                    continue
                if route_hash(entry[0], way) != index or entry[0] in seen:
                    return False
                seen.add(entry[0])
        for entry in self.stash:
            if entry is not None:
                if entry[0] in seen:
                    return False
                seen.add(entry[0])
        return True


def route_result_register(outcome, moves, in_stash, busy=False):
    """ROUTE_RESULT value."""
    return int(busy) | outcome << 1 | (moves & 0xF) << 4 | int(in_stash) << 8


# ---------------------------------------------------------------------------
# Deskew

def gray(value):
    return value ^ (value >> 1)


def deskew_pointer_codes(entries):
    """The 2 x entries Gray codes that a deskew pointer steps through."""
    first = 32 - entries
    return [gray(first + step) for step in range(2 * entries)]


def one_bit_steps(codes):
    """True when every step, the wrap included, changes exactly one bit."""
    return all(bin(codes[i] ^ codes[(i + 1) % len(codes)]).count("1") == 1
               for i in range(len(codes)))


def max_marker_interval(ppm):
    """Longest marker spacing, in lane words, that the marker drop absorbs.

    A lane fast by ppm delivers M words in the time of M / (1 + e) nominal
    words. The reader pops M - 1 data words in 2 (M - 1) core cycles and the
    marker in an idle cycle between them, so M / (1 + e) >= M - 1."""
    error = ppm * 1e-6
    return int(1 + 1 / error)


def deskew_skew_ns(depth, period_ns=1.28):
    return depth * period_ns


class Deskew:
    """Word-level deskew of one port: four lane queues, aligned on markers.

    push() takes one lane word per lane, each (data, start, marker), and
    returns the aligned words delivered, each (word, start)."""

    def __init__(self, depth=DESKEW_DEPTH):
        self.depth = depth
        self.lanes = [[] for _ in range(NUM_LANES)]
        self.aligned = False
        self.realignments = 0

    def flush(self):
        self.lanes = [[] for _ in range(NUM_LANES)]
        self.aligned = False

    def push(self, lane_words):
        for lane, item in enumerate(lane_words):
            self.lanes[lane].append(item)
        out = []

        # realign on overflow
        if any(len(queue) > self.depth + 1 for queue in self.lanes):
            self.realignments += 1
            self.flush()
            return out

        # hunt for markers
        if not self.aligned:
            for queue in self.lanes:
                while queue and not queue[0][2]:
                    queue.pop(0)
            if all(queue and queue[0][2] for queue in self.lanes):
                for queue in self.lanes:
                    queue.pop(0)
                self.aligned = True
            return out

        # pop aligned words, dropping markers
        while all(self.lanes):
            heads = [queue[0] for queue in self.lanes]
            markers = [head[2] for head in heads]
            if any(markers) and not all(markers):
                self.realignments += 1
                self.flush()
                return out
            for queue in self.lanes:
                queue.pop(0)
            if all(markers):
                continue
            out.append((lanes_to_word([head[0] for head in heads]), bool(heads[0][1])))
        return out


# ---------------------------------------------------------------------------
# Buffer and credits

class CreditAccount:
    """Cells in use per VL against reserves and a shared pool.

    The buffer manager and the link partner keep the same account."""

    def __init__(self, reserves=None):
        self.reserves = list(reserves) if reserves is not None else [RESERVE_DEFAULT] * NUM_VLS
        self.used = [0] * NUM_VLS

    @staticmethod
    def vl_index(vl):
        return 8 if vl == 15 else vl

    def shared_size(self):
        return max(0, CELLS_PER_PORT - sum(self.reserves))

    def shared_used(self):
        return sum(max(0, used - reserve) for used, reserve in zip(self.used, self.reserves))

    def available(self, vl):
        index = self.vl_index(vl)
        reserve_left = max(0, self.reserves[index] - self.used[index])
        shared_left = max(0, self.shared_size() - self.shared_used())
        total_free = CELLS_PER_PORT - sum(self.used)
        return min(reserve_left + shared_left, total_free)

    def fits(self, vl, cells):
        return cells <= self.available(vl)

    def take(self, vl, cells):
        self.used[self.vl_index(vl)] += cells

    def release(self, vl, cells=1):
        self.used[self.vl_index(vl)] -= cells

    def restart(self, reserves):
        self.reserves = list(reserves)
        self.used = [0] * NUM_VLS


class BufferManager:
    """Cells, free map and credit return of one port. The lowest free cell is taken first."""

    def __init__(self, reserves=None):
        self.account = CreditAccount(reserves)
        self.free_cells = set(range(CELLS_PER_PORT))
        self.cell_vl = [None] * CELLS_PER_PORT
        self.cell_link = [0] * CELLS_PER_PORT
        self.cell_words = {}
        self.credits = []
        self.init = True

    def credit_init_falls(self, reserves):
        self.account.restart(reserves)
        self.free_cells = set(range(CELLS_PER_PORT))
        self.cell_vl = [None] * CELLS_PER_PORT
        self.cell_words = {}
        self.credits = []
        self.init = False

    def store(self, arrival_vl, words):
        """Take cells for a packet on its arrival VL. Returns its cells, or None."""
        cells = packet_cells(len(words))
        if self.init or not self.account.fits(arrival_vl, cells):
            return None
        taken = []
        for _ in range(cells):
            cell = min(self.free_cells)
            self.free_cells.remove(cell)
            taken.append(cell)
        self.account.take(arrival_vl, cells)
        for position, cell in enumerate(taken):
            self.cell_vl[cell] = arrival_vl
            self.cell_link[cell] = taken[position + 1] if position + 1 < cells else 0
            self.cell_words[cell] = words[position * WORDS_PER_CELL:(position + 1) * WORDS_PER_CELL]
        return taken

    def free(self, cell):
        """Free a cell after its last read. A free cell changes nothing."""
        vl = self.cell_vl[cell]
        if vl is None:
            return
        self.cell_vl[cell] = None
        self.cell_words.pop(cell, None)
        self.free_cells.add(cell)
        self.account.release(vl)
        self.credits.append(vl)

    def drop_without_cells(self, arrival_vl, cells):
        if arrival_vl is not None and not self.init:
            self.credits.extend([arrival_vl] * cells)

    def all_free(self):
        return len(self.free_cells) == CELLS_PER_PORT


# ---------------------------------------------------------------------------
# Derived sizes

def worst_bank_wait(ports=NUM_PORTS, credits=LOOKUP_CREDITS, period=INSERTION_PERIOD):
    """Worst issue wait, in cycles, of a lookup under age order of the port heads.

    In every cycle that the insertion does not reserve, the oldest head
    issues, so a head issues within ports unreserved cycles of becoming head.
    A lookup has at most credits - 1 lookups of its own port ahead of it."""
    older = ports * credits - 1
    cycles = 0
    while True:
        cycles += 1
        reserved = -(-cycles // period)
        if cycles - reserved >= older + 1:
            return cycles - 1


def delay_fifo_entries():
    """Delay FIFO entries: words written while the first word waits for its result."""
    latency = PARTITION_LOOKUP_CYCLES + LOOKUP_ROUND_TRIP + worst_bank_wait()
    return -(-latency // 2) + 1


# ---------------------------------------------------------------------------
# Self-test

class Tests:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition):
        if condition:
            self.passed += 1
            print(f"  pass  {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {name}")


def _vcrc_matrix(data):
    """VCRC by superposition over GF(2): affine part from zeros, one column per bit."""
    zero = vcrc(bytes(len(data)))
    result = zero
    for position, byte in enumerate(data):
        for bit in range(8):
            if byte >> bit & 1:
                single = bytearray(len(data))
                single[position] = 1 << bit
                result ^= vcrc(bytes(single)) ^ zero
    return result


def _random_prefix(rng, kind):
    if kind == "random":
        return rng.getrandbits(64)
    if kind == "low16":
        return 0xFEC0000000000000 | rng.getrandbits(16)
    return 0x2001_0DB8_0000_0000 | rng.getrandbits(16) << 16


def self_test(seed=1):
    rng = random.Random(seed)
    tests = Tests()

    print("VCRC")
    vectors = [bytes(rng.getrandbits(8) for _ in range(rng.randrange(1, 200))) for _ in range(200)]
    tests.check("table and bit-serial agree on 200 random strings",
                all(vcrc(v) == vcrc_bit_serial(v) for v in vectors))
    tests.check("table and GF(2) superposition agree on 20 random strings",
                all(vcrc(v) == _vcrc_matrix(v) for v in vectors[:20]))
    tests.check("reflected polynomial is 0xD008", _reflect(VCRC_POLY, 16) == VCRC_POLY_REFLECTED)
    tests.check("known answer for 64 zero bytes", vcrc(bytes(64)) == vcrc_bit_serial(bytes(64)))
    residue = [vcrc(v + vcrc(v).to_bytes(2, "little")) for v in vectors[:50]]
    tests.check("CRC over data and its VCRC gives one constant residue", len(set(residue)) == 1)
    flipped = bytearray(vectors[0])
    flipped[0] ^= 0x10
    tests.check("a flipped bit changes VCRC", vcrc(bytes(flipped)) != vcrc(vectors[0]))

    print("Packets")
    packet = build_packet(dlid=0x1234, slid=0x0042, sl=2, vl=0, hop_limit=64,
                          prefix=0xFEC0000000000007, pktlen=32)
    fields = parse_packet(packet)
    tests.check("parse returns the built fields",
                (fields["dlid"], fields["slid"], fields["sl"], fields["vl"],
                 fields["hop_limit"], fields["prefix"], fields["pktlen"])
                == (0x1234, 0x0042, 2, 0, 64, 0xFEC0000000000007, 32))
    tests.check("PktLen 31 fills 4 words (128 bytes), PktLen 32 takes 5 words in 1 cell",
                packet_words(31) == 4 and packet_words(32) == 5 and packet_cells(5) == 1)
    tests.check("minimum packet is 3 words and maximum 136",
                packet_words(PKTLEN_MIN) == 3 and packet_words(PKTLEN_MAX) == MAX_PACKET_WORDS)
    tests.check("word split round-trips", words_to_bytes(bytes_to_words(packet)) == packet)
    tests.check("lane split round-trips",
                all(lanes_to_word(word_to_lanes(w)) == w for w in bytes_to_words(packet)))
    tests.check("good packet is accepted", check_packet(packet, route=(1, 2)) == EVENT_ACCEPTED)

    print("Drop causes")
    bad_crc = build_packet(1, 2, 0, 0, 64, 5, good_vcrc=False)
    tests.check("bad VCRC drops as vcrc", check_packet(bad_crc, route=(1, 2)) == EVENT_VCRC)
    no_grh = build_packet(1, 2, 0, 0, 64, 5, lnh=2)
    tests.check("no GRH drops as header", check_packet(no_grh, route=(1, 2)) == EVENT_HEADER)
    link_version = build_packet(1, 2, 0, 0, 64, 5, lver=1)
    tests.check("LVer 1 drops as header", check_packet(link_version, route=(1, 2)) == EVENT_HEADER
                and not issues_lookup(link_version))
    bad_vl = build_packet(1, 2, 0, 9, 64, 5)
    tests.check("VL 9 drops as header", check_packet(bad_vl, route=(1, 2)) == EVENT_HEADER)
    short = build_packet(1, 2, 0, 0, 64, 5, pktlen=15)
    tests.check("PktLen 15 drops as header", check_packet(short, route=(1, 2)) == EVENT_HEADER)
    expired = build_packet(1, 2, 0, 0, 1, 5)
    tests.check("hop limit 1 drops as hop_limit", check_packet(expired, route=(1, 2)) == EVENT_HOP_LIMIT)
    expired_bad = build_packet(1, 2, 0, 0, 1, 5, good_vcrc=False)
    tests.check("vcrc outranks hop_limit", check_packet(expired_bad, route=(1, 2)) == EVENT_VCRC)
    tests.check("truncation outranks vcrc",
                check_packet(bad_crc, truncated=True, route=(1, 2)) == EVENT_HEADER)
    tests.check("no_room outranks route_miss", check_packet(packet, room=False) == EVENT_NO_ROOM)
    tests.check("route_miss outranks no_buffer",
                check_packet(packet, route=None, buffer_ok=False) == EVENT_ROUTE_MISS)
    tests.check("no_buffer last", check_packet(packet, route=(1, 2), buffer_ok=False) == EVENT_NO_BUFFER)
    tests.check("restarting port drops as no_buffer",
                check_packet(packet, room=False, restarting=True) == EVENT_NO_BUFFER
                and check_packet(expired, restarting=True) == EVENT_HOP_LIMIT)

    print("Rewrite")
    port_lid = [0x0100 + i for i in range(ROUTER_PORTS)]
    sl2vl = [(sl + 3) % 8 for sl in range(16)]
    out = rewrite_packet(packet, lid=0x0777, egress_port=5, port_lid=port_lid, sl2vl=sl2vl)
    after = parse_packet(out)
    tests.check("rewrite sets DLID, SLID, hop limit and VL",
                (after["dlid"], after["slid"], after["hop_limit"], after["vl"])
                == (0x0777, 0x0105, 63, 5))
    tests.check("rewritten VCRC is valid", after["vcrc"] == packet_vcrc(out))
    bad_out = rewrite_packet(bad_crc, lid=0x0777, egress_port=5, port_lid=port_lid, sl2vl=sl2vl)
    tests.check("a wrong received VCRC stays wrong by the same amount",
                parse_packet(bad_out)["vcrc"] ^ packet_vcrc(bad_out)
                == parse_packet(bad_crc)["vcrc"] ^ packet_vcrc(bad_crc))
    changed = [i for i in range(len(packet)) if packet[i] != out[i]]
    allowed = {0, 2, 3, 6, 7, 15, 4 * 32, 4 * 32 + 1}
    tests.check("rewrite changes no other byte", set(changed) <= allowed)

    print("Route hash")
    prefixes = [rng.getrandbits(64) for _ in range(300)]
    tests.check("chunk and per-bit forms agree on 300 prefixes",
                all(route_hash(p, w) == route_hash_bitwise(p, w) for p in prefixes[:300] for w in range(4)))
    tests.check("indices are 10 bits", all(0 <= i < 1024 for p in prefixes for i in route_indices(p)))
    lows = [0xFEC0000000000000 | i for i in range(1 << 16)]
    spread = [len({route_hash(p, w) for p in lows}) for w in range(4)]
    tests.check("a 16-bit subnet field reaches every index in every way", spread == [1024] * 4)
    pairs = [(p, p ^ 0x401) for p in lows[:4096]]
    collide = [all(route_hash(p, w) == route_hash(q, w) for w in range(4)) for p, q in pairs]
    tests.check("keys that share a way-0 index differ in the other ways",
                all(route_hash(p, 0) == route_hash(q, 0) for p, q in pairs) and not any(collide))
    tests.check("parity makes route word bits 86:0 even",
                all(bin(encode_entry(p, 0x1234, 7) & ((1 << 87) - 1)).count("1") % 2 == 0
                    for p in prefixes[:50]))

    print("Route insertion")
    table = RouteTable()
    key = 0xFEC0000000000001
    tests.check("insert new key", table.insert(key, 0x10, 3) == (OUTCOME_INSERTED, 0, False))
    tests.check("insert over existing key updates in place",
                table.insert(key, 0x11, 4) == (OUTCOME_UPDATED, 0, False) and table.count() == (1, 0))
    tests.check("lookup returns the update", table.lookup(key) == (0x11, 4))
    tests.check("delete", table.delete(key)[0] == OUTCOME_DELETED and table.lookup(key) is None)
    tests.check("delete of absent key", table.delete(key)[0] == OUTCOME_ABSENT)
    for kind, load in (("random", 3400), ("low16", 3400), ("high16", 3400)):
        table = RouteTable()
        keys = list({_random_prefix(rng, kind) for _ in range(load * 2)})[:load]
        results = [table.insert(k, k & 0xFFFF, k % 32) for k in keys]
        held, stashed = table.count()
        tests.check(f"{kind} keys at {100 * load // 4096}% load: all held, "
                    f"{stashed} in stash, most moves {max(r[1] for r in results)}",
                    all(r[0] == OUTCOME_INSERTED for r in results) and held == load and table.check()
                    and all(table.lookup(k) == (k & 0xFFFF, k % 32) for k in keys))
    table = RouteTable()
    keys = [rng.getrandbits(64) for _ in range(4200)]
    outcomes = [table.insert(k, 1, 1)[0] for k in keys]
    tests.check("overfull table reports full and keeps every held key",
                OUTCOME_FULL in outcomes and table.check()
                and all(table.lookup(k) is not None for k, o in zip(keys, outcomes) if o == OUTCOME_INSERTED))
    tests.check("ROUTE_RESULT encoding", route_result_register(OUTCOME_INSERTED, 3, True) == 0x132)

    print("Deskew")
    tests.check("pointer codes step one bit for every depth 4 to 20",
                all(one_bit_steps(deskew_pointer_codes(d + DESKEW_SYNC_ENTRIES)) for d in range(4, 21)))
    tests.check("plain Gray count modulo 36 fails the one-bit rule",
                not one_bit_steps([gray(i) for i in range(36)]))
    tests.check("depth 18 covers 23 ns", abs(deskew_skew_ns(18) - 23.04) < 1e-9)
    tests.check("depth 8, as built, covers 10.24 ns in 12 entries",
                abs(deskew_skew_ns(DESKEW_DEPTH) - 10.24) < 1e-9 and DESKEW_ENTRIES == 12)
    tests.check("marker interval limit at 100 ppm is 10,001 words", max_marker_interval(100) == 10001)
    tests.check("MARKER_INTERVAL fits at 200 ppm", MARKER_INTERVAL <= max_marker_interval(200))
    for skew, expect in ((0, 0), (DESKEW_DEPTH, 0), (DESKEW_DEPTH + 1, 1)):
        delivered, realigned = _deskew_run(rng, skew)
        tests.check(f"skew of {skew} words: {realigned} realignments",
                    (realigned > 0) == bool(expect) and (expect or delivered))

    print("Buffer and credits")
    account = CreditAccount([2] * NUM_VLS)
    tests.check("shared pool is 64 minus reserves", account.shared_size() == 46)
    tests.check("VL0 can take 48 cells", account.available(0) == 48)
    account.take(0, 40)
    tests.check("after 40 cells VL0 has 8 left and VL3 has 10",
                account.available(0) == 8 and account.available(3) == 10)
    manager = BufferManager([2] * NUM_VLS)
    manager.credit_init_falls([2] * NUM_VLS)
    words = bytes_to_words(build_packet(1, 2, 2, 0, 64, 5, pktlen=100))
    cells = manager.store(0, words)
    tests.check("13-word packet takes 2 linked cells",
                cells == [0, 1] and manager.cell_link[0] == 1)
    for cell in cells:
        manager.free(cell)
    manager.free(cells[0])
    tests.check("freed cells return credit on the arrival VL, double free ignored",
                manager.credits == [0, 0] and manager.all_free())
    first = manager.store(0, words)
    second = manager.store(1, words)
    manager.free(first[0])
    third = manager.store(2, words[:3])
    tests.check("the lowest free cell is taken first",
                (first, second, third) == ([0, 1], [2, 3], [0]))
    vl, count = dropped_packet_credit(build_packet(1, 2, 0, 3, 64, 5, pktlen=300), 3)
    tests.check("dropped 38-word packet returns 5 cells on VL3", (vl, count) == (3, 5))
    tests.check("invalid VL returns no credit",
                dropped_packet_credit(build_packet(1, 2, 0, 9, 64, 5), 3) == (None, 0))

    print("Sizes")
    tests.check(f"worst bank wait is {worst_bank_wait()} cycles", worst_bank_wait() == 34)
    tests.check(f"delay FIFO holds {delay_fifo_entries()} words", delay_fifo_entries() == 24)

    print(f"{tests.passed} passed, {tests.failed} failed")
    return tests.failed == 0


def _lane_stream(rng, words, marker_every):
    """Aligned lane words with markers, as the PCS sends them."""
    stream = []
    for position in range(words):
        if position % marker_every == 0:
            stream.append([(0, 0, 1)] * NUM_LANES)
        else:
            word = rng.getrandbits(256)
            stream.append([(lane, position % 5 == 1, 0) for lane in word_to_lanes(word)])
    return stream


def _deskew_run(rng, skew):
    """Delay lane 3 by skew words and count what arrives."""
    stream = _lane_stream(rng, 400, 50)
    deskew = Deskew()
    delivered = 0
    filler = (0, 0, 0)
    for position in range(len(stream) + skew):
        lanes = []
        for lane in range(NUM_LANES):
            delay = skew if lane == 3 else 0
            index = position - delay
            lanes.append(stream[index][lane] if 0 <= index < len(stream) else filler)
        delivered += len(deskew.push(lanes))
    return delivered, deskew.realignments


def main():
    parser = argparse.ArgumentParser(description="Ingress cluster reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.seed) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
