"""Command stream of one testbench run, built beside the reference model."""

from tsa_model import (Analyzer, Unspecified, MASK64, COUNTER_ADDRESS, REG_APPLY, REG_CTX_RELEASE,
                       REG_COUNTER_CLEAR, REG_PID_RELEASE, REG_WIN_SEL, REG_WIN_CMD, REG_WIN_DATA_LO,
                       REG_WIN_DATA_HI, CORE_REGISTERS, PCLK_REGISTERS, parse_header)

OP_END = 0x00
OP_PACKET = 0x01
OP_PACKET_PCR = 0x02
OP_PACKET_FULL = 0x03
OP_IDLE = 0x04
OP_EXPECT = 0x05
OP_EXPECT_BLOCK = 0x06
OP_DRAIN = 0x07
OP_APB = 0x08
OP_APB_SYNC = 0x09
OP_RESET_CORE = 0x0A
OP_RESET_APB = 0x0B
OP_WAIT_READY = 0x0C
OP_EVENT_MODE = 0x0D
OP_TOD_SET = 0x0E
OP_TOD_STEP = 0x0F
OP_MEASURE_START = 0x10
OP_MEASURE_STOP = 0x11
OP_LATENCY_ARM = 0x12
OP_LATENCY_CHECK = 0x13
OP_CHECK_GROUPS = 0x14
OP_CHECK_DROPS = 0x15
OP_STEP = 0x16
OP_WAIT_PCLK = 0x17
OP_TEST_MODE = 0x18
OP_CHECK_ORDERS = 0x19
OP_ALIGN_CLOCKS = 0x1A
OP_APB_PCLK_STOP = 0x1B
OP_MARK = 0x1C
OP_IDLE_PAST_MARK = 0x1D

RESP_OKAY = 0
RESP_ERROR = 1
RESP_ANY = 2
RESP_ANY_OR_CUT = 3

CHECK_NONE = 0
CHECK_EXACT = 1
CHECK_MASKED = 2
CHECK_EITHER = 3
CHECK_VARIABLE = 4
CHECK_UNREPORTED = 5

IMAGE_MAGIC = 0x54534143
IMAGE_WORDS = 1 << 17
CLK_NS = 8.51
PCLK_NS = 20.0
FRACTION = 1 << 16
QUIESCE_CYCLES = 64
CREATION_CYCLES = 300
IN_FLIGHT_PACKETS = 4


def ns(value):
    """Time of day in ns as the 48.16 fixed-point port value."""
    return int(round(value * FRACTION)) & MASK64


