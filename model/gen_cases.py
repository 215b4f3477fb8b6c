#!/usr/bin/env python3
"""Writes the testbench case files, tests/cases/NAME.hex, from the reference model."""

import argparse
import copy
import pathlib
import random

from case_writer import Case, dump, ns, CLK_NS, CREATION_CYCLES, RESP_ANY, RESP_ANY_OR_CUT, RESP_ERROR
from tsa_model import (COUNTER_ADDRESS, MASK64, NS_PER_TICK_NUMERATOR, PCR_MODULUS, RATE_LIMIT_CYCLES, REG_APPLY,
                       REG_CTRL, REG_CTX_HELD, REG_ID, REG_MANDATORY, REG_PID_PERIOD, REG_PID_RELEASE,
                       REG_RELEASE_TIME, REG_STATUS, REG_STREAMS, REG_WIN_CMD, REG_WIN_DATA_HI, REG_WIN_DATA_LO,
                       REG_WIN_SEL, ID_VALUE, WRITABLE_MASK, Expect, Header, field_mask, lookup_buckets, listed, record_value)
from ts_packets import Stream, filler_bytes, packetize, plain_section, psi_section, short_section, ts_packet

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

FILTER_ENABLE = 1 << 31
MS = 1_000_000
PCR_PER_NS = 27 / 1000


def filter_a(tag, pid, table=False, extension=False):
    return FILTER_ENABLE | (int(table) << 30) | (int(extension) << 29) | (tag << 16) | pid


def filter_b(table_id=0, extension=0):
    return (table_id << 16) | extension


def pcr_for_error(state, time_ns, target):
    """Sample time and PCR value that give exactly the phase error target."""
    for _ in range(4):
        delta_time = time_ns - state.time
        advance = delta_time + ((delta_time * state.frequency) >> 32)
        delta_pcr = (state.phase + advance - target) * 65536 // NS_PER_TICK_NUMERATOR
        error = state.phase + advance - ((delta_pcr * NS_PER_TICK_NUMERATOR) >> 16)
        if error == target:
            break
        time_ns += target - error
    return time_ns, (state.pcr + delta_pcr) % PCR_MODULUS


def pcr_at(time_ns, offset_ppm=0.0, jitter_ns=0.0, origin=0):
    """PCR value of an encoder clock that runs offset_ppm fast, seen at time_ns."""
    elapsed = time_ns - origin
    ticks = (elapsed * (1 + offset_ppm * 1e-6) + jitter_ns) * PCR_PER_NS
    return (int(round(ticks)) + 1_000_000) % PCR_MODULUS


def payload(seed):
    return filler_bytes(seed, 184)


def send(case, stream, packets, **options):
    records = []
    for data in packets:
        records += case.packet(stream.tag, data, **options)
    return records


