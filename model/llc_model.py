"""LLC slice reference model"""

from dataclasses import dataclass, field

BANKS = 8
SETS = 64
WAYS = 16
CLASSES = 16
LINE_BYTES = 64
BEAT_BYTES = 32

READ = 0
WRITE = 1
FLUSH = 2

INVALID = 0
EXCLUSIVE = 1
MODIFIED = 2
SHARED = 3

RANK_MAX = 255
FACTOR_RESET = 64
FACTOR_STEP = 8
FACTOR_MIN = 1
FACTOR_MAX = 255
OCCUPANCY_MAX = 8192
TARGET_RESET = 512
EPOCH_LENGTH_RESET = 1024
PARITY_ERRORS_MAX = 0xFFFF

EPOCH_LENGTH_ADDRESS = 0x000
PARITY_ERRORS_ADDRESS = 0x004
PARITY_INJECT_ADDRESS = 0x008
TARGET_BASE = 0x040
FACTOR_BASE = 0x080
OCCUPANCY_BASE = 0x0C0

TAG_BITS = 41
STATE_SHIFT = 41
CLASS_SHIFT = 43
PARITY_SHIFT = 47


def split_address(address):
    beat = (address >> 5) & 1
    bank = (address >> 6) & 0x7
    set_index = (address >> 9) & 0x3F
    tag = (address >> 15) & ((1 << TAG_BITS) - 1)
    return tag, set_index, bank, beat


def line_of(address):
    return (address >> 6) & ((1 << 50) - 1)


def line_address(tag, set_index, bank):
    return (tag << 9) | (set_index << 3) | bank


def to_line_bytes(data):
    if isinstance(data, int):
        return data.to_bytes(LINE_BYTES, "little")
    data = bytes(data)
    if len(data) != LINE_BYTES:
        raise ValueError("a line is 64 bytes, got %d" % len(data))
    return data


def line_pattern(line):
    # Give every 64-bit word of a line its own value, so swapped beats or lines show
    words = [((line << 3) | word) ^ 0x5A5A_0000_0000_0000 for word in range(8)]
    return b"".join(word.to_bytes(8, "little") for word in words)


@dataclass
class Way:
    tag: int = 0
    state: int = INVALID
    line_class: int = 0
    parity_ok: bool = True
    data: bytes = bytes(LINE_BYTES)

    def encode(self):
        entry = self.tag | (self.state << STATE_SHIFT) | (self.line_class << CLASS_SHIFT)
        parity = bin(entry).count("1") & 1
        if not self.parity_ok:
            parity ^= 1
        return entry | (parity << PARITY_SHIFT)

    def load(self, entry):
        self.tag = entry & ((1 << TAG_BITS) - 1)
        self.state = (entry >> STATE_SHIFT) & 0x3
        self.line_class = (entry >> CLASS_SHIFT) & 0xF
        self.parity_ok = bin(entry).count("1") % 2 == 0


@dataclass
class Beat:
    data: bytes
    last: bool
    error: bool
    beat: int = None


@dataclass
class Response:
    ident: int
    opcode: int
    address: int
    beats: list

    @property
    def error(self):
        return self.beats[0].error


@dataclass
class MissRequest:
    line: int
    line_class: int
    bank: int
    ident: int
    first_beat: int
    error: bool


@dataclass
class Writeback:
    line: int
    line_class: int
    bank: int
    data: bytes


@dataclass
class Install:
    bank: int
    set_index: int
    way: int
    line: int
    line_class: int
    reason: str
    victim_line: int = None
    victim_class: int = None
    victim_state: int = INVALID
    victim_parity_ok: bool = True


@dataclass
class Result:
    responses: list = field(default_factory=list)
    memory: list = field(default_factory=list)
    installs: list = field(default_factory=list)
    events: list = field(default_factory=list)

    @property
    def response(self):
        return self.responses[0] if self.responses else None

    @property
    def writebacks(self):
        return [item for item in self.memory if isinstance(item, Writeback)]

    @property
    def misses(self):
        return [item for item in self.memory if isinstance(item, MissRequest)]

    def merge(self, other):
        self.responses += other.responses
        self.memory += other.memory
        self.installs += other.installs
        self.events += other.events


