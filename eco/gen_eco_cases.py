#!/usr/bin/env python3
"""Writes the revisions' testbench cases, eco/REV/cases/NAME.hex: every base run under the revision's model,
with the revision's directed steps added to its pcr and apb runs."""

import argparse
import copy
import itertools
import pathlib
import sys

ECO = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ECO.parent / "model"))

import case_writer
import gen_cases
from case_writer import dump, ns
from gen_cases import CASE_BUILDERS, MS, PCR_PER_NS, payload, pcr_at, pcr_packet
from model_eco import CTRL_ATSC_LIMIT, CTRL_QUIET_NEW_PID, AtscAnalyzer, QuietAnalyzer, RelockAnalyzer
from ts_packets import Stream
from tsa_model import PCR_MODULUS, REG_APPLY, REG_CTRL, REG_WIN_SEL

ACCURACY = 0x10
REPETITION = 0x08
DISCONTINUITY = 0x04
LOCK_LOST = 0x02


class RelockCase(case_writer.Case):
    def __init__(self, name):
        super().__init__(name)
        self.model = RelockAnalyzer()


class AtscCase(case_writer.Case):
    def __init__(self, name):
        super().__init__(name)
        self.model = AtscAnalyzer()

    def read(self, address, expected=None, *arguments, **options):
        # the base runs expect CTRL bit 4 to read 0, and it now holds what was written
        if address == REG_CTRL:
            expected = None
        return super().read(address, expected, *arguments, **options)


def pcr_sample(case, stream, time, value, disc=0):
    """Sends one PCR packet and returns the flags of its type-6 record, if any."""
    records = case.packet(stream.tag, pcr_packet(stream, value % PCR_MODULUS, disc), tod0=ns(time - 9),
                          tod1=ns(time))
    return pcr_flags(records)


def pcr_flags(records):
    return [(record.value >> 38) & 0x1F for record in records if record.record_type == 6]


def program_of(case, stream):
    entry = case.model.lookup.find(stream.tag, stream.pid)[3]
    return (entry >> 6) & 0x3F


def read_program(case, program, histogram=False):
    for word in range(4):
        case.window_read(10, 4 * program + word)
        if histogram:
            case.window_read(11, 4 * program + word)


# revision 1