class Case:
    def __init__(self, name):
        self.name = name
        self.model = Analyzer()
        self.program = []
        self.bodies = []
        self.body_address = {}
        self.cycle = [0, 0]
        self.mark_cycle = 0
        self.tod = ns(3_600_000_000_000)
        self.tod_pin = self.tod
        self.tod_step_packet = ns(24 * CLK_NS)
        self.tod_step_beat = ns(CLK_NS)
        self.tod_step_idle = ns(CLK_NS)
        self.steps = []
        self.recent = []
        self.absence_allowed = False
        self.after_packet = False
        self.abnormal_end = False
        self.overlay = {}
        self.emit(OP_TOD_STEP << 56, self.tod_step_packet, self.tod_step_beat, self.tod_step_idle)
        self.emit(OP_TOD_SET << 56, self.tod)

    # emission

    def emit(self, *words):
        self.program.append(("words", [word & MASK64 for word in words]))

    def step(self, label):
        self.steps.append(label)
        self.emit((OP_STEP << 56) | len(self.steps))

    def expect(self, records, optional=False, group=0):
        entries = []
        for record in records:
            if optional:
                record.optional = True
            if group:
                record.group = group
            entries.append(record)
        if entries:
            self.program.append(("expect", entries))
        return entries

    def advance(self, low, high=None):
        self.cycle[0] += low
        self.cycle[1] += low if high is None else high

    # time of day

    def tod_steps(self, packet_ns=None, beat_ns=None, idle_ns=None):
        if packet_ns is not None:
            self.tod_step_packet = ns(packet_ns)
        if beat_ns is not None:
            self.tod_step_beat = ns(beat_ns)
        if idle_ns is not None:
            self.tod_step_idle = ns(idle_ns)
        self.emit(OP_TOD_STEP << 56, self.tod_step_packet, self.tod_step_beat, self.tod_step_idle)

    def tod_set(self, value):
        self.tod = value & MASK64
        self.tod_pin = self.tod
        self.emit(OP_TOD_SET << 56, self.tod)
        self.check_absence(self.tod)

    def tod_advance(self, delta_ns):
        self.tod_set(self.tod + ns(delta_ns))

    def check_absence(self, tod):
        if not self.absence_allowed and self.model.absence_pending(tod):
            raise Unspecified("%s: an absence record would depend on the scan position" % self.name)

    # packets

    def body(self, data):
        key = bytes(data)
        if key not in self.body_address:
            self.body_address[key] = 1 + 23 * len(self.bodies)
            self.bodies.append(key)
        return self.body_address[key]

    def packet(self, tag, data, beats=24, eop=23, sop=True, gap=0, gap01=0, tod0=None, tod1=None,
               abortable=False, optional=False, group=0, models=None):
        """Models a packet and emits it; with models, each (model, group) pair gives
        records, those common to all are mandatory and the others go to their group."""
        data = list(data)
        assert len(data) == 188
        explicit_tod = tod0 is not None
        if tod0 is None:
            self.tod = (self.tod + self.tod_step_packet) & MASK64
            tod0 = self.tod
            tod1 = (tod0 + self.tod_step_beat) & MASK64
        else:
            if tod1 is None:
                tod1 = (tod0 + self.tod_step_beat) & MASK64
            self.tod = tod0
        self.advance(gap)
        cycle = tuple(self.cycle)
        if models is None:
            records = self.model.packet(tag, data, beats, eop, sop, tod0, tod1, cycle)
            entries = self.expect(records, optional, group)
        else:
            outcomes = [(model.packet(tag, data, beats, eop, sop, tod0, tod1, cycle), group)
                        for model, group in models]
            keys = [set((record.value, record.mask) for record in records) for records, _ in outcomes]
            common = set.intersection(*keys)
            records = [record for record in outcomes[0][0] if (record.value, record.mask) in common]
            entries = list(self.expect(records, optional))
            for own, group in outcomes:
                entries = entries + self.expect([record for record in own if (record.value, record.mask) not in common],
                                                True, group)
        self.advance(beats + gap01, beats + gap01 + (24 if self.abnormal_end else 0))
        self.abnormal_end = beats != 24 or eop != 23 or not sop
        self.recent.append(entries)
        self.recent = self.recent[-IN_FLIGHT_PACKETS:]
        self.check_absence(tod1)
        self.tod_pin = tod1 if beats > 1 else tod0
        self.emit_packet(tag, data, beats, eop, sop, gap, gap01, tod0, tod1, abortable, explicit_tod)
        return records

    def emit_packet(self, tag, data, beats, eop, sop, gap, gap01, tod0, tod1, abortable, explicit_tod):
        header = parse_header(tag, data)
        pcr_field = None
        if header.pcr_valid:
            pcr_field = 0
            for index in range(6, 12):
                pcr_field = (pcr_field << 8) | data[index]
        body = data[4:]
        if pcr_field is not None:
            body[2:8] = [0] * 6
        address = self.body(body)
        assert address < 1 << 20
        word0 = (tag << 52) | (data[1] << 44) | (data[2] << 36) | (data[3] << 28) | address
        simple = (beats == 24 and eop == 23 and sop and gap < 256 and gap01 == 0 and not explicit_tod
                  and not abortable and data[0] == 0x47)
        if simple:
            word0 |= gap << 20
        if simple and pcr_field is None:
            self.emit((OP_PACKET << 56) | word0)
        elif simple:
            self.emit((OP_PACKET_PCR << 56) | word0, pcr_field)
        else:
            options = ((int(pcr_field is not None) << 63) | (int(explicit_tod) << 62) | (int(not sop) << 61)
                       | (int(abortable) << 60) | (data[0] << 48) | (beats << 40)
                       | ((eop or 0) << 35) | (int(eop is not None) << 34) | (gap << 24) | (gap01 << 16))
            words = [(OP_PACKET_FULL << 56) | word0, options]
            if pcr_field is not None:
                words.append(pcr_field)
            if explicit_tod:
                words += [tod0, tod1]
            self.emit(*words)
        self.after_packet = True

    def idle(self, cycles):
        while cycles > 0:
            chunk = min(cycles, 0xFFFFFFFF)
            self.emit((OP_IDLE << 56) | chunk)
            self.advance(chunk)
            cycles -= chunk

    def mark(self):
        """Marks this cycle in the testbench. The cycle count is taken as exact here, so the earlier stamp of the
        type-2 rate limit widens by the spread given up."""
        self.emit(OP_MARK << 56)
        spread = self.cycle[1] - self.cycle[0]
        self.cycle[1] = self.cycle[0]
        self.mark_cycle = self.cycle[0]
        stamp = self.model.lookup.last_record_cycle
        if stamp is not None:
            self.model.lookup.last_record_cycle = (stamp[0] - spread, stamp[1])

    def idle_past_mark(self, cycles):
        """Idles until the given number of cycles has passed since the mark."""
        self.emit((OP_IDLE_PAST_MARK << 56) | cycles)
        target = self.mark_cycle + cycles
        self.cycle = [max(self.cycle[0], target), max(self.cycle[1], target)]

    def quiesce(self):
        if self.after_packet:
            self.idle(QUIESCE_CYCLES)
            self.after_packet = False

    def drain(self, timeout=4000, quiet=48):
        self.emit((OP_DRAIN << 56) | (quiet << 32) | timeout)
        self.advance(quiet, timeout + quiet)
        self.recent = []

    def absence_wait(self, cycles, filler=None):
        """Lets the absence scans run over every slot and program."""
        records = self.model.absence_scan(self.tod)
        self.expect(records)
        if filler:
            filler(cycles)
        else:
            self.idle(cycles)
        return records

    # apb

    def apb(self, write, address, data=0, response=RESP_OKAY, check=CHECK_NONE, mask=0xFFFFFFFF, alternative=0,
            background=False, max_cycles=0, stop=None):
        if address in CORE_REGISTERS and not background:
            self.quiesce()
        opcode = OP_APB if stop is None else OP_APB_PCLK_STOP
        words = [(opcode << 56) | (int(write) << 55) | (int(background) << 54) | (response << 52)
                 | (address << 40) | (check << 37) | (max_cycles << 32) | (data & 0xFFFFFFFF)]
        if check in (CHECK_MASKED, CHECK_EITHER):
            words.append((mask << 32) | (alternative & 0xFFFFFFFF))
        if stop is not None:
            words.append((stop[0] << 16) | stop[1])
        self.emit(*words)
        core = address in CORE_REGISTERS
        self.advance(int(2 * PCLK_NS / CLK_NS), int((45 if core else 3) * PCLK_NS / CLK_NS))

    def write(self, address, data, response=RESP_OKAY, background=False, model=True):
        if model and response != RESP_ERROR:
            self.model.registers.write(address, data)
        max_cycles = 1 if address in PCLK_REGISTERS and response == RESP_OKAY else 0
        self.apb(True, address, data, response, background=background, max_cycles=max_cycles)

    def read(self, address, expected=None, mask=0xFFFFFFFF, response=RESP_OKAY, alternative=None,
             background=False, max_cycles=None):
        if expected is None and response == RESP_OKAY:
            expected = self.model.read(address)
        if expected is None:
            check = CHECK_NONE
            expected = 0
        elif alternative is not None:
            check = CHECK_EITHER
        elif mask != 0xFFFFFFFF:
            check = CHECK_MASKED
        else:
            check = CHECK_EXACT
        if max_cycles is None:
            max_cycles = 1 if address in PCLK_REGISTERS and response == RESP_OKAY else 0
        self.apb(False, address, expected, response, check, mask, alternative or 0, background, max_cycles)

    def read_variable(self, address):
        self.apb(False, address, 0, RESP_OKAY, CHECK_VARIABLE)

    def read_unreported(self, address):
        """Reads a count that must equal the records lost but not reported in type-15 records, and not 0."""
        self.apb(False, address, 0, RESP_OKAY, CHECK_UNREPORTED)

    def read_cut_by_stopped_reset(self, address, access_cycles, low_cycles=4):
        """A background read that presetn cuts after access_cycles with pclk held low, in test mode only. The
        next queued transfer meets the first pclk edge after the reset."""
        self.apb(False, address, response=RESP_ANY_OR_CUT, background=True, stop=(access_cycles, low_cycles))
        self.advance(int((access_cycles + low_cycles + 2) * PCLK_NS / CLK_NS))
        self.model.apb_reset()
        self.after_packet = False

    def apb_sync(self):
        self.emit(OP_APB_SYNC << 56)

    def apply(self, background=False):
        """With mandatory keys that have no slot, waits until their slots are created."""
        due = [key for key in self.model.registers.config().mandatory_keys() if not self.model.lookup.find(*key)]
        self.write(REG_APPLY, 1, model=False, background=background)
        self.expect(self.model.apply((self.tod_pin >> 26) & 0xFFFFFF, tuple(self.cycle)))
        if due and not background:
            self.idle(CREATION_CYCLES)
        return due

    def release_key(self, tag, pid, background=False):
        """PID_RELEASE of a key, with the response and record the model gives."""
        if self.model.release_refused(tag, pid):
            self.write(REG_PID_RELEASE, (tag << 16) | pid, response=RESP_ERROR, background=background, model=False)
            return None
        record = self.expect([self.model.release(tag, pid)])[0]
        self.write(REG_PID_RELEASE, (tag << 16) | pid, background=background, model=False)
        return record

    def configure(self, ctrl=0x7, pid_period=0, filters=()):
        self.write(0x008, ctrl)
        self.write(0x00C, pid_period)
        for index, (filter_a, filter_b) in enumerate(filters):
            self.write(0x40 + 8 * index, filter_a)
            self.write(0x44 + 8 * index, filter_b)
        self.apply()

    def release(self, mask):
        self.write(REG_CTX_RELEASE, mask, model=False)
        self.model.sections.release(mask)

    def counter_clear(self):
        self.write(REG_COUNTER_CLEAR, 1, model=False)
        self.model.counters.clear()

    def read_counters(self, names=None):
        for name, address in COUNTER_ADDRESS.items():
            if names is None or name in names:
                self.read(address)

    def window_read(self, memory, word, expected=None, alternatives=None, background=False):
        self.write(REG_WIN_SEL, (memory << 16) | word, background=background)
        self.write(REG_WIN_CMD, 1, model=False, background=background)
        if alternatives:
            (first, mask), second = alternatives
            self.read(REG_WIN_DATA_LO, first & 0xFFFFFFFF, mask & 0xFFFFFFFF, alternative=second & 0xFFFFFFFF)
            self.read(REG_WIN_DATA_HI, first >> 32, mask >> 32, alternative=second >> 32)
            self.model.registers.values[REG_WIN_DATA_LO] = None
            self.model.registers.values[REG_WIN_DATA_HI] = None
            return
        if expected is None:
            expected = self.model.memory_word(memory, word) if self.checker_slot_known(memory, word) else None
            expected = expected or self.overlay.get((memory, word)) or self.model.memory_word(memory, word)
        if expected is None:
            value, mask = 0, 0
        else:
            value, mask = expected
        self.model.registers.values[REG_WIN_DATA_LO] = value & 0xFFFFFFFF if mask & 0xFFFFFFFF == 0xFFFFFFFF else None
        self.model.registers.values[REG_WIN_DATA_HI] = value >> 32 if mask >> 32 == 0xFFFFFFFF else None
        self.read(REG_WIN_DATA_LO, value & 0xFFFFFFFF, mask & 0xFFFFFFFF, background=background)
        self.read(REG_WIN_DATA_HI, value >> 32, mask >> 32, background=background)

    def window_write(self, memory, word, value):
        self.write(REG_WIN_SEL, (memory << 16) | word)
        self.write(REG_WIN_DATA_LO, value & 0xFFFFFFFF)
        self.write(REG_WIN_DATA_HI, value >> 32)
        self.write(REG_WIN_CMD, 2, model=False)
        self.model_window_write(memory, word, value)

    def checker_slot_known(self, memory, word):
        """Whether a checker bank word belongs to a slot whose state the model holds."""
        if not 2 <= memory <= 5:
            return False
        return ((((memory - 2) >> 1) << 9) | (word & 0x1FF)) in self.model.checker.slots

    def model_window_write(self, memory, word, value):
        if self.checker_slot_known(memory, word):
            # a written checker word is the slot's state from then on, its bit 32 the trusted mark
            self.overlay.pop((memory, word & 0x1FF), None)
            self.model.checker.window_write((((memory - 2) >> 1) << 9) | (word & 0x1FF), (memory - 2) & 1, value)
            return
        if memory in (0, 1):
            self.model.lookup.ways[memory][word & 0x1FF] = value
        elif 6 <= memory <= 9:
            index = ((memory - 6) << 2) | ((word >> 7) & 3)
            for byte_index in range(8):
                self.model.sections.contexts[index].buffer[(word & 0x7F) * 8 + byte_index] = \
                    (value >> (56 - 8 * byte_index)) & 0xFF
            return
        elif memory in (10, 11):
            word &= 0xFF
        self.overlay[(memory, word)] = (value, MASK64)

    # resets

    def reset_core(self, cycles=4, background=False, delay=0, phase_ps=0, model=True):
        self.emit((OP_RESET_CORE << 56) | (int(background) << 55) | (delay << 32) | (cycles << 16) | phase_ps)
        if not background:
            self.advance(cycles)
        if model:
            self.core_reset_model()

    def core_reset_model(self):
        self.model.core_reset()
        for key in list(self.overlay):
            if key[0] in (0, 1, 10, 11):
                del self.overlay[key]

    def reset_apb(self, cycles=4, background=False, delay=0, phase_ps=0, settle=True):
        """With settle, waits until the APB side has left its own reset."""
        self.emit((OP_RESET_APB << 56) | (int(background) << 55) | (delay << 32) | (cycles << 16) | phase_ps)
        if not background:
            self.advance(int(cycles * PCLK_NS / CLK_NS) + 1)
            if settle:
                self.wait_pclk(4)
        self.model.apb_reset()
        self.after_packet = False

    def wait_ready(self):
        self.emit(OP_WAIT_READY << 56)
        self.advance(520, 1100)
        self.after_packet = False

    def power_up(self):
        self.reset_apb(8)
        self.reset_core(8)
        self.wait_ready()

    def in_flight_optional(self):
        for entries in self.recent:
            for record in entries:
                record.optional = True
        self.recent = []

    def wait_pclk(self, cycles):
        self.emit((OP_WAIT_PCLK << 56) | cycles)
        self.advance(int(cycles * PCLK_NS / CLK_NS), int(cycles * PCLK_NS / CLK_NS) + 2)

    # testbench controls

    def test_mode(self, value):
        """Sets the static test_mode pin; only while both resets are low, as at the start of a run."""
        self.emit((OP_TEST_MODE << 56) | int(value))

    def event_mode(self, mode, probability=255, lossy=False):
        self.emit((OP_EVENT_MODE << 56) | (mode << 48) | (probability << 40) | (int(lossy) << 39))

    def measure_start(self):
        self.emit(OP_MEASURE_START << 56)

    def measure_stop(self):
        self.emit(OP_MEASURE_STOP << 56)

    def latency_arm(self):
        self.emit(OP_LATENCY_ARM << 56)

    def latency_check(self, expected, figure=False):
        self.emit((OP_LATENCY_CHECK << 56) | (int(figure) << 8) | expected)

    def check_groups(self, first, second):
        self.emit((OP_CHECK_GROUPS << 56) | (first << 8) | second)

    def check_drops(self):
        self.emit(OP_CHECK_DROPS << 56)

    def check_orders(self, first, second):
        self.emit((OP_CHECK_ORDERS << 56) | (first << 8) | second)

    def align_clocks(self, lag_ps):
        """Waits for a clk falling edge that follows a pclk falling edge by lag_ps to lag_ps + 3 ns."""
        self.emit((OP_ALIGN_CLOCKS << 56) | lag_ps)
        self.advance(0, int(4 * PCLK_NS / CLK_NS) + 1)

    # output

    def image(self):
        words = []
        for body in self.bodies:
            for index in range(23):
                word = 0
                for byte in body[8 * index:8 * index + 8]:
                    word = (word << 8) | byte
                words.append(word)
        start = 1 + len(words)
        program = []
        for kind, item in self.program:
            if kind == "words":
                program += item
                continue
            block = []
            for record in item:
                if record.mask == MASK64 and not record.optional and not record.group and not record.unordered:
                    block.append(record.value)
                    continue
                if block:
                    program += [(OP_EXPECT_BLOCK << 56) | len(block)] + block
                    block = []
                has_mask = record.mask != MASK64
                program.append((OP_EXPECT << 56) | (int(record.optional) << 55) | (int(record.unordered) << 54)
                               | (record.group << 48) | (int(has_mask) << 47))
                program.append(record.value)
                if has_mask:
                    program.append(record.mask)
            if block:
                program += [(OP_EXPECT_BLOCK << 56) | len(block)] + block
        program.append(OP_END << 56)
        image = [(IMAGE_MAGIC << 32) | start] + words + program
        if len(image) > IMAGE_WORDS:
            raise ValueError("%s: %d words, the testbench holds %d" % (self.name, len(image), IMAGE_WORDS))
        return image

    def write_files(self, directory):
        image = self.image()
        path = directory / (self.name + ".hex")
        path.write_text("".join("%016x\n" % word for word in image))
        return path, len(image)


