"""Reference model of the functional revisions, as changes to the base model."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import tsa_model
from tsa_model import REG_CTRL, WRITABLE_MASK, count32, field_mask

CTRL_ATSC_LIMIT = 0x10
ATSC_REPETITION_NS = 100_000_000
PCR_FLAGS = field_mask(42, 38)
REPETITION_FLAG = 1 << 41


# revision 1, re-lock on the discontinuity indicator

class RelockPcr(tsa_model.Pcr):
    def sample(self, header, program, pcr_value, time_ns, counters):
        state = self.programs[program]
        if not (state.locked and header.disc):
            return super().sample(header, program, pcr_value, time_ns, counters)
        counters.pcr_samples = count32(counters.pcr_samples)
        state.absent = 0
        state.pcr = pcr_value
        state.time = time_ns
        state.phase = 0
        state.drift = 0
        state.count = count32(state.count)
        return None


class RelockAnalyzer(tsa_model.Analyzer):
    def __init__(self):
        super().__init__()
        self.pcr = RelockPcr()


# revision 2, interval limit select

class AtscPcr(tsa_model.Pcr):
    atsc = False

    def sample(self, header, program, pcr_value, time_ns, counters):
        state = self.programs[program]
        locked = state.locked
        delta_time = (time_ns - state.time) % (1 << 48)
        record = super().sample(header, program, pcr_value, time_ns, counters)
        if record is None or not (self.atsc and locked) or delta_time > ATSC_REPETITION_NS:
            return record
        record.value &= ~REPETITION_FLAG
        return record if record.value & PCR_FLAGS else None


class AtscRegisters(tsa_model.ApbRegisters):
    def write(self, address, data):
        super().write(address, data)
        if address == REG_CTRL:
            self.values[REG_CTRL] = data & (WRITABLE_MASK[REG_CTRL] | CTRL_ATSC_LIMIT)


class AtscAnalyzer(tsa_model.Analyzer):
    def __init__(self):
        super().__init__()
        self.pcr = AtscPcr()
        self.registers = AtscRegisters()

    def beat_one(self):
        self.pcr.atsc = bool(self.config.ctrl & CTRL_ATSC_LIMIT)
        return super().beat_one()


# revision 3, revision 2 with new_pid-only records held back

CTRL_QUIET_NEW_PID = 0x20
# type-3 flags that send a record, new_pid aside
SENDING_FLAGS = field_mask(41, 36) & ~(1 << 40)


class QuietChecker(tsa_model.Checker):
    def check(self, header, slot, new, ticks, config, counters):
        record = super().check(header, slot, new, ticks, config, counters)
        if record and config.ctrl & CTRL_QUIET_NEW_PID and not record.value & SENDING_FLAGS:
            return None
        return record


class QuietRegisters(AtscRegisters):
    def write(self, address, data):
        super().write(address, data)
        if address == REG_CTRL:
            self.values[REG_CTRL] = data & (WRITABLE_MASK[REG_CTRL] | CTRL_ATSC_LIMIT | CTRL_QUIET_NEW_PID)


class QuietAnalyzer(AtscAnalyzer):
    def __init__(self):
        super().__init__()
        self.checker = QuietChecker()
        self.registers = QuietRegisters()


REVISIONS = {"eco1": RelockAnalyzer, "eco2": AtscAnalyzer, "eco3": QuietAnalyzer}
