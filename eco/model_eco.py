"""Reference model of the two functional revisions, as changes to the base model."""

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


REVISIONS = {"eco1": RelockAnalyzer, "eco2": AtscAnalyzer}