def relock_steps(case):
    time = (case.tod >> 16) + 100 * MS
    origin = time
    state = lambda program: case.model.pcr.programs[program]

    case.step("discontinuity indicator with a phase jump")
    stream = Stream(6, 0x300)
    for _ in range(10):
        time += 30 * MS
        pcr_sample(case, stream, time, pcr_at(time, offset_ppm=8.0, origin=origin))
    program = program_of(case, stream)
    case.drain()
    read_program(case, program, histogram=True)
    frequency = state(program).frequency
    assert frequency
    shift = 81_000_000 + 12_345
    time += 30 * MS
    assert not pcr_sample(case, stream, time, pcr_at(time, offset_ppm=8.0, origin=origin) + shift, disc=1)
    assert state(program).frequency == frequency and state(program).phase == 0
    case.drain()
    read_program(case, program, histogram=True)
    time += 30 * MS
    assert not pcr_sample(case, stream, time, pcr_at(time, offset_ppm=8.0, origin=origin) + shift)
    for interval in (45, 150, 1200):
        time += interval * MS
        shift += 5_400_000 + interval
        assert not pcr_sample(case, stream, time, pcr_at(time, offset_ppm=8.0, origin=origin) + shift, disc=1)
        case.drain()
        read_program(case, program)
    for _ in range(3):
        time += 30 * MS
        assert not pcr_sample(case, stream, time, pcr_at(time, offset_ppm=8.0, origin=origin) + shift)
    case.drain()
    read_program(case, program, histogram=True)
    case.read_counters(["pcr_samples", "pcr_errors"])

    case.step("discontinuity indicator without a jump")
    stream = Stream(6, 0x301)
    for _ in range(6):
        time += 30 * MS
        pcr_sample(case, stream, time, pcr_at(time, offset_ppm=-6.0, origin=origin))
    program = program_of(case, stream)
    time += 45 * MS
    assert not pcr_sample(case, stream, time, pcr_at(time, offset_ppm=-6.0, origin=origin), disc=1)
    time += 30 * MS
    assert not pcr_sample(case, stream, time, pcr_at(time, offset_ppm=-6.0, origin=origin))
    time += 30 * MS
    assert not pcr_sample(case, stream, time, pcr_at(time, offset_ppm=-6.0, jitter_ns=900, origin=origin), disc=1)
    case.drain()
    read_program(case, program)
    time += 30 * MS
    assert pcr_sample(case, stream, time, pcr_at(time, offset_ppm=-6.0, origin=origin)) == [ACCURACY]
    case.drain()
    read_program(case, program, histogram=True)

    case.step("discontinuity indicator on a program's first sample")
    stream = Stream(6, 0x302)
    time += 30 * MS
    assert not pcr_sample(case, stream, time, pcr_at(time, origin=origin), disc=1)
    program = program_of(case, stream)
    case.drain()
    read_program(case, program, histogram=True)
    time += 50 * MS
    assert not pcr_sample(case, stream, time, pcr_at(time, origin=origin) + 1_000_000, disc=1)
    case.drain()
    read_program(case, program)
    for _ in range(4):
        time += 30 * MS
        assert not pcr_sample(case, stream, time, pcr_at(time, origin=origin) + 1_000_000)
    case.drain()
    read_program(case, program, histogram=True)

    case.step("discontinuity indicator on back-to-back PCR packets")
    stream = Stream(6, 0x303)
    case.tod_set(ns(time + 10 * MS))
    shift = 0
    jump = 2_700_000
    pattern = [(0, 0)] * 4 + [(1, jump), (0, 0), (0, 0), (1, jump), (1, 2 * jump), (1, 0), (0, 0), (0, 0),
                              (0, jump)]
    for disc, step in pattern:
        tod1 = (case.tod + case.tod_step_packet + case.tod_step_beat) >> 16
        shift += step
        records = case.packet(stream.tag, pcr_packet(stream, (pcr_at(tod1, origin=origin) + shift) % PCR_MODULUS,
                                                     disc))
        assert pcr_flags(records) == ([LOCK_LOST] if step and not disc else [])
    case.drain()
    read_program(case, program_of(case, stream), histogram=True)
    time = (case.tod >> 16) + 10 * MS

    case.step("phase jump without the indicator")
    stream = Stream(6, 0x304)
    for _ in range(5):
        time += 30 * MS
        pcr_sample(case, stream, time, pcr_at(time, origin=origin))
    program = program_of(case, stream)
    shift = int(2_000 * PCR_PER_NS)
    time += 30 * MS
    assert pcr_sample(case, stream, time, pcr_at(time, origin=origin) + shift) == [ACCURACY]
    case.drain()
    read_program(case, program)
    shift += int(5 * MS * PCR_PER_NS)
    time += 30 * MS
    assert pcr_sample(case, stream, time, pcr_at(time, origin=origin) + shift) == [LOCK_LOST]
    case.drain()
    read_program(case, program, histogram=True)
    case.read_counters(["pcr_samples", "pcr_errors", "programs_used"])


# revision 2

def interval_series(case, stream, time, origin, intervals=(39, 41, 99, 101)):
    outcome = []
    for interval in intervals:
        time += interval * MS
        outcome += pcr_sample(case, stream, time, pcr_at(time, origin=origin)) or [0]
    return time, outcome


def atsc_pcr_steps(case):
    time = (case.tod >> 16) + 100 * MS
    origin = time
    stream = Stream(6, 0x310)

    case.step("intervals of 39, 41, 99 and 101 ms at the 40 ms limit")
    case.configure(ctrl=0x6)
    time += 30 * MS
    pcr_sample(case, stream, time, pcr_at(time, origin=origin))
    time, outcome = interval_series(case, stream, time, origin)
    assert outcome == [0, REPETITION, REPETITION, REPETITION | DISCONTINUITY]
    case.drain()

    case.step("intervals of 39, 41, 99 and 101 ms at the 100 ms limit")
    case.configure(ctrl=0x6 | CTRL_ATSC_LIMIT)
    case.read(REG_CTRL)
    time, outcome = interval_series(case, stream, time, origin)
    assert outcome == [0, 0, 0, REPETITION | DISCONTINUITY]
    case.drain()

    case.step("limit changed by an apply while PCR traffic runs")
    program = program_of(case, stream)
    # window selects queued ahead of the apply move its load across the next packet's interval check
    for delay in range(8):
        case.write(REG_CTRL, 0x6 | (CTRL_ATSC_LIMIT if delay % 2 else 0))
        time += 41 * MS
        pcr_sample(case, stream, time, pcr_at(time, jitter_ns=-900, origin=origin))
        for _ in range(delay):
            case.write(REG_WIN_SEL, 0, background=True)
        old = case.model
        new = copy.deepcopy(old)
        new.apply()
        case.write(REG_APPLY, 1, background=True, model=False)
        for groups in ((1, 2), (3, 4)):
            time += 41 * MS
            data = pcr_packet(stream, pcr_at(time, jitter_ns=900 if groups[0] == 1 else -900, origin=origin))
            case.packet(stream.tag, data, tod0=ns(time - 9), tod1=ns(time), models=list(zip((old, new), groups)))
            assert {record.group for record in case.recent[-1]} == set(groups)
        case.apb_sync()
        case.drain()
        case.check_groups(1, 2)
        case.check_groups(3, 4)
        case.model = new
    case.check_orders(1, 2)
    case.check_orders(3, 4)
    read_program(case, program)

    # the core copy resets with the absence scan on, and no interval may reach the 100 ms absence limit
    case.step("core copy of the limit after a core reset")
    case.reset_core(4)
    case.wait_ready()
    case.read(REG_CTRL)
    stream = Stream(6, 0x311)
    time += 30 * MS
    pcr_sample(case, stream, time, pcr_at(time, origin=origin))
    time, outcome = interval_series(case, stream, time, origin, (39, 41, 99))
    assert outcome == [0, REPETITION, REPETITION]
    case.drain()
    case.apply()
    time, outcome = interval_series(case, stream, time, origin, (39, 41, 99))
    assert outcome == [0, 0, 0]
    case.drain()
    case.read_counters(["pcr_samples", "pcr_errors"])


