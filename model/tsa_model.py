"""Reference model of the transport-stream analyzer, one packet at a time."""

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
SLOTS = 1024
PROGRAMS = 64
CONTEXTS = 16
BUFFER_BYTES = 1024
PID0_LIMIT_TICKS = 488281
RATE_LIMIT_CYCLES = 117500
PCR_MODULUS = (1 << 33) * 300
NS_PER_TICK_NUMERATOR = 2427259
REPETITION_NS = 40_000_000
DISCONTINUITY_NS = 100_000_000
PCR_ABSENCE_NS = 100_000_000
ACCURACY_NS = 500
FREQUENCY_LIMIT = 128849
HASH_CONSTANTS = (0x1A7, 0x0D3)
FREE_SLOTS = 16
MANDATORY_ENTRIES = 8
STREAMS = 16

CTRL_ABSENCE_SCAN = 1
CTRL_SECTION_ENABLE = 2
CTRL_PCR_ENABLE = 4


class Unspecified(Exception):
    """Raised when a case reaches behaviour that the specification leaves open."""


# crc-32/mpeg-2

def _crc_table():
    table = []
    for index in range(256):
        crc = index << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32_mpeg2(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


# helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def field_mask(high, low):
    return ((1 << (high - low + 1)) - 1) << low


def record_value(record_type, tag, pid, body):
    return (record_type << 60) | (tag << 56) | (pid << 43) | body


@dataclass
class Expect:
    value: int
    mask: int = MASK64
    optional: bool = False
    group: int = 0
    unordered: bool = False

    @property
    def record_type(self):
        return self.value >> 60


def lookup_buckets(tag, pid):
    key = (tag << 13) | pid
    left = key >> 9
    right = key & 0x1FF
    return [right ^ ((left * constant) & 0x1FF) for constant in HASH_CONSTANTS], left


# packet parsing

@dataclass
class Header:
    tag: int
    pid: int
    tei: int
    pusi: int
    tsc: int
    afc: int
    cc: int
    disc: int
    pcr_valid: bool
    pcr_value: int
    payload_start: int


def parse_header(tag, data):
    tei = data[1] >> 7
    pusi = (data[1] >> 6) & 1
    pid = ((data[1] & 0x1F) << 8) | data[2]
    tsc = data[3] >> 6
    afc = (data[3] >> 4) & 3
    cc = data[3] & 0xF
    disc = 0
    pcr_valid = False
    pcr_value = 0
    if afc & 2:
        length = data[4]
        if length >= 1:
            disc = data[5] >> 7
            pcr_valid = length >= 7 and bool(data[5] & 0x10)
        if pcr_valid:
            base = (data[6] << 25) | (data[7] << 17) | (data[8] << 9) | (data[9] << 1) | (data[10] >> 7)
            extension = ((data[10] & 1) << 8) | data[11]
            pcr_value = base * 300 + extension
    if afc == 1:
        payload_start = 4
    elif afc == 3:
        payload_start = min(5 + data[4], 188)
    else:
        payload_start = 188
    return Header(tag, pid, tei, pusi, tsc, afc, cc, disc, pcr_valid, pcr_value, payload_start)


# pid lookup

class Lookup:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ways = [[0] * 512, [0] * 512]
        self.next_slot = 0
        self.free_slots = []
        self.programs = set()
        self.reused_programs = set()
        self.retaken = []
        self.refusals_pending = 0
        self.flags_pending = (0, 0)
        self.last_record_cycle = None

    @staticmethod
    def entry(word, half):
        return (word >> (32 * half)) & 0xFFFFFFFF

    def find(self, tag, pid):
        buckets, left = lookup_buckets(tag, pid)
        for way in (0, 1):
            word = self.ways[way][buckets[way]]
            for half in (0, 1):
                entry = self.entry(word, half)
                if entry >> 31 and ((entry >> 23) & 0xFF) == left:
                    return way, buckets[way], half, entry
        return None

    def write_entry(self, way, bucket, half, entry):
        word = self.ways[way][bucket]
        word &= ~(0xFFFFFFFF << (32 * half)) & MASK64
        word |= entry << (32 * half)
        self.ways[way][bucket] = word

    def valid_count(self, way, bucket):
        word = self.ways[way][bucket]
        return sum((self.entry(word, half) >> 31) for half in (0, 1))

    def would_place(self, tag, pid):
        buckets, _ = lookup_buckets(tag, pid)
        return any(self.valid_count(way, buckets[way]) < 2 for way in (0, 1))

    def slots_used(self):
        return self.next_slot - len(self.free_slots)

    def programs_used(self):
        return len(self.programs)

    def place(self, tag, pid, pcr_valid):
        """Takes a slot, a place and, with pcr_valid, a program for a key that has none.
        Returns (slot, program, refusal) where refusal is None or (no_slot, no_place)."""
        buckets, left = lookup_buckets(tag, pid)
        counts = [self.valid_count(way, buckets[way]) for way in (0, 1)]
        no_slot = not self.free_slots and self.next_slot >= SLOTS
        no_place = counts[0] == 2 and counts[1] == 2
        if no_slot or no_place:
            return None, None, (no_slot, no_place)
        way = 0 if counts[0] <= counts[1] else 1
        word = self.ways[way][buckets[way]]
        half = 0 if not self.entry(word, 0) >> 31 else 1
        if self.free_slots:
            slot = self.free_slots.pop()
        else:
            slot = self.next_slot
            self.next_slot += 1
        program = self.take_program() if pcr_valid else None
        entry = (1 << 31) | (left << 23) | (slot << 13)
        if program is not None:
            entry |= (1 << 12) | (program << 6)
        self.write_entry(way, buckets[way], half, entry)
        return slot, program, None

    def access(self, header):
        """Returns (slot, new, refusal, program) where refusal is None or a
        tuple of flags (no_slot, no_place)."""
        found = self.find(header.tag, header.pid)
        if found:
            way, bucket, half, entry = found
            slot = (entry >> 13) & 0x3FF
            program = (entry >> 6) & 0x3F if entry & (1 << 12) else None
            if header.pcr_valid and program is None and not header.tei:
                program = self.take_program()
                entry |= (1 << 12) | (program << 6)
                self.write_entry(way, bucket, half, entry)
            return slot, False, None, program
        if header.tei:
            return None, False, None, None
        slot, program, refusal = self.place(header.tag, header.pid, header.pcr_valid)
        if refusal:
            return None, False, refusal, None
        return slot, True, None, program

    def take_program(self):
        free = [program for program in range(PROGRAMS) if program not in self.programs]
        if not free:
            raise Unspecified("no_program reporting")
        self.programs.add(free[0])
        if free[0] in self.reused_programs:
            self.reused_programs.discard(free[0])
            self.retaken.append(free[0])
        return free[0]

    def remove(self, tag, pid):
        """Removes a key's entry and frees its slot and program; returns (slot, program)."""
        way, bucket, half, entry = self.find(tag, pid)
        self.write_entry(way, bucket, half, 0)
        slot = (entry >> 13) & 0x3FF
        self.free_slots.append(slot)
        program = None
        if entry & (1 << 12):
            program = (entry >> 6) & 0x3F
            self.programs.discard(program)
            self.reused_programs.add(program)
        return slot, program

    def refusal(self, header, flags, cycle):
        """Rate limiter of type-2 records; cycle is (earliest, latest)."""
        self.refusals_pending += 1
        self.flags_pending = tuple(int(old or new) for old, new in zip(self.flags_pending, flags))
        if self.last_record_cycle is not None:
            since_min = cycle[0] - self.last_record_cycle[1]
            since_max = cycle[1] - self.last_record_cycle[0]
            if since_max < RATE_LIMIT_CYCLES:
                return None
            if since_min < RATE_LIMIT_CYCLES:
                raise Unspecified("refusal too close to the rate limit")
        no_slot, no_place = self.flags_pending
        body = (no_slot << 42) | (no_place << 41) | min(self.refusals_pending, 0xFFFFFFFF)
        self.refusals_pending = 0
        self.flags_pending = (0, 0)
        self.last_record_cycle = cycle
        return Expect(record_value(2, header.tag, header.pid, body))


# per-pid checker

@dataclass
class SlotState:
    valid: int = 0
    cc: int = 0
    duplicate_seen: int = 0
    absent: int = 0
    arrival: int = 0
    packets: int = 0
    cc_errors: int = 0
    tei: int = 0
    scrambled: int = 0
    interval_errors: int = 0
    # bit 32 of the low word: a packet without TEI seen since the slot was taken or created
    trusted: int = 0
    key: tuple = (0, 0)

    def low_word(self):
        return ((self.valid << 63) | (self.cc << 59) | (self.duplicate_seen << 58)
                | (self.absent << 57) | (self.arrival << 33) | (self.trusted << 32) | self.packets)

    def high_word(self):
        return ((self.cc_errors << 48) | (self.tei << 32) | (self.scrambled << 16)
                | self.interval_errors)

    def set_low_word(self, value):
        """A window write of the low word; the trusted mark is taken from bit 32."""
        self.valid = (value >> 63) & 1
        self.cc = (value >> 59) & 0xF
        self.duplicate_seen = (value >> 58) & 1
        self.absent = (value >> 57) & 1
        self.arrival = (value >> 33) & 0xFFFFFF
        self.trusted = (value >> 32) & 1
        self.packets = value & 0xFFFFFFFF

    def set_high_word(self, value):
        """A window write of the high word."""
        self.cc_errors = (value >> 48) & 0xFFFF
        self.tei = (value >> 32) & 0xFFFF
        self.scrambled = (value >> 16) & 0xFFFF
        self.interval_errors = value & 0xFFFF


def count16(value):
    return min(value + 1, 0xFFFF)


def count32(value):
    return min(value + 1, 0xFFFFFFFF)


class Checker:
    def __init__(self):
        self.slots = {}

    def reset(self):
        self.slots = {}

    def limit(self, pid, config):
        return PID0_LIMIT_TICKS if pid == 0 else config.pid_period

    def check(self, header, slot, new, ticks, config, counters):
        if slot is None:
            if not header.tei:
                return None
            counters.tei_packets = count32(counters.tei_packets)
            body = (1 << 39) | (1 << 36) | (header.cc << 28)
            return Expect(record_value(3, header.tag, header.pid, body), MASK64 & ~field_mask(35, 32))
        state = SlotState(key=(header.tag, header.pid)) if new else self.slots[slot]
        # a slot whose every earlier packet carried TEI, its trusted mark clear, is still at its first packet
        first = new or not state.trusted
        expected_cc = header.cc if first else (state.cc + 1) & 0xF
        flags = {"new_pid": new, "cc_error": 0, "duplicate": 0, "tei": 0, "scrambled_psi": 0, "interval_error": 0}
        state.packets = count32(state.packets)
        state.absent = 0
        if header.tei:
            flags["tei"] = 1
            state.tei = count16(state.tei)
            counters.tei_packets = count32(counters.tei_packets)
        else:
            state.trusted = 1
            has_payload = header.payload_start < 188
            if not first and has_payload:
                if header.disc:
                    state.duplicate_seen = 0
                elif header.cc == state.cc:
                    if state.duplicate_seen:
                        flags["cc_error"] = 1
                    else:
                        flags["duplicate"] = 1
                        state.duplicate_seen = 1
                elif header.cc == expected_cc:
                    state.duplicate_seen = 0
                else:
                    flags["cc_error"] = 1
                    state.duplicate_seen = 0
            if has_payload or first:
                state.cc = header.cc
            if header.tsc:
                state.scrambled = count16(state.scrambled)
                if header.pid in (0, 1):
                    flags["scrambled_psi"] = 1
            limit = self.limit(header.pid, config)
            if not first and limit:
                if ((ticks - state.arrival) & 0xFFFFFF) > limit:
                    flags["interval_error"] = 1
                    state.interval_errors = count16(state.interval_errors)
            state.arrival = ticks
            if flags["cc_error"]:
                state.cc_errors = count16(state.cc_errors)
                counters.cc_errors = count32(counters.cc_errors)
        state.valid = 1
        self.slots[slot] = state
        send = (flags["new_pid"] or flags["cc_error"] or flags["tei"] or flags["scrambled_psi"]
                or flags["interval_error"])
        if not send:
            return None
        body = ((flags["new_pid"] << 42) | (flags["cc_error"] << 41) | (flags["duplicate"] << 40)
                | (flags["tei"] << 39) | (flags["scrambled_psi"] << 38) | (flags["interval_error"] << 37)
                | (expected_cc << 32) | (header.cc << 28) | (slot << 16))
        return Expect(record_value(3, header.tag, header.pid, body))

    def create(self, slot, tag, pid, ticks):
        # the creation's low word: valid, the arrival, the trusted mark clear, no PID 0 mark
        self.slots[slot] = SlotState(valid=1, arrival=ticks, key=(tag, pid))

    def window_write(self, slot, high, value):
        """A window write of a slot's low or high word; False when the model does not hold the slot."""
        state = self.slots.get(slot)
        if state is None:
            return False
        if high:
            state.set_high_word(value)
        else:
            state.set_low_word(value)
        return True

    def release(self, slot):
        del self.slots[slot]

    def due(self, ticks, config, mandatory):
        """Slots that a scan pass would report absent and slots that it would release."""
        absent = []
        release = []
        for slot in sorted(self.slots):
            state = self.slots[slot]
            if not state.valid:
                continue
            elapsed = (ticks - state.arrival) & 0xFFFFFF
            # the PID 0 limit follows the scanned entry's key, not a bit of the word
            limit = self.limit(state.key[1], config)
            if limit and elapsed > limit and not state.absent:
                absent.append(slot)
            if config.release_time and elapsed > config.release_time and state.key not in mandatory:
                release.append(slot)
        return absent, release

    def absent_record(self, slot):
        state = self.slots[slot]
        state.absent = 1
        tag, pid = state.key
        return Expect(record_value(4, tag, pid, (1 << 42) | (slot << 16)))


# section reassembler

class Context:
    def __init__(self):
        self.buffer = [None] * BUFFER_BYTES
        self.reset()

    def reset(self):
        self.disable()
        self.held = False

    def disable(self):
        self.cc = None
        self.version = None
        self.section = None


class Section:
    def __init__(self):
        self.data = []
        self.total = None
        self.too_long = False
        self.whole = True


class Sections:
    def __init__(self):
        self.contexts = [Context() for _ in range(CONTEXTS)]

    def reset(self):
        for context in self.contexts:
            context.reset()

    def held_mask(self):
        return sum(1 << index for index, context in enumerate(self.contexts) if context.held)

    def release(self, mask):
        for index, context in enumerate(self.contexts):
            if mask >> index & 1:
                context.held = False

    @staticmethod
    def match(header, config):
        for index in range(CONTEXTS):
            filter_a = config.filter_a[index]
            if filter_a >> 31 and ((filter_a >> 16) & 0xF) == header.tag and (filter_a & 0x1FFF) == header.pid:
                return index
        return None

    def packet(self, header, data, accepted_bytes, malformed, config, counters):
        records = []
        if not config.ctrl & CTRL_SECTION_ENABLE:
            return records
        if header.payload_start >= 188 or header.tei or header.tsc:
            return records
        index = self.match(header, config)
        if index is None:
            return records
        context = self.contexts[index]
        if context.cc is not None:
            if header.cc == context.cc:
                return records
            if header.cc != (context.cc + 1) & 0xF and not header.disc and context.section:
                records.append(self.abandon(index, 0))
        context.cc = header.cc
        payload = data[header.payload_start:max(header.payload_start, accepted_bytes)]
        if header.pusi and payload:
            pointer = payload[0]
            tail = payload[1:1 + pointer]
            if len(tail) < pointer and not malformed:
                raise Unspecified("pointer field beyond the packet")
            for position, byte in enumerate(tail):
                if not context.section:
                    if position:
                        raise Unspecified("pointer field longer than the open section")
                    break
                records += self.feed(index, byte, config, counters)
            if context.section and len(tail) == pointer:
                records.append(self.abandon(index, 0))
            for byte in payload[1 + pointer:]:
                if not context.section:
                    if byte == 0xFF:
                        break
                    context.section = Section()
                records += self.feed(index, byte, config, counters)
        elif not header.pusi:
            for byte in payload:
                if not context.section:
                    break
                records += self.feed(index, byte, config, counters)
        if malformed and context.section:
            records.append(self.abandon(index, 1))
        return records

    def abandon(self, index, reason):
        context = self.contexts[index]
        section = context.section
        context.section = None
        body = (2 << 40) | (index << 36) | reason
        mask = MASK64 & ~field_mask(11, 2)
        if len(section.data) >= 1:
            body |= section.data[0] << 28
        else:
            mask &= ~field_mask(35, 28)
        if len(section.data) >= 5:
            body |= ((section.data[3] << 8) | section.data[4]) << 12
        else:
            mask &= ~field_mask(27, 12)
        tag, pid = self.context_key(index)
        return Expect(record_value(5, tag, pid, body), mask)

    def context_key(self, index):
        return self.keys[index]

    def feed(self, index, byte, config, counters):
        context = self.contexts[index]
        section = context.section
        offset = len(section.data)
        section.data.append(byte)
        if not section.too_long:
            if context.held:
                section.whole = False
            elif offset < BUFFER_BYTES:
                context.buffer[offset] = byte
        if offset == 2:
            section.total = 3 + (((section.data[1] & 0x0F) << 8) | section.data[2])
            if section.total < 8:
                raise Unspecified("section shorter than 8 bytes")
            if section.total > BUFFER_BYTES:
                section.too_long = True
                tag, pid = self.context_key(index)
                body = (3 << 40) | (index << 36) | (section.data[0] << 28)
                return [Expect(record_value(5, tag, pid, body), MASK64 & ~field_mask(27, 0))]
        if section.total is not None and len(section.data) == section.total:
            context.section = None
            if section.too_long:
                return []
            return self.complete(index, section, config, counters)
        return []

    def complete(self, index, section, config, counters):
        context = self.contexts[index]
        data = section.data
        syntax = data[1] >> 7
        tag, pid = self.context_key(index)
        if syntax:
            if section.total < 5:
                raise Unspecified("section with syntax indicator that ends before its extension")
            table_id = data[0]
            extension = (data[3] << 8) | data[4]
            if section.total < 12 or crc32_mpeg2(data) != 0:
                counters.crc_errors = count32(counters.crc_errors)
                body = (0 << 40) | (index << 36) | (table_id << 28) | (extension << 12)
                return [Expect(record_value(5, tag, pid, body), MASK64 & ~field_mask(11, 2))]
        counters.sections = count32(counters.sections)
        if not syntax:
            return []
        version = (data[5] >> 1) & 0x1F
        current = data[5] & 1
        filter_a = config.filter_a[index]
        filter_b = config.filter_b[index]
        tracked = True
        if filter_a >> 30 & 1 and table_id != (filter_b >> 16) & 0xFF:
            tracked = False
        if filter_a >> 29 & 1 and extension != filter_b & 0xFFFF:
            tracked = False
        if not tracked or not current:
            return []
        if context.version is not None and context.version == version:
            return []
        if not section.whole:
            body = (2 << 40) | (index << 36) | (table_id << 28) | (extension << 12) | 2
            return [Expect(record_value(5, tag, pid, body), MASK64 & ~field_mask(11, 2))]
        old = 31 if context.version is None else context.version
        context.version = version
        context.held = True
        body = (1 << 40) | (index << 36) | (table_id << 28) | (extension << 12) | (version << 7) | (old << 2)
        return [Expect(record_value(5, tag, pid, body))]

    def buffer_word(self, index, word):
        """Expected 64-bit word of a context buffer and the mask of known bytes."""
        value = 0
        mask = 0
        for byte_index in range(8):
            byte = self.contexts[index].buffer[word * 8 + byte_index]
            shift = 56 - 8 * byte_index
            if byte is not None:
                value |= byte << shift
                mask |= 0xFF << shift
        return value, mask


# pcr unit

@dataclass
class ProgramState:
    locked: int = 0
    pcr: int = 0
    time: int = 0
    frequency: int = 0
    phase: int = 0
    drift: int = 0
    count: int = 0
    absent: int = 0
    released: bool = False
    histogram: list = field(default_factory=lambda: [0] * 16)

    def words(self):
        return [
            (self.locked << 63) | self.pcr,
            self.time,
            (to_unsigned(self.frequency, 32) << 32) | to_unsigned(self.phase, 32),
            (to_unsigned(self.drift, 32) << 32) | self.count,
        ]

    def histogram_words(self):
        return [sum(self.histogram[4 * word + bin_index] << (16 * bin_index) for bin_index in range(4))
                for word in range(4)]


PCR_WORD_MASKS = [MASK64 & ~field_mask(62, 42), field_mask(47, 0), MASK64, MASK64]


class Pcr:
    def __init__(self):
        self.programs = [ProgramState() for _ in range(PROGRAMS)]

    def reset(self):
        self.programs = [ProgramState() for _ in range(PROGRAMS)]

    def release(self, program):
        self.programs[program].released = True

    def take_again(self, program):
        self.programs[program] = ProgramState()

    def sample(self, header, program, pcr_value, time_ns, counters):
        state = self.programs[program]
        counters.pcr_samples = count32(counters.pcr_samples)
        state.absent = 0
        if not state.locked:
            state.locked = 1
            state.pcr = pcr_value
            state.time = time_ns
            state.frequency = state.phase = state.drift = 0
            state.count = count32(state.count)
            return None
        delta_time = (time_ns - state.time) % (1 << 48)
        delta_pcr = (pcr_value - state.pcr) % PCR_MODULUS
        repetition = int(delta_time > REPETITION_NS)
        discontinuity = int(delta_time > DISCONTINUITY_NS and not header.disc)
        delta_pcr_ns = (delta_pcr * NS_PER_TICK_NUMERATOR) >> 16
        advance = delta_time + ((delta_time * state.frequency) >> 32)
        error = state.phase + advance - delta_pcr_ns
        body_common = (repetition << 41) | (discontinuity << 40) | (header.disc << 37) | (program << 31)
        state.count = count32(state.count)
        if delta_time >= 1 << 30 or delta_pcr >= 1 << 32 or abs(error) >= 1 << 20:
            state.pcr = pcr_value
            state.time = time_ns
            state.frequency = state.phase = state.drift = 0
            body = body_common | (1 << 39)
            mask = MASK64 & ~field_mask(30, 0) & ~(1 << 42) & ~(1 << 38)
            return Expect(record_value(6, header.tag, header.pid, body), mask)
        new_frequency = saturate(state.frequency - 32 * error, 32)
        state.drift = saturate(new_frequency - state.frequency, 32)
        accuracy = int(abs(error) > ACCURACY_NS)
        frequency_flag = int(abs(new_frequency) > FREQUENCY_LIMIT >= abs(state.frequency))
        state.frequency = new_frequency
        state.phase = error >> 2
        state.pcr = pcr_value
        state.time = time_ns
        bin_index = min(max(error // 64 + 8, 0), 15)
        state.histogram[bin_index] = min(state.histogram[bin_index] + 1, 0xFFFF)
        if accuracy:
            counters.pcr_errors = count32(counters.pcr_errors)
        if not (accuracy or repetition or discontinuity or frequency_flag):
            return None
        body = (body_common | (accuracy << 42) | (frequency_flag << 38)
                | to_unsigned(saturate(error, 31), 31))
        return Expect(record_value(6, header.tag, header.pid, body))

    def absence_scan(self, time_ns):
        records = []
        for index, state in enumerate(self.programs):
            if state.locked and not state.absent and not state.released \
                    and (time_ns - state.time) % (1 << 48) > PCR_ABSENCE_NS:
                state.absent = 1
                records.append(Expect(record_value(7, 0, 0, (1 << 42) | (index << 31)),
                                      MASK64 & ~field_mask(59, 43)))
        return records

    def pending_absence(self, time_ns):
        return any(state.locked and not state.absent and not state.released
                   and (time_ns - state.time) % (1 << 48) > PCR_ABSENCE_NS for state in self.programs)


# registers and counters

COUNTER_NAMES = ["packets", "sync_errors", "malformed", "discarded", "refused", "dropped",
                 "cc_errors", "tei_packets", "pcr_samples", "pcr_errors", "crc_errors",
                 "sections", "slots_used", "programs_used", "section_dropped"]
COUNTER_ADDRESS = {name: 0x100 + 4 * index for index, name in enumerate(COUNTER_NAMES)}


class Counters:
    def __init__(self):
        for name in COUNTER_NAMES:
            setattr(self, name, 0)

    def clear(self):
        for name in COUNTER_NAMES:
            if name not in ("slots_used", "programs_used"):
                setattr(self, name, 0)


@dataclass
class Config:
    ctrl: int = 0x7
    pid_period: int = 0
    filter_a: list = field(default_factory=lambda: [0] * CONTEXTS)
    filter_b: list = field(default_factory=lambda: [0] * CONTEXTS)
    streams: int = 0
    release_time: int = 0
    mandatory: list = field(default_factory=lambda: [0] * MANDATORY_ENTRIES)

    def copy(self):
        return Config(self.ctrl, self.pid_period, list(self.filter_a), list(self.filter_b), self.streams,
                      self.release_time, list(self.mandatory))

    def mandatory_keys(self):
        """Keys in force, PAT of each enabled stream first, then the table's entries in order."""
        keys = [(tag, 0) for tag in range(STREAMS) if self.streams >> tag & 1]
        for entry in self.mandatory:
            key = ((entry >> 16) & 0xF, entry & 0x1FFF)
            if entry >> 31 and self.streams >> key[0] & 1 and key not in keys:
                keys.append(key)
        return keys


REG_ID = 0x000
REG_STATUS = 0x004
REG_CTRL = 0x008
REG_PID_PERIOD = 0x00C
REG_APPLY = 0x010
REG_WIN_SEL = 0x014
REG_WIN_DATA_LO = 0x018
REG_WIN_DATA_HI = 0x01C
REG_WIN_CMD = 0x020
REG_CTX_RELEASE = 0x024
REG_CTX_HELD = 0x028
REG_STREAMS = 0x02C
REG_PID_RELEASE = 0x030
REG_RELEASE_TIME = 0x034
REG_MANDATORY = 0x0C0
REG_COUNTER_CLEAR = 0x13C
ID_VALUE = 0x54534131

WRITABLE_MASK = {REG_CTRL: 0x7, REG_PID_PERIOD: 0x00FFFFFF, REG_WIN_SEL: 0x000F01FF,
                 REG_WIN_DATA_LO: 0xFFFFFFFF, REG_WIN_DATA_HI: 0xFFFFFFFF, REG_STREAMS: 0x0000FFFF,
                 REG_RELEASE_TIME: 0x00FFFFFF}
for _index in range(CONTEXTS):
    WRITABLE_MASK[0x40 + 8 * _index] = 0xE00F1FFF
    WRITABLE_MASK[0x44 + 8 * _index] = 0x00FFFFFF
for _index in range(MANDATORY_ENTRIES):
    WRITABLE_MASK[REG_MANDATORY + 4 * _index] = 0x800F1FFF
PCLK_REGISTERS = {REG_ID, REG_STATUS} | set(WRITABLE_MASK)
CORE_REGISTERS = ({REG_APPLY, REG_WIN_CMD, REG_CTX_RELEASE, REG_CTX_HELD, REG_PID_RELEASE, REG_COUNTER_CLEAR}
                  | set(COUNTER_ADDRESS.values()))


def listed(address):
    return address in WRITABLE_MASK or address in CORE_REGISTERS or address in (REG_ID, REG_STATUS)


class ApbRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: 0 for address in WRITABLE_MASK}
        self.values[REG_CTRL] = 0x7

    def write(self, address, data):
        if address in WRITABLE_MASK:
            self.values[address] = data & WRITABLE_MASK[address]

    def config(self):
        return Config(self.values[REG_CTRL], self.values[REG_PID_PERIOD],
                      [self.values[0x40 + 8 * index] for index in range(CONTEXTS)],
                      [self.values[0x44 + 8 * index] for index in range(CONTEXTS)],
                      self.values[REG_STREAMS], self.values[REG_RELEASE_TIME],
                      [self.values[REG_MANDATORY + 4 * index] for index in range(MANDATORY_ENTRIES)])


# top

@dataclass
class PacketResult:
    records: list
    header: Header = None
    slot: int = None


class Analyzer:
    def __init__(self):
        self.lookup = Lookup()
        self.checker = Checker()
        self.sections = Sections()
        self.sections.keys = [(0, 0)] * CONTEXTS
        self.pcr = Pcr()
        self.counters = Counters()
        self.registers = ApbRegisters()
        self.config = Config()
        self.open_packet = None

    def core_reset(self):
        self.lookup.reset()
        self.checker.reset()
        self.sections.reset()
        self.pcr.reset()
        self.counters = Counters()
        self.config = Config()
        self.sections.keys = [(0, 0)] * CONTEXTS
        self.open_packet = None

    def apb_reset(self):
        self.registers.reset()

    def apply(self, ticks=0, cycle=(0, 0)):
        """Loads the applied registers and creates the slots of mandatory keys that have none, at tick
        ticks; returns the records of refused creations."""
        self.config = self.registers.config()
        self.sections.keys = [((value >> 16) & 0xF, value & 0x1FFF) for value in self.config.filter_a]
        for value, context in zip(self.config.filter_a, self.sections.contexts):
            if not value >> 31:
                context.disable()
        return self.create_mandatory(ticks, cycle)

    def creations_due(self):
        return [key for key in self.config.mandatory_keys() if not self.lookup.find(*key)]

    def create_mandatory(self, ticks, cycle):
        records = []
        for tag, pid in self.creations_due():
            slot, _, refusal = self.lookup.place(tag, pid, False)
            if refusal:
                self.counters.refused = count32(self.counters.refused)
                record = self.lookup.refusal(Header(tag, pid, 0, 0, 0, 0, 0, 0, False, 0, 188), refusal, cycle)
                if record:
                    records.append(record)
                continue
            self.checker.create(slot, tag, pid, ticks & 0xFFFFFF)
        self.update_use()
        return records

    def update_use(self):
        self.counters.slots_used = self.lookup.slots_used()
        self.counters.programs_used = self.lookup.programs_used()

    def release_refused(self, tag, pid):
        """Why a PID_RELEASE of the key ends with apb_pslverr, or None."""
        if (tag, pid) in self.config.mandatory_keys():
            return "mandatory"
        if not self.lookup.find(tag, pid):
            return "no slot"
        if len(self.lookup.free_slots) >= FREE_SLOTS:
            return "free list full"
        return None

    def release(self, tag, pid):
        """Releases a key's slot and program; returns its type-4 record."""
        slot, program = self.lookup.remove(tag, pid)
        self.checker.release(slot)
        if program is not None:
            self.pcr.release(program)
        self.update_use()
        return Expect(record_value(4, tag, pid, (1 << 41) | (slot << 16)))

    # ingress: beats arrive as (data bytes of the packet, accepted beat count, sop, eop beat)

    def packet(self, tag, data, beats=24, eop_beat=23, sop=True, tod0=0, tod1=0, cycle=(0, 0)):
        """One PKT command: beats 0..beats-1 of data, ts_sop on beat 0 when sop,
        ts_eop on beat eop_beat (None for none)."""
        records = []
        for beat in range(beats):
            is_sop = sop and beat == 0
            is_eop = eop_beat == beat
            if is_sop:
                records += self.close_open_packet(malformed_at=None)
                if data[0] != 0x47:
                    self.counters.sync_errors = count32(self.counters.sync_errors)
                    pid = ((data[1] & 0x1F) << 8) | data[2]
                    records.append(Expect(record_value(1, tag, pid, 1 << 42), MASK64 & ~field_mask(4, 0)))
                    self.open_packet = None
                    continue
                self.counters.packets = count32(self.counters.packets)
                self.open_packet = {"tag": tag, "data": data, "beat": 0, "tod0": tod0, "tod1": tod1,
                                    "cycle": cycle}
                records += self.launch_header()
            elif self.open_packet is None:
                self.counters.discarded = count32(self.counters.discarded)
                continue
            else:
                self.open_packet["beat"] += 1
                if self.open_packet["beat"] == 1:
                    records += self.beat_one()
            if is_eop:
                last = self.open_packet["beat"]
                records += self.finish_packet(malformed=last != 23, last_beat=last)
            elif self.open_packet is not None and self.open_packet["beat"] == 23:
                records += self.finish_packet(malformed=True, last_beat=23)
        return records

    def close_open_packet(self, malformed_at):
        if self.open_packet is None:
            return []
        return self.finish_packet(malformed=True, last_beat=self.open_packet["beat"])

    def launch_header(self):
        packet = self.open_packet
        header = parse_header(packet["tag"], packet["data"])
        packet["header"] = header
        records = []
        slot, new, refusal, program = self.lookup.access(header)
        if refusal:
            self.counters.refused = count32(self.counters.refused)
            record = self.lookup.refusal(header, refusal, packet["cycle"])
            if record:
                records.append(record)
        self.update_use()
        for taken in self.lookup.retaken:
            self.pcr.take_again(taken)
        self.lookup.retaken = []
        packet["slot"] = slot
        packet["program"] = program
        ticks = (packet["tod0"] >> 26) & 0xFFFFFF
        record = self.checker.check(header, slot, new, ticks, self.config, self.counters)
        if record:
            records.append(record)
        return records

    def beat_one(self):
        packet = self.open_packet
        header = packet["header"]
        if not header.pcr_valid or packet["program"] is None or header.tei:
            return []
        if not self.config.ctrl & CTRL_PCR_ENABLE:
            return []
        record = self.pcr.sample(header, packet["program"], header.pcr_value, packet["tod1"] >> 16, self.counters)
        return [record] if record else []

    def finish_packet(self, malformed, last_beat):
        packet = self.open_packet
        self.open_packet = None
        header = packet["header"]
        records = []
        if malformed:
            self.counters.malformed = count32(self.counters.malformed)
            records.append(Expect(record_value(1, header.tag, header.pid, (1 << 41) | last_beat)))
        accepted = min(188, 8 * (last_beat + 1))
        records += self.sections.packet(header, packet["data"], accepted, malformed, self.config, self.counters)
        return records

    # absence scans, evaluated at a point where the testbench waits long enough

    def absence_scan(self, tod):
        """Records of a full scan pass at time of day tod. Records of one pass come in the order of the
        scan, which starts at a slot that the model does not know."""
        if not self.config.ctrl & CTRL_ABSENCE_SCAN:
            return []
        absent, release = self.checker.due((tod >> 26) & 0xFFFFFF, self.config, self.config.mandatory_keys())
        room = FREE_SLOTS - len(self.lookup.free_slots)
        if len(release) > 1 and room:
            raise Unspecified("slots %s released in one pass, in the order of the scan" % release)
        released = release[:room]
        records = [self.checker.absent_record(slot) for slot in absent if slot not in released]
        for slot in released:
            record = self.release(*self.checker.slots[slot].key)
            if slot in absent:
                record.value |= 1 << 42
            records.append(record)
        for record in records:
            record.unordered = len(records) > 1
        return records + self.pcr.absence_scan(tod >> 16)

    def absence_pending(self, tod):
        if not self.config.ctrl & CTRL_ABSENCE_SCAN:
            return False
        absent, release = self.checker.due((tod >> 26) & 0xFFFFFF, self.config, self.config.mandatory_keys())
        room = FREE_SLOTS - len(self.lookup.free_slots)
        return bool(absent) or bool(release and room) or self.pcr.pending_absence(tod >> 16)

    # register reads as the core gives them

    def counter(self, name):
        return getattr(self.counters, name)

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return 1
        if address in self.registers.values:
            return self.registers.values[address]
        if address == REG_CTX_HELD:
            return self.sections.held_mask()
        for name, counter_address in COUNTER_ADDRESS.items():
            if address == counter_address:
                return self.counter(name)
        return 0

    def memory_word(self, memory, word):
        """Expected value and mask of a window read, or None when unknown."""
        if memory in (0, 1):
            return self.lookup.ways[memory][word & 0x1FF], MASK64 & ~field_mask(5, 0) & ~field_mask(37, 32)
        if 2 <= memory <= 5:
            bank = (memory - 2) >> 1
            slot = (bank << 9) | (word & 0x1FF)
            state = self.checker.slots.get(slot)
            if state is None:
                return None
            if (memory - 2) & 1:
                return state.high_word(), MASK64
            return state.low_word(), MASK64
        if 6 <= memory <= 9:
            index = ((memory - 6) << 2) | ((word >> 7) & 3)
            return self.sections.buffer_word(index, word & 0x7F)
        if memory == 10:
            program = (word >> 2) & 0x3F
            state = self.pcr.programs[program]
            return state.words()[word & 3], PCR_WORD_MASKS[word & 3]
        if memory == 11:
            program = (word >> 2) & 0x3F
            return self.pcr.programs[program].histogram_words()[word & 3], MASK64
        return None