def describe(record):
    value = record.value
    kind = value >> 60
    text = "type %d tag %d pid 0x%04x" % (kind, (value >> 56) & 0xF, (value >> 43) & 0x1FFF)
    if kind == 3:
        names = ["new_pid", "cc_error", "duplicate", "tei", "scrambled_psi", "interval_error", "no_slot"]
        flags = [name for bit, name in zip(range(42, 35, -1), names) if value >> bit & 1]
        text += " %s expected %d received %d slot %d" % (",".join(flags), (value >> 32) & 15, (value >> 28) & 15,
                                                          (value >> 16) & 0x3FF)
    elif kind == 5:
        text += " kind %d context %d table 0x%02x ext 0x%04x version %d old %d reason %d" % (
            (value >> 40) & 7, (value >> 36) & 15, (value >> 28) & 0xFF, (value >> 12) & 0xFFFF, (value >> 7) & 31,
            (value >> 2) & 31, value & 3)
    elif kind == 6:
        names = ["accuracy", "repetition", "discontinuity", "lock_lost", "frequency", "disc_indicator"]
        flags = [name for bit, name in zip(range(42, 36, -1), names) if value >> bit & 1]
        error = value & 0x7FFFFFFF
        if error >> 30:
            error -= 1 << 31
        text += " %s program %d error %d" % (",".join(flags), (value >> 31) & 63, error)
    elif kind == 2:
        text += " no_slot %d no_place %d no_program %d count %d" % (value >> 42 & 1, value >> 41 & 1, value >> 40 & 1,
                                                                    value & 0xFFFFFFFF)
    elif kind == 1:
        text += " sync %d malformed %d beat %d" % (value >> 42 & 1, value >> 41 & 1, value & 31)
    elif kind == 4:
        text += " absent %d released %d slot %d" % (value >> 42 & 1, value >> 41 & 1, (value >> 16) & 0x3FF)
    else:
        text += " body %011x" % (value & ((1 << 43) - 1))
    if record.mask != MASK64:
        text += " mask %016x" % record.mask
    if record.optional:
        text += " optional"
    if record.unordered:
        text += " unordered"
    if record.group:
        text += " group %d" % record.group
    return text


def dump(case):
    step = 0
    for kind, item in case.program:
        if kind == "words":
            if item[0] >> 56 == OP_STEP:
                step = item[0] & 0xFFFFFFFF
                print("step %d: %s" % (step, case.steps[step - 1]))
            continue
        for record in item:
            print("    " + describe(record))