def atsc_apb_steps(case):
    case.step("CTRL bit 4 read back and reset by presetn")
    case.read(REG_CTRL)
    for value in (CTRL_ATSC_LIMIT, 0xFFFFFFFF, 0x7, 0x17):
        case.write(REG_CTRL, value)
        case.read(REG_CTRL)
    case.reset_apb(4)
    assert case.model.read(REG_CTRL) == 0x7
    case.read(REG_CTRL)


# revision 3

NEW_PID = 0x40
CC_ERROR = 0x20
TEI = 0x08
SCRAMBLED_PSI = 0x04
INTERVAL = 0x02
NO_SLOT = 0x01
QUIET_CTRL = 0x6 | CTRL_QUIET_NEW_PID


class QuietCase(AtscCase):
    def __init__(self, name):
        super().__init__(name)
        self.model = QuietAnalyzer()


def checker_flags(records):
    return [(record.value >> 36) & 0x7F for record in records if record.record_type == 3]


def fresh_streams(case, pid):
    """Keys without a slot that the lookup can place, taken afresh from the model at each call."""
    while True:
        for tag in range(16):
            if not case.model.lookup.find(tag, pid) and case.model.lookup.would_place(tag, pid):
                yield Stream(tag, pid)
        pid += 1


def first_packets(case, keys, count, data, expected):
    streams = list(itertools.islice(keys, count))
    for stream in streams:
        assert checker_flags(case.packet(stream.tag, stream.packet(data))) == expected
    return streams


def read_slot_words(case, stream):
    slot = (case.model.lookup.find(stream.tag, stream.pid)[3] >> 13) & 0x3FF
    case.window_read(2 + 2 * (slot >> 9), slot & 0x1FF)
    case.window_read(3 + 2 * (slot >> 9), slot & 0x1FF)