class LlcModel:
    def __init__(self, fill_mode="atomic", memory=None, background=line_pattern):
        if fill_mode not in ("atomic", "split"):
            raise ValueError("fill_mode is atomic or split")
        self.fill_mode = fill_mode
        self.background = background
        self.memory = {}
        for line, data in (memory or {}).items():
            self.memory[line] = to_line_bytes(data)
        self.reset()

    # Reset the clk domain, keeping the memory image
    def reset(self):
        self.ways = [[[Way() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(BANKS)]
        self.ranks = [[[0] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.factors = [FACTOR_RESET] * CLASSES
        self.targets = [TARGET_RESET] * CLASSES
        self.occupancy = [0] * CLASSES
        self.epoch_count = 0
        self.epoch_length = EPOCH_LENGTH_RESET
        self.parity_errors = 0
        self.inject_bank = 0
        self.inject_armed = [False] * BANKS
        self.outstanding = {}
        self.deferred = {}

    # Memory image
    def memory_line(self, line):
        if line not in self.memory:
            self.memory[line] = to_line_bytes(self.background(line))
        return self.memory[line]

    # Requests
    def read(self, address, line_class=0, ident=0):
        return self.request(READ, address, line_class, ident)

    def write(self, address, data, line_class=0, ident=0):
        return self.request(WRITE, address, line_class, ident, data)

    def flush(self, address, ident=0):
        return self.request(FLUSH, address, 0, ident)

    def request(self, opcode, address, line_class=0, ident=0, data=None):
        result = Result()
        line = line_of(address)

        # Hold requests to a line whose miss is outstanding until its fill
        if line in self.outstanding:
            self.deferred.setdefault(line, []).append((opcode, address, line_class, ident, data))
            return result

        self._execute(result, opcode, address, line_class, ident, data)
        return result

    def misses(self):
        return list(self.outstanding.values())

    def miss(self, line):
        return self.outstanding.get(line)

    def fill(self, line, data=None):
        pending = self.outstanding.pop(line)
        if data is not None:
            self.memory[line] = to_line_bytes(data)
        result = Result()
        self._install_fill(result, pending)

        # Run the requests held for this line in their order
        waiting = self.deferred.pop(line, [])
        while waiting:
            opcode, address, line_class, ident, write_data = waiting.pop(0)
            self._execute(result, opcode, address, line_class, ident, write_data)
            if line in self.outstanding:
                self.deferred[line] = waiting + self.deferred.get(line, [])
                break
        return result

    # Lookup and operations
    def _lookup(self, bank, set_index, tag):
        hit = None
        suspect = False
        for way, entry in enumerate(self.ways[bank][set_index]):
            if not entry.parity_ok:
                if entry.state != EXCLUSIVE:
                    suspect = True
                continue
            if hit is None and entry.state != INVALID and entry.tag == tag:
                hit = way
        return hit, suspect

    def _execute(self, result, opcode, address, line_class, ident, data):
        if opcode > FLUSH:
            result.responses.append(self._completion(opcode, address, ident, error=True))
            return

        tag, set_index, bank, beat = split_address(address)
        line = line_of(address)
        hit, suspect = self._lookup(bank, set_index, tag)

        if opcode == READ:
            if hit is not None:
                self._touch(bank, set_index, hit)
                stored = self.ways[bank][set_index][hit].data
                result.responses.append(self._read_response(ident, address, stored, error=False))
                return
            pending = MissRequest(line, line_class, bank, ident, beat, suspect)
            self.outstanding[line] = pending
            result.memory.append(pending)
            if self.fill_mode == "atomic":
                result.merge(self.fill(line))
            return

        if opcode == WRITE:
            data = to_line_bytes(data)
            if hit is not None:
                entry = self.ways[bank][set_index][hit]
                entry.state = MODIFIED
                entry.data = data
                self._touch(bank, set_index, hit)
                self._apply_injection(bank, entry)
            else:
                self._install(result, bank, set_index, tag, line_class, MODIFIED, data)
            result.responses.append(self._completion(opcode, address, ident, error=suspect and hit is None))
            return

        # Flush leaves the ranks as they are
        if hit is not None:
            entry = self.ways[bank][set_index][hit]
            if entry.state == MODIFIED:
                result.memory.append(Writeback(line, entry.line_class, bank, entry.data))
                self.memory[line] = entry.data
            result.events.append(("evict", entry.line_class))
            self._count_occupancy({entry.line_class: -1})
            self.ways[bank][set_index][hit] = Way()
        result.responses.append(self._completion(opcode, address, ident, error=suspect and hit is None))

    def _install_fill(self, result, pending):
        line = pending.line
        tag = line >> 9
        set_index = (line >> 3) & 0x3F
        bank = line & 0x7
        data = self.memory_line(line)
        self._install(result, bank, set_index, tag, pending.line_class, EXCLUSIVE, data)
        address = (line << 6) | (pending.first_beat << 5)
        result.responses.append(self._read_response(pending.ident, address, data, pending.error))

    def _install(self, result, bank, set_index, tag, line_class, state, data):
        way, reason = self.victim(bank, set_index)
        entry = self.ways[bank][set_index][way]
        line = line_address(tag, set_index, bank)
        record = Install(bank, set_index, way, line, line_class, reason)
        delta = {}

        # Retire the victim
        if reason == "parity":
            self.parity_errors = min(self.parity_errors + 1, PARITY_ERRORS_MAX)
            result.events.append(("parity",))
        if entry.state != INVALID:
            record.victim_line = line_address(entry.tag, set_index, bank)
            record.victim_class = entry.line_class
            record.victim_state = entry.state
            record.victim_parity_ok = entry.parity_ok
            result.events.append(("evict", entry.line_class))
            delta[entry.line_class] = delta.get(entry.line_class, 0) - 1
            if entry.state == MODIFIED and entry.parity_ok:
                result.memory.append(Writeback(record.victim_line, entry.line_class, bank, entry.data))
                self.memory[record.victim_line] = entry.data

        # Store the new line
        new_entry = Way(tag, state, line_class, True, data)
        self.ways[bank][set_index][way] = new_entry
        self._apply_injection(bank, new_entry)
        self._touch(bank, set_index, way)
        result.events.append(("fill", line_class))
        delta[line_class] = delta.get(line_class, 0) + 1
        result.installs.append(record)

        # Events of one install reach the counters in the same cycle, so they are netted before saturation
        self._count_occupancy(delta)
        self._count_epoch()

    def victim(self, bank, set_index):
        entries = self.ways[bank][set_index]
        for way, entry in enumerate(entries):
            if not entry.parity_ok:
                return way, "parity"
        for way, entry in enumerate(entries):
            if entry.state == INVALID:
                return way, "invalid"
        ranks = self.ranks[bank][set_index]
        scaled = [ranks[way] * self.factors[entries[way].line_class] for way in range(WAYS)]
        return self.highest(scaled), "rank"

    def highest(self, scaled):
        best = 0
        for way in range(1, WAYS):
            if scaled[way] > scaled[best]:
                best = way
        return best

    def _touch(self, bank, set_index, way):
        ranks = self.ranks[bank][set_index]
        for other in range(WAYS):
            ranks[other] = 0 if other == way else min(ranks[other] + 1, RANK_MAX)

    def _apply_injection(self, bank, entry):
        if self.inject_armed[bank]:
            entry.parity_ok = False
            self.inject_armed[bank] = False

    # Feedback
    def _count_occupancy(self, delta):
        for line_class, change in delta.items():
            value = self.occupancy[line_class] + change
            self.occupancy[line_class] = max(0, min(OCCUPANCY_MAX, value))

    def _count_epoch(self):
        self.epoch_count += 1
        length = self.epoch_length or 65536
        if self.epoch_count < length:
            return
        self.epoch_count = 0
        for line_class in range(CLASSES):
            factor = self.factors[line_class]
            if self.occupancy[line_class] > self.targets[line_class]:
                factor += FACTOR_STEP
            elif self.occupancy[line_class] < self.targets[line_class]:
                factor -= FACTOR_STEP
            self.factors[line_class] = max(FACTOR_MIN, min(FACTOR_MAX, factor))

    # Responses
    def _read_response(self, ident, address, data, error):
        first = (address >> 5) & 1
        order = (first, first ^ 1)
        beats = []
        for position, beat in enumerate(order):
            chunk = data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]
            beats.append(Beat(chunk, position == 1, error, beat))
        return Response(ident, READ, address, beats)

    def _completion(self, opcode, address, ident, error):
        return Response(ident, opcode, address, [Beat(bytes(BEAT_BYTES), True, error)])

    # Registers
    def reg_read(self, address):
        if address == EPOCH_LENGTH_ADDRESS:
            return self.epoch_length
        if address == PARITY_ERRORS_ADDRESS:
            return self.parity_errors
        if address == PARITY_INJECT_ADDRESS:
            return int(self.inject_armed[self.inject_bank]) | (self.inject_bank << 1)
        index = (address & 0x3F) >> 2
        if address & 0x3:
            return 0
        if TARGET_BASE <= address < FACTOR_BASE:
            return self.targets[index]
        if FACTOR_BASE <= address < OCCUPANCY_BASE:
            return self.factors[index]
        if OCCUPANCY_BASE <= address < OCCUPANCY_BASE + 0x40:
            return self.occupancy[index]
        return 0

    def reg_write(self, address, value):
        if address == EPOCH_LENGTH_ADDRESS:
            self.epoch_length = value & 0xFFFF
        elif address == PARITY_INJECT_ADDRESS:
            # Arming is a pulse to the bank, so a write of 0 cannot cancel an arming already sent
            self.inject_bank = (value >> 1) & 0x7
            if value & 1:
                self.inject_armed[self.inject_bank] = True
        elif TARGET_BASE <= address < FACTOR_BASE and not address & 0x3:
            self.targets[(address & 0x3F) >> 2] = value & 0x3FFF

    # Fault insertion for tests
    def entry(self, bank, set_index, way):
        return self.ways[bank][set_index][way].encode()

    def flip_bit(self, bank, set_index, way, bit):
        entry = self.ways[bank][set_index][way]
        entry.load(entry.encode() ^ (1 << bit))

    def find(self, address):
        tag, set_index, bank, _ = split_address(address)
        hit, _ = self._lookup(bank, set_index, tag)
        return hit