def read_buffer(case, context, length):
    memory = 6 + (context >> 2)
    for word in range((length + 7) // 8):
        case.window_read(memory, ((context & 3) << 7) | word)


def kinds(records):
    return [(record.value >> 40) & 7 for record in records if record.record_type == 5]


# sections

def case_sections():
    case = Case("sections")
    case.power_up()
    pmt = Stream(0, 0x100)
    sdt = Stream(1, 0x011)
    tables = Stream(2, 0x020)
    long_pid = Stream(0, 0x101)
    other_tag = Stream(5, 0x100)
    tdt = Stream(3, 0x014)
    filters = [
        (filter_a(0, 0x100, table=True, extension=True), filter_b(0x02, 0x0001)),
        (filter_a(1, 0x011, table=True), filter_b(0x4A)),
        (filter_a(2, 0x020, table=True), filter_b(0x72)),
        (filter_a(0, 0x101), filter_b()),
        (filter_a(5, 0x100, table=True), filter_b(0x02)),
        (filter_a(0, 0x100), filter_b()),
        (0, 0),
        (0, 0),
        (filter_a(3, 0x014), filter_b()),
    ]
    case.configure(ctrl=0x7, filters=filters)

    case.step("400-byte PMT in three packets")
    pmt_body = filler_bytes(400, 388)
    first_pmt = psi_section(0x02, 0x0001, 5, pmt_body)
    records = send(case, pmt, pmt.section_packets([first_pmt]))
    assert kinds(records) == [1]
    case.drain()
    case.read(REG_CTX_HELD)
    read_buffer(case, 0, 400)

    case.step("release")
    case.release(0x0001)
    case.read(REG_CTX_HELD)

    case.step("second packet repeated")
    packets = pmt.section_packets([psi_section(0x02, 0x0001, 6, pmt_body)])
    repeated = list(packets[1])
    records = send(case, pmt, [packets[0], packets[1], repeated, packets[2]])
    assert kinds(records) == [1]
    case.drain()
    read_buffer(case, 0, 400)
    case.release(0x0001)

    case.step("second packet lost")
    packets = pmt.section_packets([psi_section(0x02, 0x0001, 7, pmt_body)])
    records = send(case, pmt, [packets[0], packets[2]])
    assert kinds(records) == [2] and any(record.record_type == 3 for record in records)
    case.drain()
    packets = pmt.section_packets([psi_section(0x02, 0x0001, 7, pmt_body)])
    records = send(case, pmt, packets)
    assert kinds(records) == [1]
    case.drain()
    case.release(0x0001)

    case.step("PMT of another program on the same PID")
    other_program = psi_section(0x02, 0x0002, 9, filler_bytes(77, 120))
    records = send(case, pmt, pmt.section_packets([other_program]))
    assert not kinds(records)
    case.drain()
    read_buffer(case, 0, len(other_program))
    records = send(case, pmt, pmt.section_packets([psi_section(0x02, 0x0001, 7, pmt_body)]))
    assert not kinds(records)
    case.drain()

    case.step("same PID on another stream")
    records = send(case, other_tag, other_tag.section_packets([psi_section(0x02, 0x0003, 2, filler_bytes(5, 60))]))
    assert kinds(records) == [1]
    case.drain()
    case.release(0x0010)

    case.step("three tables on one PID")
    sdt_actual = psi_section(0x42, 0x0010, 1, filler_bytes(42, 90))
    for bat_version, other_version in ((3, 2), (7, 2), (1, 9), (3, 9), (7, 4), (1, 4)):
        sdt_other = psi_section(0x46, 0x0020, other_version, filler_bytes(46, 70))
        bat = psi_section(0x4A, 0x0030, bat_version, filler_bytes(bat_version, 110))
        records = send(case, sdt, sdt.section_packets([sdt_actual, sdt_other, bat]))
        assert kinds(records) == [1]
        records = send(case, sdt, sdt.section_packets([sdt_actual, sdt_other]))
        assert not kinds(records)
        case.drain()
        case.read(REG_CTX_HELD)
        case.release(0x0002)

    case.step("two sections in a packet, one ending and one starting in a beat")
    tracked = psi_section(0x72, 0x0010, 1, filler_bytes(72, 17))
    untracked = psi_section(0x73, 0x0011, 2, filler_bytes(73, 40))
    records = send(case, tables, tables.section_packets([tracked, untracked]))
    assert kinds(records) == [1]
    case.drain()
    case.release(0x0004)
    records = send(case, tables, tables.section_packets(
        [tracked, psi_section(0x73, 0x0011, 2, filler_bytes(73, 40), corrupt=True)]))
    assert kinds(records) == [0]
    records = send(case, tables, tables.section_packets(
        [psi_section(0x72, 0x0010, 2, filler_bytes(72, 17), corrupt=True), untracked]))
    assert kinds(records) == [0]
    case.drain()
    small = [psi_section(0x73, 0x0100 + index, 0, filler_bytes(index, 3 + index)) for index in range(6)]
    records = send(case, tables, tables.section_packets(small[:3] + [psi_section(0x72, 0x0010, 2, filler_bytes(72, 17))]
                                                        + small[3:]))
    assert kinds(records) == [1]
    case.drain()
    read_buffer(case, 2, 29)
    records = send(case, tables, tables.section_packets([psi_section(0x72, 0x0010, 2, filler_bytes(72, 17))]))
    assert not kinds(records)
    case.release(0x0004)

    case.step("section header across packets")
    spacer = psi_section(0x73, 0x0011, 2, filler_bytes(9, 182 - 12))
    split = psi_section(0x72, 0x0010, 3, filler_bytes(3, 30))
    records = send(case, tables, tables.section_packets([spacer, split]))
    assert kinds(records) == [1]
    case.drain()
    read_buffer(case, 2, len(split))
    case.release(0x0004)

    case.step("scrambled and TEI packets do not reach a context")
    section = psi_section(0x72, 0x0010, 9, filler_bytes(1, 20))
    send(case, tables, [ts_packet(tables.pid, tables.take_cc(), [0] + section, pusi=1, tsc=2)])
    tei = ts_packet(tables.pid, tables.take_cc(), [0] + section, pusi=1, tei=1)
    send(case, tables, [tei])
    records = send(case, tables, tables.section_packets([psi_section(0x72, 0x0010, 4, filler_bytes(4, 20))]))
    assert kinds(records) == [1]
    case.drain()
    case.release(0x0004)

    case.step("section too long")
    too_long = psi_section(0x7E, 0x0001, 1, filler_bytes(11, 1100 - 9))
    after = psi_section(0x7F, 0x0002, 4, filler_bytes(12, 50))
    records = send(case, long_pid, long_pid.section_packets([too_long, after]))
    assert kinds(records) == [3, 1]
    case.drain()
    case.release(0x0008)

    case.step("malformed packet abandons its section")
    packets = long_pid.section_packets([psi_section(0x7F, 0x0002, 5, filler_bytes(13, 400))])
    records = case.packet(long_pid.tag, packets[0])
    records += case.packet(long_pid.tag, packets[1], beats=11, eop=10)
    records += case.packet(long_pid.tag, packets[2])
    assert kinds(records) == [2]
    case.drain()
    records = send(case, long_pid, long_pid.section_packets([psi_section(0x7F, 0x0002, 5, filler_bytes(13, 400))]))
    assert kinds(records) == [1]
    case.drain()
    case.release(0x0008)

    case.step("sections without syntax indicator")
    send(case, tdt, tdt.section_packets([plain_section(0x70, [0xE1, 0x23, 0x12, 0x34, 0x56])]))
    send(case, tdt, tdt.section_packets([plain_section(0x70, [0xE1, 0x23, 0x12, 0x34, 0x57])] * 3))
    case.drain()

    case.step("section reassembly disabled")
    case.configure(ctrl=0x5, filters=filters)
    records = send(case, pmt, pmt.section_packets([psi_section(0x02, 0x0001, 8, pmt_body)]))
    assert not kinds(records)
    case.drain()
    case.configure(ctrl=0x7, filters=filters)

    case.step("counters")
    case.read_counters(["sections", "crc_errors", "packets", "cc_errors", "tei_packets"])

    case.step("new version while the buffer is held")
    records = send(case, pmt, pmt.section_packets([psi_section(0x02, 0x0001, 8, pmt_body)]))
    assert kinds(records) == [1]
    case.drain()
    records = send(case, pmt, pmt.section_packets([psi_section(0x02, 0x0001, 9, pmt_body)]))
    assert kinds(records) == [2]
    case.drain()
    case.read(REG_CTX_HELD)
    read_buffer(case, 0, 400)
    case.release(0x0001)
    records = send(case, pmt, pmt.section_packets([psi_section(0x02, 0x0001, 9, pmt_body)]))
    assert kinds(records) == [1]
    case.drain()
    case.read_counters(["sections", "crc_errors"])

    section_limits(case)
    section_contexts(case)
    section_pairs(case)
    return case


def sized_section(table_id, extension, version, total, seed=None):
    """A section of total bytes; without a seed its body is one repeated byte, so that
    the middle packets of long sections share their body in the case file."""
    if total < 12:
        return short_section(table_id, extension, version, total)
    body = [0x5A] * (total - 12) if seed is None else filler_bytes(seed, total - 12)
    return psi_section(table_id, extension, version, body)


def section_limits(case):
    probe = Stream(6, 0x0A0)
    case.release(0xFFFF)
    case.configure(ctrl=0x7, filters=[(0, 0)] * 16)
    case.configure(ctrl=0x7, filters=[(filter_a(6, 0x0A0, table=True), filter_b(0x72))] + [(0, 0)] * 15)
    marks = iter(range(1, 1000))

    # a follower with a CRC error shows where the reassembler found the next section, and holds nothing
    def follower():
        mark = next(marks)
        return psi_section(0x73, mark, mark % 32, filler_bytes(mark, 20), corrupt=True)

    def expect_kinds(sections, expected, skip=0):
        records = send(case, probe, probe.section_packets(sections, skip))
        assert kinds(records) == expected, (kinds(records), expected)

    case.step("sections over 1,024 bytes starting at every byte lane after another section")
    for lane in range(8):
        start = 8 * (3 + 2 * lane) + lane
        lead = sized_section(0x73, 0x0002, 0, start - 5, lane)
        expect_kinds([lead, sized_section(0x7E, 0x0003, 1, 1025 + 37 * lane), follower()], [3, 0])
    case.drain()

    case.step("sections over 1,024 bytes starting at every byte lane with no section open")
    for lane in range(8):
        start = 8 * (20 - 2 * lane) + lane
        expect_kinds([sized_section(0x7E, 0x0004, 2, 1030 + 11 * lane), follower()], [3, 0], skip=start - 5)
    case.drain()

    case.step("sections over 1,024 bytes starting in beat 23 and across packets")
    for start in range(181, 190):
        lead = sized_section(0x73, 0x0005, 0, start - 5, start)
        expect_kinds([lead, sized_section(0x7E, 0x0006, 3, 1025 + 3 * (start - 181)), follower()], [3, 0])
    for skip in range(176, 183):
        expect_kinds([sized_section(0x7E, 0x0007, 4, 1030 + skip), follower()], [3, 0], skip=skip)
    case.drain()

    case.step("two sections over 1,024 bytes back to back")
    for offset in range(8):
        first = sized_section(0x7E, 0x0008, 5, 1090 + offset)
        expect_kinds([first, sized_section(0x7D, 0x0009, 6, 1025 + 5 * offset), follower()], [3, 3, 0])
    case.drain()

    case.step("sections of 1,019 to 1,028 bytes")
    for total in range(1019, 1029):
        for skip in (0, 3, 6):
            version = next(marks) % 32
            if total < 1021 or total > 1024:
                section = sized_section(0x73, 0x0001, version, total)
                expect_kinds([section], [3] if total > 1024 else [], skip=skip)
                continue
            section = sized_section(0x72, 0x0001, version, total, total)
            expect_kinds([section], [1], skip=skip)
            case.drain()
            case.window_read(6, (total - 1) // 8)
            case.release(0x0001)
    case.drain()

    case.step("sections of 9 to 14 bytes across beats")
    for skip in (0, 1, 2, 5):
        sections = [sized_section(0x73, 0x0010 + index, index % 32, 9 + (index + skip) % 6, index)
                    for index in range(24)]
        expect_kinds(sections, [0] * sum(len(section) < 12 for section in sections), skip=skip)
    case.drain()
    case.read_counters(["sections", "crc_errors"])


def section_contexts(case):
    streams = [Stream(7, 0x0B0 + index) for index in range(16)]
    filters = [(filter_a(7, 0x0B0 + index, table=True), filter_b(0x72)) for index in range(16)]
    case.configure(ctrl=0x7, filters=[(0, 0)] * 16)
    case.configure(ctrl=0x7, filters=filters)

    def table(index, version, length=440):
        return [psi_section(0x72, 0x0100 + index, version, filler_bytes(version, length))]

    def each(packets, expected):
        records = []
        for index, stream in enumerate(streams):
            records += case.packet(stream.tag, packets[index])
        assert kinds(records) == expected, (kinds(records), expected)

    case.step("duplicate and lost packets on every context")
    packets = [stream.section_packets(table(index, 1)) for index, stream in enumerate(streams)]
    for number in (0, 1, 1, 2):
        each([own[number] for own in packets], [1] * 16 if number == 2 else [])
    case.drain()
    case.release(0xFFFF)
    packets = [stream.section_packets(table(index, 2)) for index, stream in enumerate(streams)]
    each([own[0] for own in packets], [])
    each([own[2] for own in packets], [2] * 16)
    packets = [stream.section_packets(table(index, 2)) for index, stream in enumerate(streams)]
    for number in range(3):
        each([own[number] for own in packets], [1] * 16 if number == 2 else [])
    case.drain()
    case.release(0xFFFF)

    for parity, label in ((1, "odd"), (0, "even")):
        case.step("%s filters cleared and set again through APPLY while sections are open" % label)
        held = 5 if parity else 10
        assert kinds(send(case, streams[held], streams[held].section_packets(table(held, 3, 60)))) == [1]
        version, stored = (4, 2) if parity else (5, 4)
        packets = [stream.section_packets(table(index, version)) for index, stream in enumerate(streams)]
        each([own[0] for own in packets], [])
        case.drain()
        for index in range(parity, 16, 2):
            case.write(0x40 + 8 * index, 0)
        case.apply()
        for index in range(parity, 16, 2):
            case.write(0x40 + 8 * index, filters[index][0])
        case.apply()
        case.read(REG_CTX_HELD)
        records = []
        for index, stream in enumerate(streams):
            if index % 2 == parity:
                # the counter of the open section's first packet and the version last stored, which a
                # context that was not cleared would drop and ignore
                cc = packets[index][0][3] & 15
                first = stream.packet(packetize(table(index, stored, 60))[0][1], 1, cc=cc)
                records += case.packet(stream.tag, first)
                stream.cc = (cc + 1) & 15
            else:
                for own in packets[index][1:]:
                    records += case.packet(stream.tag, own)
        assert sorted(kinds(records)) == [1] * 15 + [2]
        case.drain()
        case.read(REG_CTX_HELD)
        case.release(0xFFFF)

    # every other filter stays enabled, so that the clearing is context 3's own
    case.step("filter 3 alone cleared and set again through APPLY with its counter known")
    stream = streams[3]
    cc = (stream.cc - 1) & 15
    case.write(0x40 + 8 * 3, 0)
    case.apply()
    case.write(0x40 + 8 * 3, filters[3][0])
    case.apply()
    first = stream.packet(packetize(table(3, 6, 60))[0][1], 1, cc=cc)
    assert kinds(case.packet(stream.tag, first)) == [1]
    stream.cc = (cc + 1) & 15
    case.drain()
    case.read(REG_CTX_HELD)
    case.release(0x0008)


def section_pairs(case):
    stream = Stream(6, 0x0A2)
    case.configure(ctrl=0x7, filters=[(filter_a(6, 0x0A2), filter_b())] + [(0, 0)] * 15)

    # beat 2 ends a section with a CRC error and holds the length of one too long, which the next packet abandons.
    # Three records a packet move the pair through every place of the reassembler's 8-record buffer
    case.step("a CRC error and a section too long reported in one beat, eight times")
    records = []
    for index in range(8):
        lead = psi_section(0x73, 0x0300 + index, index, [index], corrupt=True)
        too_long = [0x7E, 0xB3, 0xFF] + filler_bytes(index, 180)
        records += case.packet(stream.tag, stream.packet([0] + lead + too_long, 1))
    records += case.packet(stream.tag, stream.packet([0], 1))
    assert kinds(records) == [0, 3] + [2, 0, 3] * 7 + [2], kinds(records)
    case.drain()
    case.read_counters(["crc_errors", "sections"])


# pcr

def pcr_packet(stream, pcr, disc=0, data_seed=7):
    return stream.packet(filler_bytes(data_seed, 176), pcr=pcr, disc=disc)


def case_pcr():
    case = Case("pcr")
    case.power_up()
    case.configure(ctrl=0x6)
    rng = random.Random(6)
    streams = [Stream(4, 0x200 + index) for index in range(8)]
    origin = case.tod >> 16

    case.step("jitter with 0, 1, 5 and 30 idle cycles between beats 0 and 1")
    gaps = (0, 1, 5, 30)
    time = origin
    for sample in range(14):
        time += 30 * MS - rng.randrange(2 * MS)
        jitter = rng.choice((0, 120, -240, 310, -380, 650, -720)) if sample % 3 else rng.randrange(-200, 200)
        value = pcr_at(time, offset_ppm=4.0, jitter_ns=jitter, origin=origin)
        for stream, gap in zip(streams, gaps):
            tod1 = ns(time)
            tod0 = tod1 - ns((gap + 1) * CLK_NS)
            case.packet(stream.tag, pcr_packet(stream, value), gap01=gap, tod0=tod0, tod1=tod1)
        if sample % 4 == 1:
            for stream in streams[:4]:
                case.packet(stream.tag, stream.packet(filler_bytes(sample, 184)), tod0=ns(time + 500))
    case.drain()
    for program in range(4):
        for word in range(4):
            case.window_read(10, 4 * program + word)
            case.window_read(11, 4 * program + word)
    case.read_counters(["pcr_samples", "pcr_errors", "programs_used"])

    case.step("back-to-back PCR packets with window reads in the same slots")
    stream = streams[4]
    case.tod_set(ns(time + 5 * MS))
    case.packet(stream.tag, pcr_packet(stream, pcr_at((case.tod >> 16) + 8, origin=origin)))
    case.drain()
    case.window_read(10, 2, background=True)
    case.window_read(11, 1, background=True)
    case.window_read(10, 4 * 4 + 2, expected=(0, 0), background=True)
    case.window_read(10, 3, background=True)
    for index in range(10):
        tod1 = (case.tod + case.tod_step_packet + case.tod_step_beat) >> 16
        case.packet(stream.tag, pcr_packet(stream, pcr_at(tod1, jitter_ns=(index % 3) * 90, origin=origin)))
    case.apb_sync()
    case.drain()
    for word in range(4):
        case.window_read(10, 4 * 4 + word)

    case.step("PCR packet that ends before beat 1")
    time = (case.tod >> 16) + 20 * MS
    case.packet(stream.tag, pcr_packet(stream, pcr_at(time, origin=origin)), beats=1, eop=0, tod0=ns(time),
                tod1=ns(time + 9))
    time += 20 * MS
    case.packet(stream.tag, pcr_packet(stream, pcr_at(time + 9, origin=origin)), tod0=ns(time), tod1=ns(time + 9))
    case.drain()
    case.read_counters(["pcr_samples", "malformed"])

    case.step("40 ms and 100 ms intervals")
    stream = streams[5]
    time += 10 * MS
    for interval, disc in ((30, 0), (45, 0), (30, 0), (105, 0), (20, 0), (105, 1), (39, 0), (41, 0), (99, 0),
                           (101, 1), (150, 0)):
        time += interval * MS
        case.packet(stream.tag, pcr_packet(stream, pcr_at(time, origin=origin), disc=disc), tod0=ns(time - 9),
                    tod1=ns(time))
    case.drain()

    case.step("frequency offset of 45 ppm")
    stream = streams[6]
    for sample in range(24):
        time += 10 * MS
        case.packet(stream.tag, pcr_packet(stream, pcr_at(time, offset_ppm=45.0, origin=origin)), tod0=ns(time - 9),
                    tod1=ns(time))
    case.drain()
    for word in range(4):
        case.window_read(10, 4 * 6 + word)
        case.window_read(11, 4 * 6 + word)
    case.read_counters(["pcr_samples", "pcr_errors", "programs_used"])

    case.step("histogram bins")
    stream = Stream(4, 0x210)
    time += 10 * MS
    case.packet(stream.tag, pcr_packet(stream, pcr_at(time, origin=origin)), tod0=ns(time - 9), tod1=ns(time))
    program = max(case.model.lookup.programs)
    targets = [value for pair in zip(range(-575, 0, 19), range(575, 0, -19)) for value in pair]
    targets += [-64, -65, -1, 0, 63, 64, 127, 128, -129, -128, 447, 448, -449, -448, 511, 512, -512, -513,
                500, -500, 501, -501]
    for target in targets:
        time, value = pcr_for_error(case.model.pcr.programs[program], time + 10 * MS, target)
        records = case.packet(stream.tag, pcr_packet(stream, value), tod0=ns(time - 9), tod1=ns(time))
        assert bool(records) == (abs(target) > 500 or any((record.value >> 38) & 1 for record in records))
    case.drain()
    for word in range(4):
        case.window_read(11, 4 * program + word)
        case.window_read(10, 4 * program + word)

    case.step("lock loss")
    stream = streams[7]
    shift = 0
    for sample in range(16):
        time += 25 * MS
        if sample == 4:
            shift += 1 << 32
        if sample == 8:
            shift += int(1.2 * MS * PCR_PER_NS)
        if sample == 12:
            time += 1200 * MS
        value = (pcr_at(time, origin=origin) + shift) % PCR_MODULUS
        case.packet(stream.tag, pcr_packet(stream, value), tod0=ns(time - 9), tod1=ns(time))
    case.drain()
    case.read_counters(["pcr_samples", "programs_used"])
    return case


# framing

def case_framing():
    case = Case("framing")
    case.power_up()
    case.configure()
    stream = Stream(6, 0x300)
    data = payload(6)

    case.step("stream established")
    for _ in range(2):
        case.packet(stream.tag, stream.packet(data))
    case.drain()

    case.step("bad sync byte")
    case.packet(stream.tag, stream.packet(data, cc=stream.cc, sync=0x46))
    case.packet(stream.tag, stream.packet(data))
    case.packet(stream.tag, stream.packet(data, cc=stream.cc, sync=0xB8), gap=3)
    case.packet(stream.tag, stream.packet(data))
    case.drain()

    case.step("early ts_eop, next packet at once")
    case.packet(stream.tag, stream.packet(data), beats=11, eop=10)
    case.packet(stream.tag, stream.packet(data))
    case.packet(stream.tag, stream.packet(data), beats=1, eop=0)
    case.packet(stream.tag, stream.packet(data))
    case.packet(stream.tag, stream.packet(data), beats=23, eop=22)
    case.packet(stream.tag, stream.packet(data))
    case.drain()

    case.step("missing ts_eop and stray beats")
    case.packet(stream.tag, stream.packet(data), eop=None)
    case.packet(stream.tag, stream.packet(data, cc=stream.cc), sop=False, beats=3, eop=None)
    case.packet(stream.tag, stream.packet(data))
    case.packet(stream.tag, stream.packet(data, cc=stream.cc), sop=False, beats=5, eop=4, gap=2)
    case.packet(stream.tag, stream.packet(data))
    case.drain()

    case.step("early ts_sop")
    case.packet(stream.tag, stream.packet(data), beats=12, eop=None)
    case.packet(stream.tag, stream.packet(data))
    case.packet(stream.tag, stream.packet(data), beats=2, eop=None)
    case.packet(stream.tag, stream.packet(data))
    case.drain()

    case.step("malformed packet with a continuity error")
    stream.cc = (stream.cc + 3) & 0xF
    case.packet(stream.tag, stream.packet(data), beats=9, eop=8)
    case.packet(stream.tag, stream.packet(data))
    case.drain()

    case.step("truncated PCR packet followed at once by a full one")
    pcr_stream = Stream(7, 0x310)
    time = case.tod >> 16
    case.packet(pcr_stream.tag, pcr_packet(pcr_stream, pcr_at(time + 9)), beats=2, eop=1, tod0=ns(time),
                tod1=ns(time + 9))
    case.packet(pcr_stream.tag, pcr_packet(pcr_stream, pcr_at(time + 400 + 9)), tod0=ns(time + 400),
                tod1=ns(time + 409))
    case.drain()
    buckets, _ = lookup_buckets(pcr_stream.tag, pcr_stream.pid)
    case.window_read(0, buckets[0])
    case.window_read(1, buckets[1])
    for word in range(4):
        case.window_read(10, word)
    case.packet(pcr_stream.tag, pcr_packet(pcr_stream, pcr_at(time + 20 * MS + 9)), tod0=ns(time + 20 * MS),
                tod1=ns(time + 20 * MS + 9))
    case.drain()
    case.window_read(10, 3)

    case.step("counters")
    case.read_counters()
    corner_sections(case)
    corner_first_packets(case)
    corner_queue(case)
    corner_cut_accesses(case)
    corner_trusted_mark(case)
    return case


# lookup

def placeable_keys(case, count, rng, used, pid_range=(0x20, 0x1FFE)):
    keys = []
    while len(keys) < count:
        key = (rng.randrange(16), rng.randrange(*pid_range))
        if key in used or not case.model.lookup.would_place(*key):
            continue
        used.add(key)
        keys.append(key)
    return keys


def fill_buckets_for(case, target, used, rng):
    """Keys that fill both buckets of target, found by trying them on a copy of the lookup."""
    buckets, _ = lookup_buckets(*target)
    chosen = []
    trial = copy.deepcopy(case.model.lookup)
    candidates = []
    for left in range(256):
        for way in (0, 1):
            right = buckets[way] ^ ((left * (0x1A7, 0x0D3)[way]) & 0x1FF)
            key = (left << 9) | right
            candidates.append((key >> 13, key & 0x1FFF))
    rng.shuffle(candidates)
    for key in candidates:
        if key in used or key == target:
            continue
        if all(trial.valid_count(way, buckets[way]) == 2 for way in (0, 1)):
            break
        before = [trial.valid_count(way, buckets[way]) for way in (0, 1)]
        probe = copy.deepcopy(trial)
        slot, new, refusal, _ = probe.access(Header(key[0], key[1], 0, 0, 0, 1, 0, 0, False, 0, 4))
        if not new:
            continue
        after = [probe.valid_count(way, buckets[way]) for way in (0, 1)]
        if after != before:
            trial = probe
            chosen.append(key)
            used.add(key)
    assert all(trial.valid_count(way, buckets[way]) == 2 for way in (0, 1))
    return chosen


def case_lookup():
    case = Case("lookup")
    case.power_up()
    case.configure()
    rng = random.Random(17)
    used = set()
    data = payload(17)

    case.step("400 PIDs over 16 streams")
    keys = placeable_keys(case, 400, rng, used)
    streams = {key: Stream(*key) for key in keys}
    for key in keys:
        records = case.packet(key[0], streams[key].packet(data))
        assert len(records) == 1
    order = list(keys)
    rng.shuffle(order)
    for key in order:
        assert not case.packet(key[0], streams[key].packet(data))
    case.drain()
    case.read_counters(["slots_used", "packets", "cc_errors", "refused"])
    for key in keys[:3] + keys[-3:]:
        buckets, _ = lookup_buckets(*key)
        case.window_read(0, buckets[0])
        case.window_read(1, buckets[1])
    for slot in (0, 1, 2, 255, 399):
        bank = slot >> 9
        case.window_read(2 + 2 * bank, slot & 0x1FF)
        case.window_read(3 + 2 * bank, slot & 0x1FF)

    case.step("TEI on a miss takes no slot")
    tei_key = placeable_keys(case, 1, rng, used)[0]
    tei_stream = Stream(*tei_key)
    records = case.packet(tei_key[0], tei_stream.packet(data, tei=1))
    assert len(records) == 1
    records = case.packet(tei_key[0], tei_stream.packet(data))
    assert (records[0].value >> 16) & 0x3FF == 400
    case.packet(keys[5][0], streams[keys[5]].packet(data, tei=1))
    case.packet(keys[5][0], streams[keys[5]].packet(data))
    case.drain()

    case.step("scrambled PSI and duplicates")
    pat = Stream(9, 0x000)
    cat = Stream(9, 0x001)
    for stream in (pat, cat):
        case.packet(stream.tag, stream.packet(data, tsc=2))
        cc = stream.cc
        case.packet(stream.tag, stream.packet(data, tsc=2))
        case.packet(stream.tag, stream.packet(data, cc=cc, tsc=2))
        case.packet(stream.tag, stream.packet(data, cc=cc, tsc=2))
        case.packet(stream.tag, stream.packet(data))
        case.packet(stream.tag, stream.packet(data, cc=(stream.cc + 15) & 15))
        case.packet(stream.tag, stream.packet(data, has_payload=False))
        case.packet(stream.tag, stream.packet(data, cc=(stream.cc + 6) & 15, disc=1))
        stream.cc = (stream.cc + 6) & 15
        case.packet(stream.tag, stream.packet(data))
    case.drain()
    case.read_counters(["cc_errors", "tei_packets", "slots_used"])

    case.step("both buckets full")
    target = placeable_keys(case, 1, rng, used)[0]
    for key in fill_buckets_for(case, target, used, rng):
        streams[key] = Stream(*key)
        records = case.packet(key[0], streams[key].packet(data))
        assert len(records) == 1
    target_stream = Stream(*target)
    case.mark()
    records = case.packet(target[0], target_stream.packet(data))
    assert [record.record_type for record in records] == [2]
    for _ in range(2):
        assert not case.packet(target[0], target_stream.packet(data))
    case.drain()
    case.read_counters(["refused", "slots_used"])
    buckets, _ = lookup_buckets(*target)
    case.window_read(0, buckets[0])
    case.window_read(1, buckets[1])

    case.step("table filled to 1,024 slots")
    while case.model.lookup.next_slot < 1024:
        key = placeable_keys(case, 1, rng, used)[0]
        streams[key] = Stream(*key)
        records = case.packet(key[0], streams[key].packet(data))
        assert len(records) == 1
    assert (records[0].value >> 16) & 0x3FF == 1023
    case.drain()
    case.read_counters(["slots_used", "refused"])

    case.step("no slot within 1 ms of the last type-2 record")
    full_key = placeable_keys(case, 1, rng, used)[0]
    full_stream = Stream(*full_key)
    assert not case.packet(full_key[0], full_stream.packet(data))
    case.drain()
    # ten packet slots past the limit, counted from the packet that sent the type-2 record
    case.idle_past_mark(RATE_LIMIT_CYCLES + 240)

    case.step("no slot after 1 ms")
    records = case.packet(full_key[0], full_stream.packet(data))
    assert [record.record_type for record in records] == [2]
    assert records[0].value & 0xFFFFFFFF == 4 and (records[0].value >> 41) & 3 == 3
    case.packet(tei_key[0], tei_stream.packet(data))
    tei_full = placeable_keys(case, 1, rng, used)[0]
    records = case.packet(tei_full[0], Stream(*tei_full).packet(data, tei=1))
    assert len(records) == 1 and records[0].record_type == 3
    for key in keys[:40]:
        assert not case.packet(key[0], streams[key].packet(data))
    case.drain()
    case.read_counters()
    release_by_command(case, rng, used, keys, streams, data)
    return case


def release_by_command(case, rng, used, keys, streams, data):
    case.step("PID_RELEASE with the table full: no slot, mandatory, free list full")
    stranger = placeable_keys(case, 1, rng, used)[0]
    assert case.release_key(*stranger) is None
    case.write(REG_STREAMS, (1 << 9) | (1 << 10))
    kept = next(key for key in keys[6:100] if key[0] in (9, 10) and key[1] & 0x100)
    case.write(REG_MANDATORY + 12, mandatory_entry(*kept))
    assert case.apply() == [(10, 0)]
    case.read_counters(["slots_used", "refused"])
    assert case.release_key(9, 0x000) is None
    assert case.release_key(*kept) is None
    # the last slot released is in bank 1, so the PAT created at the next apply lands there
    high = next(key for key in streams if key not in keys and slot_of(case, *key) >= 512)
    high_slot = slot_of(case, *high)
    released = keys[100:115] + [high]
    for key in released:
        case.release_key(*key)
    assert case.release_key(*keys[116]) is None
    case.drain()
    case.read_counters(["slots_used", "refused"])
    read_entry(case, *released[0])

    case.step("refill in reverse order of release, mandatory PAT first")
    assert case.apply() == [(10, 0)]
    case.drain()
    case.read_counters(["slots_used", "refused"])
    read_entry(case, 10, 0)
    assert slot_of(case, 10, 0) == high_slot
    refill = placeable_keys(case, 15, rng, used)
    expected = list(reversed(case.model.lookup.free_slots))
    for key, slot in zip(refill, expected):
        streams[key] = Stream(*key)
        records = case.packet(key[0], streams[key].packet(data))
        assert (records[0].value >> 16) & 0x3FF == slot
    for key in released[:3] + [stranger]:
        streams.setdefault(key, Stream(*key))
        assert not case.packet(key[0], streams[key].packet(data))
    case.drain()
    case.read_counters(["slots_used", "refused", "packets"])
    read_slot(case, high_slot)

    case.step("PAT created in bank 1: first packet unchecked, then a duplicate and a continuity error")
    pat = Stream(10, 0x000)
    pat_data = [0] + psi_section(0x00, 10, 0, [0x00, 0x01, 0xE1, 0x00])
    for _ in range(2):
        assert not case.packet(pat.tag, pat.packet(pat_data, 1, cc=7))
    records = case.packet(pat.tag, pat.packet(pat_data, 1, cc=7))
    assert [(record.value >> 37) & 0x3F for record in records] == [0b010000]
    case.drain()
    read_slot(case, high_slot)

    case.step("PCR programs taken again lowest first, from the unlocked state")
    for key in keys[120:126]:
        case.release_key(*key)
    case.drain()
    programs = [Stream(11, 0x600 + index) for index in range(6)]
    time = (case.tod >> 16) + 1 * MS

    def sample(stream, offset=0):
        nonlocal time
        time += 200_000
        value = (pcr_at(time) + offset) % PCR_MODULUS
        return case.packet(stream.tag, pcr_packet(stream, value), tod0=ns(time - 9), tod1=ns(time))

    for stream in programs[:3]:
        sample(stream)
        sample(stream)
    case.drain()
    case.read_counters(["programs_used", "slots_used", "pcr_samples"])
    case.release_key(programs[2].tag, programs[2].pid)
    case.release_key(programs[0].tag, programs[0].pid)
    case.drain()
    case.read_counters(["programs_used", "slots_used"])
    for stream in programs[3:]:
        assert [record.record_type for record in sample(stream, 1 << 33)] == [3]
    case.drain()
    assert [case.model.lookup.find(stream.tag, stream.pid)[3] >> 6 & 0x3F for stream in programs[3:]] == [0, 2, 3]
    for word in range(4):
        case.window_read(10, word)
        case.window_read(11, word)
    for stream in programs[3:]:
        sample(stream, 1 << 33)
    case.drain()
    case.read_counters(["programs_used", "slots_used", "pcr_samples", "pcr_errors"])

    racing_release(case, streams[keys[0]], sample, programs[1])


def racing_release(case, stream, sample, pcr_stream):
    """PID_RELEASE in the background with packets of the key started after a sweep of delays. Group 1 is the
    outcome where the release removes the entry before the first packet's lookup, group 2 the one where it
    comes after, and both must be seen over the sweep."""
    for label, delays in (("a release racing two packets of its PID", range(0, 24)),
                          ("a release racing two PCR packets of its PID", range(0, 40, 3))):
        case.step(label)
        pcr = "PCR" in label
        current = pcr_stream if pcr else stream
        offset = 0
        for delay in delays:
            before = copy.deepcopy(case.model)
            after = copy.deepcopy(case.model)
            record = before.release(current.tag, current.pid)
            case.expect([record])
            case.write(REG_PID_RELEASE, (current.tag << 16) | current.pid, background=True, model=False)
            case.idle(delay)
            models = [(before, 1), (after, 2)]
            if pcr:
                time = (case.tod >> 16) + 100_000
                value = (pcr_at(time) + offset) % PCR_MODULUS
                case.packet(current.tag, pcr_packet(current, value), tod0=ns(time - 9), tod1=ns(time), models=models)
                after.release(current.tag, current.pid)
                time += 100_000
                offset += 1 << 33
                value = (pcr_at(time) + offset) % PCR_MODULUS
                case.packet(current.tag, pcr_packet(current, value), tod0=ns(time - 9), tod1=ns(time), models=models)
            else:
                case.packet(current.tag, current.packet(payload(17)), models=models)
                after.release(current.tag, current.pid)
                case.packet(current.tag, current.packet(payload(17)), models=models)
            case.apb_sync()
            case.drain()
            case.check_groups(1, 2)
            case.model = before
        case.check_orders(1, 2)
    case.read_counters(["slots_used", "programs_used", "refused"])


# resets

def new_keys(case, count, rng, used, streams):
    keys = placeable_keys(case, count, rng, used)
    for key in keys:
        streams[key] = Stream(*key)
    return keys


def traffic(case, keys, streams, data, **options):
    records = []
    for key in keys:
        records += case.packet(key[0], streams[key].packet(data), **options)
    return records


def window_reset_sweep(case, memory, base, cycles, reset, label):
    """A window write and a window read cut by a reset in each cycle of the access."""
    known = {}
    for word in range(base - 1, base + cycles + 2):
        value = (0x5EC0_0000_0000_0000 | (memory << 40) | (word << 16) | word) & MASK64
        case.window_write(memory, word, value)
        known[word] = value
    for word in range(base, base + cycles):
        case.window_write(memory ^ 1, word, value ^ MASK64)
    for offset in range(cycles):
        case.step("%s cuts a window write after %d cycles" % (label, offset))
        word = base + offset
        old = known[word]
        new = old ^ 0x00FF_FF00_A5A5_0000
        case.write(REG_WIN_SEL, (memory << 16) | word)
        case.write(REG_WIN_DATA_LO, new & 0xFFFFFFFF)
        case.write(REG_WIN_DATA_HI, new >> 32)
        reset_during(case, REG_WIN_CMD, 2, offset, reset)
        case.window_read(memory, word + 1, expected=(known[word + 1], MASK64))
        case.window_read(memory, word - 1, expected=(known[word - 1], MASK64))
        case.window_read(memory, word, alternatives=((old, MASK64), new))
        case.window_read(memory ^ 1, word)
        if reset == "presetn":
            case.window_read(0, 0, expected=(0x7FFF_FFFF_7FFF_FFFF, MASK64))
        case.window_write(memory, word, old)
    for offset in range(cycles):
        case.step("%s cuts a window read after %d cycles" % (label, offset))
        word = base + offset
        marker = 0xC0DE_0000_0000_0000 | offset
        case.write(REG_WIN_DATA_LO, marker & 0xFFFFFFFF)
        case.write(REG_WIN_DATA_HI, marker >> 32)
        case.write(REG_WIN_SEL, (memory << 16) | word)
        reset_during(case, REG_WIN_CMD, 1, offset, reset)
        if reset == "presetn":
            case.read(REG_WIN_DATA_LO, 0)
            case.read(REG_WIN_DATA_HI, 0)
        case.window_read(memory, word + 1, expected=(known[word + 1], MASK64))


def reset_during(case, address, data, offset, reset):
    if reset == "rst_n":
        case.write(address, data, response=RESP_ANY, background=True, model=False)
        case.idle(offset)
        case.reset_core(4)
        case.apb_sync()
        case.wait_ready()
    else:
        case.write(address, data, response=RESP_ANY_OR_CUT, background=True, model=False)
        case.wait_pclk(offset + 1)
        case.reset_apb(4)
        case.apb_sync()


def case_resets():
    case = Case("resets")
    case.power_up()
    rng = random.Random(23)
    used = set()
    streams = {}
    data = payload(23)
    section_stream = Stream(2, 0x040)
    filters = [(filter_a(2, 0x040), filter_b())]
    case.configure(ctrl=0x7, filters=filters)
    case.read(REG_STATUS, 1)

    case.step("200 PIDs established")
    keys = new_keys(case, 200, rng, used, streams)
    traffic(case, keys, streams, data)
    traffic(case, keys, streams, data)
    case.drain()

    case.step("rst_n alone in mid-traffic")
    traffic(case, keys[:40], streams, data)
    case.in_flight_optional()
    case.reset_core(4, background=True, delay=9, model=False)
    key = keys[40]
    case.packet(key[0], streams[key].packet(data), abortable=True, optional=True)
    case.core_reset_model()
    case.wait_ready()
    case.drain()
    case.read(COUNTER_ADDRESS["slots_used"], 0)
    case.apply()

    case.step("200 old and 100 new PIDs after the reset")
    more = new_keys(case, 100, rng, used, streams)
    order = keys + more
    rng.shuffle(order)
    records = traffic(case, order, streams, data)
    assert all((record.value >> 42) & 1 and not (record.value >> 41) & 1 for record in records)
    traffic(case, order, streams, data)
    case.drain()
    case.read(COUNTER_ADDRESS["slots_used"], 300)
    case.read(COUNTER_ADDRESS["cc_errors"], 0)

    case.step("an access in the first cycle after rst_n ends")
    case.reset_core(4)
    case.read(COUNTER_ADDRESS["slots_used"], response=RESP_ERROR, max_cycles=6)
    case.wait_ready()
    case.read(COUNTER_ADDRESS["slots_used"], 0)
    case.apply()

    case.step("presetn alone in mid-traffic")
    case.write(REG_PID_PERIOD, 0x1234)
    case.write(0x44, 0x00ABCDEF)
    traffic(case, order[:30], streams, data)
    case.reset_apb(4, background=True, delay=3)
    traffic(case, order[30:80], streams, data)
    case.reset_apb(6, background=True, delay=7, phase_ps=3300)
    traffic(case, order[80:120], streams, data)
    case.drain()
    case.read(REG_CTRL, 0x7)
    case.read(REG_PID_PERIOD, 0)
    case.read(0x40, 0)
    case.read(0x44, 0)
    case.read(REG_WIN_SEL, 0)
    records = send(case, section_stream, section_stream.section_packets([psi_section(0x10, 1, 3, filler_bytes(3, 40))]))
    assert kinds(records) == [1]
    case.drain()

    case.step("an access in the first cycle after presetn ends")
    case.reset_apb(4, settle=False)
    case.read(REG_ID, ID_VALUE, max_cycles=0)
    case.read(COUNTER_ADDRESS["slots_used"])
    case.write(REG_CTRL, 0x3)
    case.read(REG_CTRL, 0x3)

    case.step("minimum resets alone and together")
    case.reset_core(4)
    case.wait_ready()
    case.configure(ctrl=0x7, filters=filters)
    traffic(case, new_keys(case, 3, rng, used, streams), streams, data)
    case.drain()
    case.reset_apb(4)
    case.read(REG_CTRL, 0x7)
    traffic(case, order[:5], streams, data)
    case.drain()
    case.reset_apb(4, background=True)
    case.reset_core(4)
    case.wait_ready()
    case.read(REG_ID, ID_VALUE)
    case.read(REG_STATUS, 1)
    case.configure(ctrl=0x7, filters=filters)
    traffic(case, order[:5], streams, data)
    case.drain()

    case.step("window accesses cut by rst_n")
    window_reset_sweep(case, 7, 0x20, 32, "rst_n", "rst_n")
    case.step("window accesses cut by presetn")
    case.window_write(0, 0, 0x7FFF_FFFF_7FFF_FFFF)
    window_reset_sweep(case, 8, 0x40, 16, "presetn", "presetn")

    case.step("STATUS at once after presetn cuts a window read held back by the PCR loop")
    # the core ends the cut read during the APB reset, and its acknowledge must not show in STATUS after it
    program = Stream(4, 0x1F0)
    time = (case.tod >> 16) + 1 * MS
    for delay in list(range(4, 14)) * 2:
        time += 20 * MS
        case.write(REG_WIN_SEL, 10 << 16)
        case.write(REG_WIN_CMD, 1, response=RESP_ANY_OR_CUT, background=True, model=False)
        case.read(REG_STATUS, 0, mask=0x2, background=True, max_cycles=0)
        case.reset_apb(4, background=True, delay=delay)
        case.packet(program.tag, pcr_packet(program, pcr_at(time)), tod0=ns(time - 9), tod1=ns(time))
        case.apb_sync()
        case.wait_pclk(4)
        case.drain()

    case.step("core accesses around rst_n")
    case.configure(ctrl=0x7, filters=filters)
    for offset in range(-8, 9):
        slots = case.model.lookup.next_slot
        if offset < 0:
            case.read(COUNTER_ADDRESS["slots_used"], slots, alternative=0, response=RESP_ANY, background=True)
            case.wait_pclk(-offset)
            case.reset_core(4)
        else:
            case.reset_core(4, background=True)
            case.wait_pclk(offset)
            case.read(COUNTER_ADDRESS["slots_used"], response=RESP_ERROR, background=True,
                      max_cycles=6 if offset >= 3 else 0)
        case.apb_sync()
        case.wait_ready()
        case.apply()
        traffic(case, new_keys(case, 2, rng, used, streams), streams, data)
        case.drain()
    for offset in range(-4, 8):
        case.reset_core(40, background=True)
        case.wait_pclk(17 + offset)
        case.read(COUNTER_ADDRESS["slots_used"], response=RESP_ERROR, background=True, max_cycles=6)
        case.apb_sync()
        case.wait_ready()
    case.apply()

    case.step("presetn around an apply")
    configuration_a = [(filter_a(2, 0x040), filter_b())]
    configuration_b = [(filter_a(3, 0x050, table=True), filter_b(0x11))]
    probe_a = Stream(2, 0x040)
    probe_b = Stream(3, 0x050)
    for offset in range(0, 20):
        case.reset_core(4)
        case.wait_ready()
        case.configure(ctrl=0x7, pid_period=0, filters=configuration_a)
        model_a = case.model
        case.write(0x40, configuration_b[0][0])
        case.write(0x44, configuration_b[0][1])
        case.write(REG_CTRL, 0x6)
        case.write(REG_APPLY, 1, response=RESP_ANY_OR_CUT, background=True, model=False)
        case.wait_pclk(offset)
        case.reset_apb(4)
        case.apb_sync()
        model_b = copy.deepcopy(model_a)
        model_b.registers.write(0x40, configuration_b[0][0])
        model_b.registers.write(0x44, configuration_b[0][1])
        model_b.registers.write(REG_CTRL, 0x6)
        model_b.apply()
        model_b.apb_reset()
        for stream in (probe_a, probe_b):
            for data_packet in stream.section_packets([psi_section(0x11, 7, offset % 32, filler_bytes(offset, 30))]):
                case.packet(stream.tag, data_packet, models=[(model_a, 1), (model_b, 2)])
        case.drain()
        case.check_groups(1, 2)
        case.model = model_a
    case.reset_core(4)
    case.wait_ready()
    case.read(REG_CTRL, 0x7)
    case.read(REG_STATUS, 1)
    return case


def case_bypass():
    case = Case("bypass")
    case.test_mode(1)
    case.power_up()
    rng = random.Random(31)
    used = set()
    streams = {}
    data = payload(31)
    section_stream = Stream(2, 0x040)
    pcr_stream = Stream(4, 0x200)
    filters = [(filter_a(2, 0x040), filter_b())]

    case.step("table clear with test_mode set")
    for memory in (0, 1, 10, 11):
        case.window_write(memory, 0x55, 0x0123_4567_89AB_CDEF)
    case.reset_core(4)
    case.wait_ready()
    for memory in (0, 1, 10, 11):
        case.window_read(memory, 0x55, expected=(0, MASK64))
    case.read(REG_STATUS, 1)

    case.step("traffic with test_mode set")
    case.configure(ctrl=0x7, filters=filters)
    keys = new_keys(case, 40, rng, used, streams)
    traffic(case, keys, streams, data)
    records = send(case, section_stream, section_stream.section_packets([psi_section(0x10, 1, 3, filler_bytes(3, 300))]))
    assert kinds(records) == [1]
    time = case.tod >> 16
    for sample in range(4):
        time += 20 * MS
        case.packet(pcr_stream.tag, pcr_packet(pcr_stream, pcr_at(time, jitter_ns=700 * sample)), tod0=ns(time - 9),
                    tod1=ns(time))
    traffic(case, keys, streams, data)
    case.drain()
    case.read_counters()

    case.step("rst_n in mid-traffic with test_mode set")
    traffic(case, keys[:20], streams, data)
    case.in_flight_optional()
    case.reset_core(4, background=True, delay=9, model=False)
    key = keys[20]
    case.packet(key[0], streams[key].packet(data), abortable=True, optional=True)
    case.core_reset_model()
    case.wait_ready()
    case.drain()
    case.read(COUNTER_ADDRESS["slots_used"], 0)
    case.apply()
    traffic(case, keys, streams, data)
    case.drain()

    case.step("presetn in mid-traffic with test_mode set")
    case.write(REG_PID_PERIOD, 0x1234)
    traffic(case, keys[:10], streams, data)
    case.reset_apb(4, background=True, delay=3)
    traffic(case, keys[10:30], streams, data)
    case.drain()
    case.read(REG_CTRL, 0x7)
    case.read(REG_PID_PERIOD, 0)
    case.read(0x40, 0)
    records = send(case, section_stream, section_stream.section_packets([psi_section(0x10, 1, 4, filler_bytes(4, 40))]))
    assert kinds(records) == [1]
    case.drain()

    case.step("core access during the table clear with test_mode set")
    case.reset_core(4)
    case.read(COUNTER_ADDRESS["slots_used"], response=RESP_ERROR, max_cycles=6)
    case.wait_ready()
    case.read(COUNTER_ADDRESS["slots_used"], 0)
    case.configure(ctrl=0x7, filters=filters)
    traffic(case, keys[:10], streams, data)
    case.drain()
    case.read_counters(["packets", "slots_used", "cc_errors"])
    case.read(REG_STATUS, 1)

    case.step("presetn with pclk stopped while a counter read's acknowledge is in its synchronizer")
    # Only test mode lets presetn act while pclk is stopped, and the STATUS read meets the first pclk edge after the
    # reset. At this clk phase the acknowledge is in the synchronizer's last stage after 4 to 6 access cycles.
    for cycles in (4, 5):
        case.align_clocks(500)
        case.read_cut_by_stopped_reset(COUNTER_ADDRESS["packets"], cycles)
        case.read(REG_STATUS, 0, mask=0x2, background=True)
        case.apb_sync()
        case.read(REG_STATUS, 1)
        case.window_read(0, 0)
    return case


# apb

def case_apb():
    case = Case("apb")
    case.power_up()
    rng = random.Random(8)
    data = payload(8)

    case.step("reset values")
    case.read(REG_ID, ID_VALUE)
    case.read(REG_STATUS, 1)
    for address in sorted(WRITABLE_MASK):
        case.read(address)
    case.read(REG_CTX_HELD, 0)
    case.read_counters()

    case.step("read and write, reserved bits")
    for address in sorted(WRITABLE_MASK):
        for value in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5, 0x00000000):
            case.write(address, value)
            case.read(address)
    case.write(REG_CTRL, 0x10)
    case.read(REG_CTRL, 0)
    case.write(REG_CTRL, 0x17)
    case.read(REG_CTRL, 0x7)
    case.write(REG_ID, 0x12345678, model=False)
    case.read(REG_ID, ID_VALUE)
    case.write(REG_STATUS, 0xFFFFFFFF, model=False)
    case.read(REG_STATUS, 1)
    case.write(REG_CTX_HELD, 0xFFFF, response=RESP_ANY, model=False)
    case.read(REG_CTX_HELD, 0)
    case.write(COUNTER_ADDRESS["packets"], 0x1234, response=RESP_ANY, model=False)
    case.read(COUNTER_ADDRESS["packets"], 0)
    case.read(REG_ID | 3, ID_VALUE)
    case.write(REG_PID_PERIOD | 2, 0x00123456)
    case.read(REG_PID_PERIOD | 1, 0x00123456)
    case.write(REG_PID_PERIOD, 0)
    case.read(REG_PID_RELEASE, 0)
    case.write(REG_PID_RELEASE, (3 << 16) | 0x123, response=RESP_ERROR, model=False)
    case.write(COUNTER_ADDRESS["section_dropped"], 0x1234, response=RESP_ANY, model=False)
    case.read(COUNTER_ADDRESS["section_dropped"], 0)

    case.step("unlisted addresses")
    unlisted = [0x038, 0x03C, 0x0E0, 0x0E4, 0x0F8, 0x0FC, 0x140, 0x144, 0x200, 0x400, 0x800, 0xFFC]
    for address in unlisted:
        assert not listed(address)
        case.read(address, 0, response=RESP_ERROR)
        case.write(address, 0xFFFFFFFF, response=RESP_ERROR)
    for address in sorted(WRITABLE_MASK):
        case.read(address)

    case.step("window writes and reads on all memories")
    # word 0 of both ways gets entries of key {0, 0x0000} on slot 0, whose written low word is valid with an
    # arrival long past: the scan takes the PID 0 limit from the entry's key, so it may report slot 0 absent
    # and set its absent bit before the core reset ends the step, at a time the model does not know
    assert all(bucket == 0 for bucket in lookup_buckets(0, 0x000)[0])
    case.expect([Expect(record_value(4, 0, 0x000, 1 << 42))], optional=True)
    words = {}
    for memory in range(12):
        size = 256 if memory >= 10 else 512
        words[memory] = [0, 1, 0x55, 0xAA, size - 2, size - 1]
        for word in words[memory]:
            case.window_write(memory, word, (0x1000_0000_0000_0001 * (memory + 1)) ^ (word * 0x0001_0003_0007_000B)
                              ^ 0x8000_0000_8000_0000)
    for memory in range(12):
        for word in words[memory]:
            if (memory, word) == (2, 0):
                written = case.overlay[(2, 0)][0]
                case.window_read(2, 0, alternatives=((written, MASK64), written | (1 << 57)))
            else:
                case.window_read(memory, word)
    for memory in (10, 11):
        case.window_read(memory, 256 + 0x55, expected=case.overlay[(memory, 0x55)])
        case.window_write(memory, 256 + 1, 0x0123_4567_89AB_CDEF)
        case.window_read(memory, 1)
    case.write(REG_WIN_SEL, 0x55)
    case.write(REG_WIN_DATA_LO, 0x11111111)
    case.write(REG_WIN_DATA_HI, 0x22222222)
    for memory in range(12, 16):
        case.write(REG_WIN_SEL, (memory << 16) | 0x55)
        case.write(REG_WIN_CMD, 1, response=RESP_ERROR, model=False)
        case.write(REG_WIN_CMD, 2, response=RESP_ERROR, model=False)
    case.read(REG_WIN_DATA_LO, 0x11111111)
    case.read(REG_WIN_DATA_HI, 0x22222222)
    for memory in range(12):
        case.window_read(memory, 0x55)
    case.reset_core(4)
    case.wait_ready()
    for memory in (0, 1, 10, 11):
        case.window_read(memory, 0x55, expected=(0, MASK64))
    for memory in (2, 7):
        case.window_read(memory, 0x55)

    case.step("registers take effect only at APPLY")
    first = Stream(1, 0x060)
    second = Stream(1, 0x061)
    filters = [(filter_a(1, 0x060), filter_b())]
    case.configure(ctrl=0x7, filters=filters)
    sections = lambda stream, version: stream.section_packets([psi_section(0x40, 1, version, filler_bytes(version, 30))])
    assert kinds(send(case, first, sections(first, 1))) == [1]
    case.drain()
    case.release(1)
    case.write(0x40, 0)
    case.write(0x48, filter_a(1, 0x061))
    case.write(REG_PID_PERIOD, 5)
    case.write(REG_CTRL, 0x6)
    for index in range(4):
        assert kinds(send(case, first, sections(first, 2 + index))) == [1]
        assert not kinds(send(case, second, sections(second, 2)))
        case.idle(30)
        case.drain()
        case.release(1)
    case.apply()
    for index in range(4):
        assert not kinds(send(case, first, sections(first, 8 + index)))
        assert kinds(send(case, second, sections(second, 3 + index))) == [1]
        case.idle(30)
        case.drain()
        case.release(2)
    case.configure(ctrl=0x7, pid_period=0, filters=filters + [(0, 0)])

    case.step("counters and COUNTER_CLEAR")
    stream = Stream(5, 0x070)
    case.packet(stream.tag, stream.packet(data))
    case.packet(stream.tag, stream.packet(data, cc=stream.cc, sync=0x00))
    case.packet(stream.tag, stream.packet(data), beats=7, eop=6)
    case.packet(stream.tag, stream.packet(data, cc=stream.cc), sop=False, beats=4, eop=None)
    case.packet(stream.tag, stream.packet(data, tei=1))
    stream.cc = (stream.cc + 4) & 15
    case.packet(stream.tag, stream.packet(data))
    send(case, first, first.section_packets([psi_section(0x40, 1, 20, filler_bytes(1, 30), corrupt=True)]))
    pcr_stream = Stream(5, 0x071)
    time = case.tod >> 16
    for sample in range(3):
        time += 20 * MS
        case.packet(pcr_stream.tag, pcr_packet(pcr_stream, pcr_at(time, jitter_ns=900 * sample)), tod0=ns(time - 9),
                    tod1=ns(time))
    case.drain()
    case.read_counters()
    case.counter_clear()
    case.read_counters()
    case.packet(stream.tag, stream.packet(data))
    case.drain()
    case.read_counters()

    case.step("CTX_HELD and CTX_RELEASE")
    filters = [(filter_a(1, 0x060), filter_b()), (0, 0), (0, 0), (filter_a(1, 0x063), filter_b())]
    case.configure(ctrl=0x7, filters=filters)
    third = Stream(1, 0x063)
    assert kinds(send(case, first, sections(first, 30))) == [1]
    assert kinds(send(case, third, sections(third, 30))) == [1]
    case.drain()
    case.read(REG_CTX_HELD, 0x0009)
    case.release(0x0001)
    case.read(REG_CTX_HELD, 0x0008)
    case.release(0xFFFF)
    case.read(REG_CTX_HELD, 0x0000)
    case.release(0xFFFF)
    case.read(REG_CTX_HELD, 0x0000)

    case.step("core status during the table clear")
    case.reset_core(4)
    case.wait_pclk(4)
    case.read(REG_STATUS, 0, mask=0x1, max_cycles=0)
    case.read(COUNTER_ADDRESS["packets"], response=RESP_ERROR, max_cycles=6)
    case.write(REG_APPLY, 1, response=RESP_ERROR, model=False)
    case.wait_ready()
    case.wait_pclk(4)
    case.read(REG_STATUS, 1)
    case.read(COUNTER_ADDRESS["packets"], 0)
    return case


# workload

class Workload:
    """Sixteen streams of about 19 PIDs each, with PSI on filtered PIDs and PCR programs."""

    def __init__(self, case, rng):
        self.case = case
        self.rng = rng
        self.entries = []
        self.filters = []
        for tag in range(16):
            psi = 12 if tag < 4 else 2
            self.add(tag, 0x000, "psi", psi, self.pat(tag), tracked=tag < 4)
            self.add(tag, 0x020, "psi", psi, self.pmt(tag, 1, 50), tracked=tag < 4, table=0x02, extension=1)
            self.add(tag, 0x021, "psi", psi, self.pmt(tag, 2, 388 if tag == 0 else 70), tracked=tag in (0, 4, 5))
            self.add(tag, 0x011, "psi", psi, self.sdt(tag), tracked=tag < 4, table=0x42)
            self.add(tag, 0x012, "psi", psi, self.eit(tag), tracked=tag == 0)
            for index in range(2):
                self.add(tag, 0x100 + 16 * index + tag, "video", 30, pcr_every=6)
            for index in range(6):
                self.add(tag, 0x140 + 16 * index + tag, "audio", 5, scrambled=tag % 4 == 1)
            for index in range(6):
                self.add(tag, 0x1A0 + 16 * index + tag, "data", 1)
        self.total_weight = sum(entry["weight"] for entry in self.entries)
        self.filters = self.filters[:16]
        self.filters += [(0, 0)] * (16 - len(self.filters))

    def add(self, tag, pid, kind, weight, sections=None, tracked=False, table=None, extension=None, pcr_every=0,
            scrambled=False):
        stream = Stream(tag, pid)
        entry = {"stream": stream, "kind": kind, "weight": weight, "pcr_every": pcr_every, "count": 0,
                 "scrambled": scrambled, "sections": sections, "queue": []}
        self.entries.append(entry)
        if tracked:
            self.filters.append((filter_a(tag, pid, table is not None, extension is not None),
                                 filter_b(table or 0, extension or 0)))

    @staticmethod
    def pat(tag):
        body = [0x00, 0x01, 0xE0, 0x20, 0x00, 0x02, 0xE0, 0x21]
        return [psi_section(0x00, 0x100, 1, body)]

    @staticmethod
    def pmt(tag, program, length):
        return [psi_section(0x02, program, 2, filler_bytes(program * 16, length))]

    @staticmethod
    def sdt(tag):
        return [psi_section(0x42, 0x100, 3, filler_bytes(0x42, 150)),
                psi_section(0x46, 0x200, 1, filler_bytes(0x46, 90)),
                psi_section(0x4A, 0x300, 4, filler_bytes(0x4A, 60))]

    @staticmethod
    def eit(tag):
        return [psi_section(0x4E, 0x400, number % 2, filler_bytes(number, 20 + 7 * number), number=number,
                            last=5) for number in range(6)]

    def pick(self):
        point = self.rng.randrange(self.total_weight)
        for entry in self.entries:
            point -= entry["weight"]
            if point < 0:
                return entry

    def next_packet(self):
        entry = self.pick()
        stream = entry["stream"]
        rng = self.rng
        entry["count"] += 1
        options = {}
        if rng.random() < 0.004:
            stream.cc = (stream.cc + 1 + rng.randrange(14)) & 15
        if entry["kind"] == "psi":
            if not entry["queue"]:
                sections = [list(section) for section in entry["sections"]]
                if rng.random() < 0.1:
                    sections[0][9] ^= 0x3C
                entry["queue"] = packetize(sections)
            pusi, payload_bytes = entry["queue"].pop(0)
            data = stream.packet(payload_bytes, pusi)
        elif entry["kind"] == "video" and entry["count"] % entry["pcr_every"] == 1:
            tod1 = (self.case.tod + self.case.tod_step_packet + self.case.tod_step_beat) >> 16
            jitter = rng.choice((0, 40, -60, 90, -150, 220)) if rng.random() < 0.97 else rng.choice((-800, 760))
            data = pcr_packet(stream, pcr_at(tod1, offset_ppm=3.0, jitter_ns=jitter))
        elif entry["kind"] == "audio":
            tei = int(rng.random() < 0.01)
            data = stream.packet(payload(0xA0), tsc=2 if entry["scrambled"] else 0, tei=tei)
        else:
            data = stream.packet(payload(0xD0 if entry["kind"] == "data" else 0xB0))
        duplicate = rng.random() < 0.004 and entry["kind"] != "video"
        return stream.tag, data, duplicate

    def run(self, count):
        for _ in range(count):
            tag, data, duplicate = self.next_packet()
            self.case.packet(tag, data)
            if duplicate:
                self.case.packet(tag, data)


def case_workload():
    case = Case("workload")
    case.power_up()
    workload = Workload(case, random.Random(2024))
    case.configure(ctrl=0x6, pid_period=150, filters=workload.filters)

    case.step("sustained traffic")
    case.measure_start()
    workload.run(3000)
    case.measure_stop()
    case.drain()
    case.read_counters()
    return case


def case_queue():
    case = Case("queue")
    case.power_up()
    workload = Workload(case, random.Random(99))
    case.configure(ctrl=0x6, pid_period=150, filters=workload.filters)
    case.event_mode(0, lossy=True)

    case.step("records pile up while evt_ready is low")
    workload.run(40)
    case.event_mode(1, lossy=True)
    workload.run(260)
    case.event_mode(0, lossy=True)
    workload.run(100)

    case.step("random back-pressure")
    case.event_mode(2, probability=128, lossy=True)
    workload.run(400)
    case.event_mode(2, probability=24, lossy=True)
    workload.run(300)

    case.step("evt_ready low again")
    case.event_mode(1, lossy=True)
    workload.run(150)
    case.idle(200)
    case.event_mode(0, lossy=True)
    workload.run(50)
    case.drain()
    case.check_drops()
    case.read_variable(COUNTER_ADDRESS["dropped"])
    case.event_mode(0)
    case.read_counters(["packets", "refused", "slots_used"])
    section_burst(case)
    return case


def section_burst(case):
    case.step("a burst of section records beyond the reassembler's buffer under random evt_ready")
    stream = Stream(6, 0x0A0)
    case.configure(ctrl=0x6, pid_period=0, filters=[(filter_a(6, 0x0A0), filter_b())] + [(0, 0)] * 15)
    case.packet(stream.tag, stream.packet(payload(6)))
    case.drain()

    # while evt_ready is low the arbiter grants in every cycle and keeps up with the 24 records of a packet, so it
    # is random here. The beat that ends the last 8-byte section also holds the length of one too long, and both
    # records are dropped when a type-15 record held back the grant in the cycle before.
    eights = [[0x73, 0xB0, 0x05, 0x03, index, 0xC1, 0x00, 0x00] for index in range(22)]
    body = [0] + sum(eights, []) + [0x7E, 0xB3, 0xFF, 0x03, 0xFF, 0xC1, 0x00]
    case.event_mode(2, probability=128, lossy=True)
    records = []
    for _ in range(24):
        records += case.packet(stream.tag, stream.packet(body, 1))
    shorts = [sized_section(0x73, 0x0100 + index, index % 32, 9, index) for index in range(32)]
    records += send(case, stream, stream.section_packets(shorts[:20]))
    # beat 14 ends the twelfth short section and holds the length of one too long
    too_long = sized_section(0x7E, 0x0200, 1, 1030)
    records += send(case, stream, stream.section_packets(shorts[20:] + [too_long]))
    assert kinds(records) == ([0] * 22 + [3, 2]) * 24 + [0] * 32 + [3]
    case.idle(200)
    case.event_mode(0, lossy=True)
    case.drain()
    # the count is checked against the records that the testbench saw lost
    case.model.counters.section_dropped = None
    case.read_unreported(COUNTER_ADDRESS["section_dropped"])
    case.read_counters(["crc_errors", "sections"])

    case.step("COUNTER_CLEAR clears SECTION_DROPPED")
    case.event_mode(0)
    case.counter_clear()
    case.read_counters(["section_dropped", "crc_errors", "slots_used"])


# absence

# Full passes of the absence scans, from the bounds in the specification. The lookup's scan takes 6 cycles for each
# of the 2,048 places, 32 for each valid entry and 48 for each release, the PCR unit's 32 cycles for each of the 64
# programs. One step more covers the place or program in hand when the time of day changes, and 64 cycles the
# records of the pass.
PROGRAM_SCAN_CYCLES = 65 * 32 + 64


def keyed_scan_cycles(case, releases=1):
    return 6 * 2048 + 32 * (case.model.lookup.slots_used() + 1) + 48 * releases + 64


def case_absence():
    case = Case("absence")
    case.power_up()
    case.configure(ctrl=0x7, pid_period=0)
    pat = Stream(0, 0x000)
    pat_section = psi_section(0x00, 1, 0, [0x00, 0x01, 0xE1, 0x00])
    others = [Stream(tag, 0x400 + tag) for tag in range(1, 16)]
    data = payload(4)
    state = {"other": 0}

    def send_pat(step_ns):
        case.tod_advance(step_ns)
        case.packet(pat.tag, pat.packet(pat_section and [0] + pat_section, 1), tod0=case.tod)

    def filler(cycles):
        while cycles > 0:
            stream = others[state["other"] % len(others)]
            state["other"] += 1
            case.packet(stream.tag, stream.packet(data), gap=72)
            cycles -= 96

    for label, fill in (("without other traffic", None), ("with other traffic", filler)):
        case.step("PAT every 100 ms, then none, %s" % label)
        for _ in range(5):
            send_pat(100 * MS)
            if fill:
                fill(2000)
        case.drain()
        # a quarter more under the filler, whose headers hold off scan steps
        scan_cycles = keyed_scan_cycles(case) * (5 if fill else 4) // 4
        if not fill:
            case.tod_advance(400 * MS)
            assert not case.absence_wait(scan_cycles, fill)
            case.drain()
        case.absence_allowed = True
        case.tod_advance(600 * MS if fill else 200 * MS)
        assert [record.record_type for record in case.absence_wait(scan_cycles, fill)] == [4]
        case.absence_allowed = False
        case.drain()
        if not fill:
            case.tod_advance(300 * MS)
            assert not case.absence_wait(scan_cycles, fill)
            case.drain()
        send_pat(10 * MS)
        send_pat(100 * MS)
        case.drain()

        case.step("PCR program that stops, %s" % label)
        stream = Stream(1, 0x200 if fill is None else 0x201)
        for sample in range(6):
            time = (case.tod >> 16) + 30 * MS
            case.packet(stream.tag, pcr_packet(stream, pcr_at(time)), tod0=ns(time - 9), tod1=ns(time))
            if sample % 3 == 2:
                send_pat(1 * MS)
            if fill:
                fill(500)
        case.drain()
        case.tod_advance(60 * MS)
        assert not case.absence_wait(PROGRAM_SCAN_CYCLES, fill)
        case.drain()
        case.absence_allowed = True
        case.tod_advance(60 * MS)
        assert [record.record_type for record in case.absence_wait(PROGRAM_SCAN_CYCLES, fill)] == [7]
        case.absence_allowed = False
        case.drain()
        send_pat(1 * MS)
        if not fill:
            case.tod_advance(30 * MS)
            assert not case.absence_wait(PROGRAM_SCAN_CYCLES, fill)
            case.drain()
        time = (case.tod >> 16) + 5 * MS
        records = case.packet(stream.tag, pcr_packet(stream, pcr_at(time)), tod0=ns(time - 9), tod1=ns(time))
        assert [record.record_type for record in records] == [6]
        send_pat(1 * MS)
        case.drain()
        case.absence_allowed = True
        case.tod_advance(120 * MS)
        assert [record.record_type for record in case.absence_wait(PROGRAM_SCAN_CYCLES, fill)] == [7]
        case.absence_allowed = False
        send_pat(1 * MS)
        case.drain()
    case.read_counters(["pcr_samples", "slots_used", "packets"])
    mandatory_keys(case)
    return case


RELEASE_LIMIT = 100_000
WRAP_BEFORE = (1 << 24) - 460_000


def mandatory_entry(tag, pid, enable=True):
    return (int(enable) << 31) | (tag << 16) | pid


def at_tick(base, ticks):
    """Time of day ticks after the tick of base, 100 ns into that tick."""
    return (((base >> 26) + ticks) << 26) + ns(100)


def slot_of(case, tag, pid):
    return (case.model.lookup.find(tag, pid)[3] >> 13) & 0x3FF


def read_entry(case, tag, pid):
    buckets, _ = lookup_buckets(tag, pid)
    case.window_read(0, buckets[0])
    case.window_read(1, buckets[1])


def read_slot(case, slot):
    case.window_read(2 + 2 * (slot >> 9), slot & 0x1FF)
    case.window_read(3 + 2 * (slot >> 9), slot & 0x1FF)


def scan_at(case, tod):
    """Sets the time of day and lets the scan pass over every slot; returns its records."""
    case.absence_allowed = True
    case.tod_set(tod)
    records = case.absence_wait(keyed_scan_cycles(case))
    case.absence_allowed = False
    case.drain()
    return records


def scan_kinds(records):
    return sorted((record.value >> 56 & 0xF, record.value >> 43 & 0x1FFF, record.value >> 41 & 3)
                  for record in records if record.record_type == 4)


def mandatory_keys(case):
    case.step("mandatory keys: core reset and six PIDs established")
    case.reset_core(4)
    case.wait_ready()
    case.configure(ctrl=0x7, pid_period=0)
    data = payload(41)
    established = [Stream(1, 0x500 + index) for index in range(6)]
    for stream in established:
        case.packet(stream.tag, stream.packet(data))
    case.drain()

    case.step("STREAMS and MANDATORY take effect only at APPLY")
    case.write(REG_STREAMS, (1 << 2) | (1 << 5))
    case.write(REG_MANDATORY, mandatory_entry(5, 0x100))
    case.write(REG_MANDATORY + 4, mandatory_entry(7, 0x101))
    case.write(REG_MANDATORY + 8, mandatory_entry(5, 0x102, enable=False))
    case.write(REG_MANDATORY + 12, mandatory_entry(5, 0x000))
    case.idle(CREATION_CYCLES)
    case.read_counters(["slots_used", "refused"])

    case.step("mandatory keys created under full-rate traffic")
    # the tick counter passes 2^24 between the release's arrival and its boundary further down
    ticks = case.tod >> 26
    case.tod_set(at_tick(0, ticks + ((WRAP_BEFORE - ticks) & 0xFFFFFF)))
    created_tod = case.tod
    case.tod_steps(packet_ns=0, beat_ns=0)
    assert case.apply(background=True) == [(2, 0), (5, 0), (5, 0x100)]
    for index in range(48):
        stream = established[index % 6]
        assert not case.packet(stream.tag, stream.packet(data))
    case.apb_sync()
    case.tod_steps(packet_ns=24 * CLK_NS, beat_ns=CLK_NS)
    case.drain()
    case.read_counters(["slots_used", "refused", "packets"])
    for key in ((2, 0), (5, 0), (5, 0x100), (7, 0x101)):
        read_entry(case, *key)
    for key in ((2, 0), (5, 0), (5, 0x100)):
        read_slot(case, slot_of(case, *key))

    case.step("established PIDs released by command, one with a locked PCR program")
    program = Stream(1, 0x510)
    for offset in (2, 12):
        time = (created_tod >> 16) + offset * MS
        case.packet(program.tag, pcr_packet(program, pcr_at(time)), tod0=ns(time - 9), tod1=ns(time))
    for stream in established + [program]:
        case.release_key(stream.tag, stream.pid)
    case.drain()
    case.read_counters(["slots_used"])
    read_entry(case, 1, 0x500)

    case.step("PAT absent from the start on stream 2 and present on stream 5, PID_PERIOD and RELEASE_TIME reached")
    boundary = (created_tod + ns(520 * MS)) >> 26
    period = boundary - (created_tod >> 26)
    case.write(REG_RELEASE_TIME, RELEASE_LIMIT)
    case.configure(ctrl=0x7, pid_period=period)
    pat = Stream(5, 0x000)
    pat.cc = 9
    pat_data = [0] + psi_section(0x00, 5, 0, [0x00, 0x01, 0xE1, 0x00])
    records = case.packet(pat.tag, pat.packet(pat_data, 1, tsc=2), tod0=created_tod + ns(90 * MS))
    assert [(record.value >> 37) & 0x3F for record in records] == [0b000010]
    for step in range(2, 5):
        assert not case.packet(pat.tag, pat.packet(pat_data, 1), tod0=created_tod + ns(90 * MS * step))
    first = Stream(3, 0x300)
    records = case.packet(first.tag, first.packet(data), tod0=at_tick(0, boundary - RELEASE_LIMIT))
    released_slot = (records[0].value >> 16) & 0x3FF
    case.packet(pat.tag, pat.packet(pat_data, 1), tod0=created_tod + ns(450 * MS))
    case.drain()
    records = scan_at(case, at_tick(0, boundary))
    assert scan_kinds(records) == [(2, 0, 2)]

    case.step("MANDATORY PID that never arrives and a stopped PID one tick past PID_PERIOD and RELEASE_TIME")
    records = scan_at(case, at_tick(0, boundary + 1))
    assert scan_kinds(records) == [(3, 0x300, 1), (5, 0x100, 2)]
    assert (boundary & 0xFFFFFF) < RELEASE_LIMIT
    case.read_counters(["slots_used"])
    read_entry(case, first.tag, first.pid)

    case.step("first packet of a created slot skips the interval check")
    late = Stream(5, 0x100)
    time = case.tod + ns(1 * MS)
    assert not case.packet(late.tag, late.packet(data, cc=9), tod0=time)
    case.packet(pat.tag, pat.packet(pat_data, 1), tod0=time + ns(300 * MS))
    records = case.packet(late.tag, late.packet(data, cc=10), tod0=at_tick(time, period + 1))
    assert [(record.value >> 37) & 0x3F for record in records] == [0b000001]
    case.packet(pat.tag, pat.packet(pat_data, 1), tod0=case.tod + ns(1 * MS))
    case.drain()
    case.read_counters(["slots_used", "refused", "packets"])
    case.configure(ctrl=0x7, pid_period=0)
    automatic_release(case, pat, pat_data, first, released_slot)


def automatic_release(case, pat, pat_data, first, released_slot):
    limit = RELEASE_LIMIT
    data = payload(43)

    def keep_pat(time):
        case.packet(pat.tag, pat.packet(pat_data, 1), tod0=time)

    case.step("the next new PID takes the released slot")
    second = Stream(3, 0x301)
    time = case.tod + ns(1 * MS)
    keep_pat(time)
    records = case.packet(second.tag, second.packet(data), tod0=time + ns(1000))
    assert (records[0].value >> 16) & 0x3FF == released_slot
    records = case.packet(first.tag, first.packet(data), tod0=time + ns(2000))
    assert (records[0].value >> 42) & 1 and (records[0].value >> 16) & 0x3FF != released_slot
    case.drain()
    case.read_counters(["slots_used", "packets"])

    case.step("a PAT absent and released in one scan step once its stream is no longer mandatory")
    # the release limit lies between the two jumps, so that only the PAT is due at either
    pat_off = Stream(2, 0x000)
    time = case.tod + ns(1 * MS)
    keep_pat(time)
    assert not case.packet(pat_off.tag, pat_off.packet(pat_data, 1, cc=4), tod0=time + ns(1000))
    case.write(REG_STREAMS, 1 << 5)
    case.write(REG_RELEASE_TIME, 300_000)
    case.configure(ctrl=0x7, pid_period=0)
    for offset, stream in enumerate((first, second)):
        case.packet(stream.tag, stream.packet(data), tod0=time + ns(2000 + 1000 * offset))
    keep_pat(time + ns(250 * MS))
    for offset, stream in enumerate((first, second)):
        case.packet(stream.tag, stream.packet(data), tod0=time + ns(250 * MS + 1000 * (offset + 1)))
    case.drain()
    records = scan_at(case, time + ns(520 * MS))
    assert scan_kinds(records) == [(2, 0, 3)]
    case.write(REG_RELEASE_TIME, 0)
    case.configure(ctrl=0x7, pid_period=0)
    case.read_counters(["slots_used"])

    case.step("PID_RELEASE refused for mandatory keys and a key without a slot, done for entries not in force")
    time = case.tod + ns(1 * MS)
    keep_pat(time)
    not_in_force = [Stream(7, 0x101), Stream(5, 0x102)]
    for index, stream in enumerate(not_in_force):
        case.packet(stream.tag, stream.packet(data), tod0=time + ns(1000 * (index + 1)))
    case.drain()
    for key in ((5, 0x100), (5, 0x000), (2, 0x000), (3, 0x302)):
        assert case.release_key(*key) is None
    for stream in not_in_force + [second]:
        case.release_key(stream.tag, stream.pid)
    case.drain()
    case.read_counters(["slots_used"])

    case.step("a full free list holds back an automatic release")
    fillers = [Stream(4, 0x400 + index) for index in range(16)]
    for index, stream in enumerate(fillers):
        case.packet(stream.tag, stream.packet(data), tod0=time + ns(1000 * (index + 2)))
    case.drain()
    for stream in fillers:
        case.release_key(stream.tag, stream.pid)
    assert len(case.model.lookup.free_slots) == 16
    assert case.release_key(first.tag, first.pid) is None
    case.write(REG_RELEASE_TIME, limit)
    case.configure(ctrl=0x7, pid_period=0)
    case.drain()
    case.read_counters(["slots_used"])
    stale = case.model.checker.slots[slot_of(case, first.tag, first.pid)].arrival
    time = case.tod + ns(1 * MS)
    keep_pat(time)
    assert not scan_at(case, at_tick(time, limit + 1000))
    case.absence_allowed = True
    newcomer = Stream(4, 0x410)
    keep_pat(case.tod + ns(1 * MS))
    case.packet(newcomer.tag, newcomer.packet(data), tod0=case.tod + ns(1000))
    records = scan_at(case, case.tod + ns(1000))
    assert scan_kinds(records) == [(3, 0x300, 1)]
    case.read_counters(["slots_used", "refused"])
    case.write(REG_RELEASE_TIME, 0)
    case.write(REG_STREAMS, 0)
    case.configure(ctrl=0x7, pid_period=0)


# latency

def case_latency():
    case = Case("latency")
    case.power_up()
    case.configure()
    stream = Stream(3, 0x123)
    data = payload(1)

    case.step("new PID")
    case.latency_arm()
    case.packet(stream.tag, stream.packet(data))
    case.drain()
    case.latency_check(11)
    for _ in range(3):
        case.packet(stream.tag, stream.packet(data))
    case.drain()

    for index, gap in enumerate((1, 7, 13, 100, 333)):
        case.step("continuity error after %d idle cycles" % gap)
        case.idle(gap)
        stream.cc = (stream.cc + 5) & 0xF
        case.latency_arm()
        case.packet(stream.tag, stream.packet(data))
        case.drain()
        case.latency_check(11, figure=index == 4)
    return case


# corners

def section_kinds(records):
    return [((record.value >> 40) & 7, record.value & 3) for record in records if record.record_type == 5]


class SectionProbe:
    """Context 1 on the probed key, context 0 on a neighbour, and a key of no context, all established."""

    def __init__(self, case):
        self.case = case
        self.stream = Stream(7, 0x077)
        self.neighbour = Stream(7, 0x078)
        self.other = Stream(7, 0x079)
        case.configure(ctrl=0x6, filters=[(filter_a(7, 0x078), filter_b()), (filter_a(7, 0x077), filter_b())])
        self.marks = iter(range(1, 1000))
        for stream in (self.stream, self.neighbour, self.other):
            case.packet(stream.tag, stream.packet(payload(stream.pid)))
        case.drain()

    # a follower with a CRC error shows where the next section was found
    def follower(self):
        mark = next(self.marks)
        return psi_section(0x73, mark, mark % 32, filler_bytes(mark, 20), corrupt=True)

    def filler(self, gap=0):
        return self.case.packet(self.other.tag, self.other.packet(payload(self.other.pid)), gap=gap)

    def open_section(self, total=600):
        """Sends the first packet of a section and returns the packets that continue it."""
        section = psi_section(0x72, next(self.marks), 1, filler_bytes(total, total - 12), current=0)
        packets = self.stream.section_packets([section])
        assert not section_kinds(self.case.packet(self.stream.tag, packets[0]))
        return packets[1:]

    def close(self):
        records = send(self.case, self.stream, self.stream.section_packets([self.follower()]))
        assert section_kinds(records) == [(0, 0)]
        self.case.drain()


def malformed_ends(last_beat):
    if last_beat == 23:
        return [("beat 23 without ts_eop", dict(beats=24, eop=None))]
    return [("ts_eop on beat %d" % last_beat, dict(beats=last_beat + 1, eop=last_beat)),
            ("ts_sop after beat %d" % last_beat, dict(beats=last_beat + 1, eop=None))]


def corner_cut_packets(case, probe):
    for gap, next_key in ((0, "another key"), (1, "another key"), (6, "another key"), (1, "another context"),
                          (4, "another context"), (1, "the same key"), (5, "the same key")):
        case.step("packet cut after beat 3 and %d idle cycles by a ts_sop of %s" % (gap, next_key))
        rest = probe.open_section()
        records = case.packet(probe.stream.tag, rest[0], beats=4, eop=None)
        if next_key == "another key":
            records += probe.filler(gap=gap)
        elif next_key == "another context":
            packet = probe.neighbour.section_packets([probe.follower()])[0]
            records += case.packet(probe.neighbour.tag, packet, gap=gap)
        else:
            records += case.packet(probe.stream.tag, rest[1], gap=gap)
            rest = rest[1:]
        for packet in rest[1:]:
            records += case.packet(probe.stream.tag, packet)
        assert section_kinds(records)[:1] == [(2, 1)], section_kinds(records)
        probe.close()


def corner_too_long(case, probe):
    stream = probe.stream
    case.step("too long section whose length bytes are a pointer field's bytes")
    for adaptation, after in ((0, "stuffing"), (0, "section"), (4, "section"), (9, "stuffing")):
        lead = psi_section(0x73, next(probe.marks), 0, filler_bytes(adaptation, 170), corrupt=True)
        records = case.packet(stream.tag, stream.packet([0] + lead + [0x72], 1))
        options = {"adaptation_length": adaptation} if adaptation else {}
        tail = [0xFF] * 20 if after == "stuffing" else probe.follower()
        records += case.packet(stream.tag, stream.packet([2, 0xB3, 0xFE] + tail, 1, **options))
        expected = [(0, 0), (3, 0), (2, 0)] + ([(0, 0)] if after == "section" else [])
        assert section_kinds(records) == expected, section_kinds(records)
    case.drain()

    # the table_id at byte start, so the second length byte is byte start + 2
    for last_beat, start in ((0, 5), (1, 13), (7, 54), (12, 95), (22, 181), (23, 185)):
        for label, framing in malformed_ends(last_beat):
            case.step("too long section whose length bytes end in beat %d, then %s" % (last_beat, label))
            body = [start - 5] + [0xFF] * (start - 5) + [0x72, 0xB3, 0xFF, 0x00, 0x01, 0xC1, 0x00, 0x00]
            body += filler_bytes(start, 184 - len(body))
            assert (start + 2) // 8 == last_beat
            records = case.packet(stream.tag, stream.packet(body, 1), **framing)
            records += probe.filler()
            assert section_kinds(records) == [(3, 0), (2, 1)], section_kinds(records)
            probe.close()


def corner_pointer_end(case, probe):
    stream = probe.stream
    for last_beat in (1, 3, 12, 22):
        for label, framing in malformed_ends(last_beat):
            case.step("pointer field ending at the last byte of beat %d, then %s" % (last_beat, label))
            rest = probe.open_section()
            stream.cc = rest[0][3] & 15
            pointer = 8 * last_beat + 3
            body = [pointer] + rest[0][4:4 + pointer] + probe.follower()
            records = case.packet(stream.tag, stream.packet(body, 1), **framing)
            records += probe.filler()
            assert section_kinds(records) == [(2, 0)], section_kinds(records)
            probe.close()


def corner_first_packets(case):
    case.step("created PAT whose first packets carry TEI")
    case.write(REG_STREAMS, 0x0030)
    case.configure(ctrl=0x6)
    data = payload(4)
    for tag, tei_packets, later in ((4, 1, 0), (5, 2, 600)):
        stream = Stream(tag, 0x000)
        for cc in range(3, 3 + tei_packets):
            records = case.packet(tag, stream.packet(data, cc=cc, tei=1))
            assert [record.value >> 39 & 1 for record in records] == [1]
        case.tod_advance(later * MS)
        stream.cc = 9
        for _ in range(3):
            assert not case.packet(tag, stream.packet(data))
        stream.cc = 13
        assert [record.value >> 41 & 1 for record in case.packet(tag, stream.packet(data))] == [1]
        case.drain()
        read_slot(case, slot_of(case, tag, 0))
    case.read_counters(["cc_errors", "tei_packets"])


def corner_queue(case):
    case.step("section records at one a cycle while evt_ready is low")
    stream = Stream(6, 0x0A6)
    case.configure(ctrl=0x6, filters=[(0, 0), (0, 0), (filter_a(6, 0x0A6), filter_b())])
    shorts = [[0x73, 0xB0, 0x05, 0x01, index, 0xC1, 0x00, 0x00] for index in range(22)]
    body = [3, 0xFF, 0xFF, 0xFF] + sum(shorts, []) + [0xFF] * 4
    assert section_kinds(case.packet(stream.tag, stream.packet(body, 1))) == [(0, 0)] * 22
    case.drain()
    case.counter_clear()
    case.event_mode(1, lossy=True)
    records = []
    for _ in range(10):
        records += case.packet(stream.tag, stream.packet(body, 1))
    assert len(records) == 220
    case.idle(100)
    case.event_mode(0, lossy=True)
    case.drain()
    case.check_drops()
    case.read(COUNTER_ADDRESS["dropped"], 212)
    case.read(COUNTER_ADDRESS["section_dropped"], 0)
    case.read_counters(["crc_errors"])
    case.event_mode(0)


def corner_cut_accesses(case):
    key = Stream(3, 0x123)
    for label, offset in (("window read", 3), ("window write", 3)):
        case.step("%s after a PID_RELEASE cut by presetn %d pclk cycles into it" % (label, offset))
        # the creations that hold the release back need a table without PATs
        case.reset_core(4)
        case.wait_ready()
        case.configure(ctrl=0x6)
        case.packet(key.tag, key.packet(payload(3)))
        case.drain()
        word = 0x1F0 + offset
        old = 0x1234_5678_90AB_CDEF
        case.window_write(9, word, old)
        case.write(REG_STREAMS, 0xFFFF)
        case.write(REG_APPLY, 1, model=False)
        case.expect(case.model.apply((case.tod_pin >> 26) & 0xFFFFFF, tuple(case.cycle)))
        # the release waits behind the 16 creations, so the next access comes while the core still serves it
        case.expect([case.model.release(key.tag, key.pid)], optional=True)
        case.write(REG_PID_RELEASE, (key.tag << 16) | key.pid, response=RESP_ANY_OR_CUT, background=True,
                   model=False)
        case.wait_pclk(offset)
        case.reset_apb(4)
        if label == "window read":
            case.window_read(9, word, expected=(old, MASK64))
        else:
            new = old ^ 0x0F0F_F0F0_5A5A_A5A5
            case.window_write(9, word, new)
            case.window_read(9, word, expected=(new, MASK64))
        case.apb_sync()
        case.drain()


def checker_flags(records):
    """(cc_error, tei, expected, received) of each type-3 record."""
    return [(record.value >> 41 & 1, record.value >> 39 & 1, record.value >> 32 & 0xF, record.value >> 28 & 0xF)
            for record in records if record.record_type == 3]


def corner_trusted_mark(case):
    """A slot's first packet is told by the trusted mark, bit 32 of its low word, not by its counts: the window
    writes the words that 65,536 TEI packets leave in a created PAT's slot (packet count 65,536, TEI count
    saturated at 65,535, mark clear), and the slot's first good packet is still its first; a slot whose mark is
    set with equal counts gets the continuity check."""
    case.step("created PAT whose words say 65,536 TEI packets takes its first good packet as the first")
    case.reset_core(4)
    case.wait_ready()
    case.write(REG_STREAMS, 0x0010)
    case.configure(ctrl=0x6)
    case.read_counters(["cc_errors", "slots_used"])
    stream = Stream(4, 0x000)
    data = payload(4)
    slot = slot_of(case, stream.tag, stream.pid)
    state = case.model.checker.slots[slot]
    low, high = 2 + 2 * (slot >> 9), 3 + 2 * (slot >> 9)
    assert not state.trusted and state.low_word() == (1 << 63) | (state.arrival << 33)
    read_slot(case, slot)
    case.window_write(low, slot & 0x1FF, (1 << 63) | (state.arrival << 33) | 65536)
    case.window_write(high, slot & 0x1FF, 65535 << 32)
    read_slot(case, slot)
    assert (state.packets, state.tei, state.trusted) == (65536, 65535, 0)
    # a TEI packet keeps the mark clear, and its record's expected counter is the received one
    assert checker_flags(case.packet(stream.tag, stream.packet(data, cc=5, tei=1))) == [(0, 1, 5, 5)]
    case.drain()
    read_slot(case, slot)
    assert (state.packets, state.tei, state.trusted) == (65537, 65535, 0)
    stream.cc = 9
    assert not case.packet(stream.tag, stream.packet(data))
    assert (state.packets, state.trusted, state.cc, state.cc_errors) == (65538, 1, 9, 0)
    case.drain()
    case.read_counters(["cc_errors", "tei_packets"])
    read_slot(case, slot)
    assert not case.packet(stream.tag, stream.packet(data))
    case.drain()
    case.read_counters(["cc_errors"])

    case.step("slot whose words say trusted with equal counts gets the continuity check")
    last = state.cc
    case.window_write(low, slot & 0x1FF, state.low_word() & ~0xFFFFFFFF | 7)
    case.window_write(high, slot & 0x1FF, state.high_word() & ~field_mask(47, 32) | (7 << 32))
    read_slot(case, slot)
    assert (state.packets, state.tei, state.trusted) == (7, 7, 1)
    stream.cc = (last + 3) & 15
    assert checker_flags(case.packet(stream.tag, stream.packet(data))) == [(1, 0, (last + 1) & 15, (last + 3) & 15)]
    assert (state.cc_errors, case.model.counters.cc_errors) == (1, 1)
    case.drain()
    case.read_counters(["cc_errors"])
    read_slot(case, slot)
    # and in order after it, no record
    assert not case.packet(stream.tag, stream.packet(data))
    case.drain()
    read_slot(case, slot)


def corner_sections(case):
    probe = SectionProbe(case)
    for group in (corner_cut_packets, corner_too_long, corner_pointer_end):
        group(case, probe)
    case.read_counters(["crc_errors", "sections", "malformed"])


CASE_BUILDERS = {
    "workload": case_workload,
    "queue": case_queue,
    "absence": case_absence,
    "sections": case_sections,
    "apb": case_apb,
    "resets": case_resets,
    "bypass": case_bypass,
    "lookup": case_lookup,
    "framing": case_framing,
    "pcr": case_pcr,
    "latency": case_latency,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--steps", action="store_true",
                        help="print each case's numbered steps with the records expected in them")
    parser.add_argument("--output", type=pathlib.Path, default=CASES)
    arguments = parser.parse_args()
    names = arguments.names or list(CASE_BUILDERS)
    arguments.output.mkdir(parents=True, exist_ok=True)
    for name in names:
        case = CASE_BUILDERS[name]()
        path, words = case.write_files(arguments.output)
        print("%-10s %6d words %8d bytes" % (name, words, path.stat().st_size))
        if arguments.steps:
            dump(case)


if __name__ == "__main__":
    main()