def quiet_apb_steps(case):
    atsc_apb_steps(case)
    data = payload(31)
    keys = fresh_streams(case, 0x400)

    case.step("CTRL bit 5 read back and reset by presetn")
    case.read(REG_CTRL)
    for value in (CTRL_QUIET_NEW_PID, 0xFFFFFFFF, 0x27, 0x10, 0x7, 0x37):
        case.write(REG_CTRL, value)
        case.read(REG_CTRL)
    case.reset_apb(4)
    assert case.model.read(REG_CTRL) == 0x7
    case.read(REG_CTRL)

    # the absence scan stays off, so that PID 0 and PID_PERIOD give no type-4 record
    case.step("new PIDs with quiet_new_pid clear, then written but not applied")
    case.configure(ctrl=0x6)
    first_packets(case, keys, 48, data, [NEW_PID])
    case.write(REG_CTRL, QUIET_CTRL)
    case.read(REG_CTRL)
    first_packets(case, keys, 16, data, [NEW_PID])
    case.drain()

    case.step("new PIDs with quiet_new_pid set")
    case.apply()
    quiet = first_packets(case, keys, 64, data, [])
    stream = next(keys)
    assert checker_flags(case.packet(stream.tag, stream.packet(data, tei=1))) == [TEI | NO_SLOT]
    assert checker_flags(case.packet(stream.tag, stream.packet(data))) == []
    quiet.append(stream)
    for pid in (0x0000, 0x0001):
        stream = Stream(9, pid)
        assert checker_flags(case.packet(stream.tag, stream.packet(data, tsc=2))) == [NEW_PID | SCRAMBLED_PSI]
    for stream in quiet[::8]:
        assert not case.packet(stream.tag, stream.packet(data))
    case.drain()
    case.read_counters(["packets", "tei_packets", "slots_used"])
    for stream in (quiet[0], quiet[-1]):
        read_slot_words(case, stream)

    case.step("errors on quietly created slots")
    stream = quiet[1]
    stream.cc = (stream.cc + 3) & 0xF
    assert checker_flags(case.packet(stream.tag, stream.packet(data))) == [CC_ERROR]
    stream = quiet[2]
    repeat = (stream.cc - 1) & 0xF
    assert checker_flags(case.packet(stream.tag, stream.packet(data, cc=repeat))) == []
    assert checker_flags(case.packet(stream.tag, stream.packet(data, cc=repeat))) == [CC_ERROR]
    stream = quiet[3]
    assert checker_flags(case.packet(stream.tag, stream.packet(data, tei=1))) == [TEI]
    case.configure(ctrl=QUIET_CTRL, pid_period=4)
    stream = quiet[4]
    assert checker_flags(case.packet(stream.tag, stream.packet(data))) == [INTERVAL]
    assert checker_flags(case.packet(stream.tag, stream.packet(data))) == []
    first_packets(case, keys, 4, data, [])
    case.tod_advance(10_000)
    assert checker_flags(case.packet(stream.tag, stream.packet(data))) == [INTERVAL]
    case.drain()
    case.configure(ctrl=QUIET_CTRL)
    case.read_counters(["cc_errors", "tei_packets"])
    for stream in quiet[1:5]:
        read_slot_words(case, stream)

    case.step("errors after a burst of new PIDs while evt_ready is low")
    case.event_mode(1)
    first_packets(case, keys, 40, data, [])
    for stream in quiet[5:11]:
        stream.cc = (stream.cc + 5) & 0xF
        assert checker_flags(case.packet(stream.tag, stream.packet(data))) == [CC_ERROR]
    case.idle(200)
    case.event_mode(0)
    case.drain()
    case.read_counters(["dropped", "cc_errors"])

    case.step("quiet_new_pid applied while new PIDs arrive")
    # window selects queued ahead of the apply move its load through the packets that follow it
    for index, delay in enumerate(range(0, 12, 2)):
        case.write(REG_CTRL, QUIET_CTRL if index % 2 else 0x6)
        first_packets(case, keys, 3, data, [NEW_PID] if index % 2 else [])
        for _ in range(delay):
            case.write(REG_WIN_SEL, 0, background=True)
        old = case.model
        new = copy.deepcopy(old)
        new.apply()
        case.write(REG_APPLY, 1, background=True, model=False)
        for stream in itertools.islice(keys, 5):
            assert not case.packet(stream.tag, stream.packet(data), models=[(old, 0), (new, 0)])
        case.apb_sync()
        case.model = new
        first_packets(case, keys, 3, data, [] if index % 2 else [NEW_PID])
        case.drain()

    # the core copy resets to 0 although CTRL still reads 0x26
    case.step("core copy of quiet_new_pid after a core reset")
    case.reset_core(4)
    case.wait_ready()
    case.read(REG_CTRL)
    first_packets(case, keys, 8, data, [NEW_PID])
    case.drain()
    case.apply()
    first_packets(case, keys, 8, data, [])
    case.drain()

    case.step("presetn clears CTRL bit 5 and leaves the core copy")
    case.reset_apb(4)
    case.read(REG_CTRL)
    first_packets(case, keys, 8, data, [])
    case.drain()
    case.apply()
    first_packets(case, keys, 8, data, [NEW_PID])
    case.drain()
    case.read_counters(["packets", "dropped", "slots_used"])


REVISIONS = {
    "eco1": (RelockCase, {"pcr": relock_steps}),
    "eco2": (AtscCase, {"pcr": atsc_pcr_steps, "apb": atsc_apb_steps}),
    "eco3": (QuietCase, {"pcr": atsc_pcr_steps, "apb": quiet_apb_steps}),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("revision", choices=sorted(REVISIONS))
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--steps", action="store_true",
                        help="print each case's numbered steps with the records expected in them")
    arguments = parser.parse_args()
    case_class, directed = REVISIONS[arguments.revision]
    output = ECO / arguments.revision / "cases"
    output.mkdir(parents=True, exist_ok=True)
    # the base builders make their case through this name
    gen_cases.Case = case_class
    for name in arguments.names or list(CASE_BUILDERS):
        case = CASE_BUILDERS[name]()
        if name in directed:
            directed[name](case)
        path, words = case.write_files(output)
        print("%-10s %6d words %8d bytes" % (name, words, path.stat().st_size))
        if arguments.steps:
            dump(case)


if __name__ == "__main__":
    main()
