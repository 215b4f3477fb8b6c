import unittest

from case_writer import Case
from tsa_model import (Analyzer, Config, Counters, Header, Pcr, Sections, crc32_mpeg2, lookup_buckets, parse_header,
                       CTRL_SECTION_ENABLE, RATE_LIMIT_CYCLES, REG_MANDATORY, REG_STREAMS)
from ts_packets import Stream, packetize, pcr_bytes, psi_section, short_section, ts_packet


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(crc32_mpeg2(b"123456789"), 0x0376E6E7)

    def test_section_residue(self):
        section = psi_section(0x02, 0x0001, 5, list(range(40)))
        self.assertEqual(crc32_mpeg2(section), 0)
        section[10] ^= 1
        self.assertNotEqual(crc32_mpeg2(section), 0)


class LookupHashTest(unittest.TestCase):
    def test_one_left_never_shares_a_bucket(self):
        for left in (0, 1, 0x5A, 0xFF):
            for way in (0, 1):
                buckets = {lookup_buckets(left >> 4, ((left & 0xF) << 9) | right)[0][way] for right in range(512)}
                self.assertEqual(len(buckets), 512)

    def test_key_from_bucket_and_tag(self):
        for tag, pid in ((0, 0), (15, 0x1FFF), (3, 0x123), (9, 0x1000)):
            buckets, left = lookup_buckets(tag, pid)
            right = buckets[0] ^ ((left * 0x1A7) & 0x1FF)
            self.assertEqual((left << 9) | right, (tag << 13) | pid)


class HeaderTest(unittest.TestCase):
    def test_pcr_field(self):
        value = 123456789012 % (300 << 33)
        packet = ts_packet(0x100, 3, pcr=value, disc=1)
        header = parse_header(2, packet)
        self.assertTrue(header.pcr_valid)
        self.assertEqual(header.pcr_value, value)
        self.assertEqual(header.disc, 1)
        self.assertEqual(header.payload_start, 12)
        self.assertEqual(len(pcr_bytes(value)), 6)

    def test_payload_start(self):
        self.assertEqual(parse_header(0, ts_packet(0x20, 0)).payload_start, 4)
        self.assertEqual(parse_header(0, ts_packet(0x20, 0, has_payload=False)).payload_start, 188)


class SectionTest(unittest.TestCase):
    def setUp(self):
        self.sections = Sections()
        self.sections.keys = [(1, 0x30)] + [(0, 0)] * 15
        self.config = Config(ctrl=CTRL_SECTION_ENABLE, filter_a=[(1 << 31) | (1 << 16) | 0x30] + [0] * 15)
        self.counters = Counters()
        self.stream = Stream(1, 0x30)

    def run_section(self, section, drop=None, repeat=None):
        packets = self.stream.section_packets([section])
        if repeat is not None:
            packets.insert(repeat + 1, list(packets[repeat]))
        if drop is not None:
            del packets[drop]
        records = []
        for data in packets:
            records += self.sections.packet(parse_header(1, data), data, 188, False, self.config, self.counters)
        return records

    def test_multi_packet_section(self):
        section = psi_section(0x02, 1, 4, list(range(256)) * 2)
        records = self.run_section(section)
        self.assertEqual([(record.value >> 40) & 7 for record in records], [1])
        self.assertEqual(self.counters.sections, 1)
        self.assertEqual(self.sections.contexts[0].buffer[:len(section)], section)

    def test_duplicate_packet_is_dropped(self):
        records = self.run_section(psi_section(0x02, 1, 4, [7] * 388), repeat=1)
        self.assertEqual([(record.value >> 40) & 7 for record in records], [1])
        self.assertEqual(self.counters.crc_errors, 0)

    def test_lost_packet_abandons(self):
        records = self.run_section(psi_section(0x02, 1, 4, [7] * 388), drop=1)
        self.assertEqual([((record.value >> 40) & 7, record.value & 3) for record in records], [(2, 0)])
        self.assertEqual(self.counters.crc_errors, 0)

    def test_too_long_section(self):
        records = self.run_section(psi_section(0x7E, 1, 4, [7] * 1013))
        self.assertEqual([(record.value >> 40) & 7 for record in records], [3])
        records = self.run_section(psi_section(0x7E, 1, 5, [7] * 1012))
        self.assertEqual([(record.value >> 40) & 7 for record in records], [1])
        self.assertEqual(self.counters.sections, 1)

    def test_short_section_is_a_crc_error(self):
        for total in (9, 10, 11):
            section = short_section(0x72, 3, 1, total)
            self.assertEqual(crc32_mpeg2(section), 0)
            records = self.run_section(section)
            self.assertEqual([(record.value >> 40) & 7 for record in records], [0])
        self.assertEqual(self.counters.crc_errors, 3)
        self.assertEqual(self.counters.sections, 0)

    def test_pointer_ending_before_the_open_section_abandons(self):
        packets = self.stream.section_packets([psi_section(0x02, 1, 4, [7] * 388)])
        ending = self.stream.packet([11] + packets[1][4:15] + [0xFF] * 20, 1)
        records = []
        for data in (packets[0], ending):
            records += self.sections.packet(parse_header(1, data), data, 188, False, self.config, self.counters)
        self.assertEqual([((record.value >> 40) & 7, record.value & 3) for record in records], [(2, 0)])
        self.assertIsNone(self.sections.contexts[0].section)

    def test_packetize_skip(self):
        payloads = packetize([[1] * 20], skip=30)
        self.assertEqual(payloads[0][1][:32], [30] + [0xFF] * 30 + [1])

    def test_packetize_pointer(self):
        payloads = packetize([[1] * 180, [2] * 20])
        self.assertEqual([pusi for pusi, _ in payloads], [1, 0])
        payloads = packetize([[1] * 190, [2] * 20])
        self.assertEqual([pusi for pusi, _ in payloads], [1, 1])
        self.assertEqual(payloads[1][1][:9], [7] + [1] * 7 + [2])


class FilterEnableTest(unittest.TestCase):
    def test_cleared_enable_keeps_the_held_flag(self):
        analyzer = Analyzer()
        stream = Stream(1, 0x30)
        analyzer.registers.write(0x40, (1 << 31) | (1 << 16) | 0x30)
        analyzer.apply()
        for data in stream.section_packets([psi_section(0x02, 1, 4, [7] * 20)]):
            analyzer.packet(1, data)
        self.assertEqual(analyzer.sections.held_mask(), 1)
        analyzer.registers.write(0x40, 0)
        analyzer.apply()
        context = analyzer.sections.contexts[0]
        self.assertEqual((context.cc, context.version, context.section, context.held), (None, None, None, True))


class PcrTest(unittest.TestCase):
    class Header:
        tag = 0
        pid = 0x100
        disc = 0

    def test_clean_stream_locks_and_stays_quiet(self):
        pcr = Pcr()
        counters = Counters()
        for sample in range(20):
            time = 10**12 + sample * 30_000_000
            self.assertIsNone(pcr.sample(self.Header, 0, (time * 27 // 1000) % (300 << 33), time, counters))
        self.assertEqual(counters.pcr_samples, 20)
        self.assertEqual(pcr.programs[0].locked, 1)

    def test_interval_flags(self):
        pcr = Pcr()
        counters = Counters()
        time = 10**12
        pcr.sample(self.Header, 0, time * 27 // 1000, time, counters)
        time += 105_000_000
        record = pcr.sample(self.Header, 0, time * 27 // 1000, time, counters)
        self.assertEqual((record.value >> 40) & 3, 3)


class AnalyzerTest(unittest.TestCase):
    def test_new_pid_then_in_order(self):
        analyzer = Analyzer()
        stream = Stream(4, 0x55)
        first = analyzer.packet(4, stream.packet([0] * 184))
        second = analyzer.packet(4, stream.packet([0] * 184))
        self.assertEqual(len(first), 1)
        self.assertEqual((first[0].value >> 42) & 1, 1)
        self.assertEqual(second, [])
        self.assertEqual(analyzer.counters.slots_used, 1)


def slot_of(record):
    return (record.value >> 16) & 0x3FF


class ReleaseTest(unittest.TestCase):
    def setUp(self):
        self.analyzer = Analyzer()
        self.data = [0] * 184

    def new_keys(self, count, tag=2):
        return [slot_of(self.analyzer.packet(tag, Stream(tag, 0x100 + index).packet(self.data))[0])
                for index in range(count)]

    def test_free_list_is_last_in_first_out(self):
        self.assertEqual(self.new_keys(4), [0, 1, 2, 3])
        for pid in (0x101, 0x103, 0x100):
            self.assertIsNone(self.analyzer.release_refused(2, pid))
            self.analyzer.release(2, pid)
        self.assertEqual(self.analyzer.counters.slots_used, 1)
        self.assertEqual(self.new_keys(4, tag=3), [0, 3, 1, 4])

    def test_refusals(self):
        self.new_keys(17)
        self.assertEqual(self.analyzer.release_refused(2, 0x1FF), "no slot")
        for index in range(16):
            self.analyzer.release(2, 0x100 + index)
        self.assertEqual(self.analyzer.release_refused(2, 0x110), "free list full")
        self.analyzer.registers.write(REG_STREAMS, 1 << 2)
        self.analyzer.registers.write(REG_MANDATORY, (1 << 31) | (2 << 16) | 0x110)
        self.analyzer.apply()
        self.assertEqual(self.analyzer.release_refused(2, 0x110), "mandatory")

    def test_lowest_free_program_starts_unlocked(self):
        streams = [Stream(5, 0x200 + index) for index in range(3)]
        for stream in streams:
            for time in (10**12, 10**12 + 1_000_000):
                self.analyzer.packet(5, stream.packet([0] * 176, pcr=time * 27 // 1000), tod1=time << 16)
        self.analyzer.release(5, 0x202)
        self.analyzer.release(5, 0x200)
        self.assertEqual(self.analyzer.counters.programs_used, 1)
        late = Stream(5, 0x210)
        records = self.analyzer.packet(5, late.packet([0] * 176, pcr=12345), tod1=(10**12 + 9_000_000) << 16)
        self.assertEqual([record.record_type for record in records], [3])
        self.assertEqual(self.analyzer.lookup.find(5, 0x210)[3] >> 6 & 0x3F, 0)


class MandatoryTest(unittest.TestCase):
    def test_created_slot(self):
        analyzer = Analyzer()
        analyzer.registers.write(REG_STREAMS, (1 << 3) | (1 << 6))
        analyzer.registers.write(REG_MANDATORY, (1 << 31) | (6 << 16) | 0x40)
        analyzer.registers.write(REG_MANDATORY + 4, (1 << 31) | (7 << 16) | 0x41)
        analyzer.registers.write(REG_MANDATORY + 8, (6 << 16) | 0x42)
        self.assertEqual(analyzer.apply(ticks=77), [])
        self.assertEqual(analyzer.config.mandatory_keys(), [(3, 0), (6, 0), (6, 0x40)])
        self.assertEqual(analyzer.counters.slots_used, 3)
        self.assertEqual(analyzer.counters.packets, 0)
        # a creation writes the trusted mark, bit 32, clear, and no PID 0 mark
        self.assertEqual(analyzer.checker.slots[1].low_word(), (1 << 63) | (77 << 33))
        records = analyzer.packet(6, Stream(6, 0).packet([0] * 184, cc=9, tsc=2))
        self.assertEqual([(record.value >> 37) & 0x3F for record in records], [0b000010])
        self.assertEqual((records[0].value >> 28) & 0xFF, 0x99)

    def test_first_packet_after_tei_packets(self):
        analyzer = Analyzer()
        analyzer.registers.write(REG_STREAMS, 1 << 4)
        analyzer.apply()
        stream = Stream(4, 0)
        for cc in (3, 4):
            records = analyzer.packet(4, stream.packet([0] * 184, cc=cc, tei=1))
            self.assertEqual([(record.value >> 39 & 0xF, record.value >> 32 & 0xF, record.value >> 28 & 0xF)
                              for record in records], [(1, cc, cc)])
        self.assertEqual(analyzer.packet(4, stream.packet([0] * 184, cc=9)), [])
        self.assertEqual(analyzer.counters.cc_errors, 0)

    def test_first_packet_after_saturated_tei_count(self):
        # the state 65,536 TEI packets leave: packet count 65,536, TEI count saturated, trusted mark clear
        analyzer = Analyzer()
        analyzer.registers.write(REG_STREAMS, 1 << 4)
        analyzer.apply(ticks=5)
        slot = (analyzer.lookup.find(4, 0)[3] >> 13) & 0x3FF
        self.assertTrue(analyzer.checker.window_write(slot, False, (1 << 63) | (5 << 33) | 65536))
        self.assertTrue(analyzer.checker.window_write(slot, True, 65535 << 32))
        self.assertEqual(analyzer.packet(4, Stream(4, 0).packet([0] * 184, cc=9)), [])
        state = analyzer.checker.slots[slot]
        self.assertEqual((state.trusted, state.packets, state.tei, analyzer.counters.cc_errors), (1, 65537, 65535, 0))
        self.assertEqual(state.low_word() >> 32 & 1, 1)

    def test_trusted_mark_with_equal_counts_checks_continuity(self):
        analyzer = Analyzer()
        analyzer.registers.write(REG_STREAMS, 1 << 4)
        analyzer.apply(ticks=5)
        slot = (analyzer.lookup.find(4, 0)[3] >> 13) & 0x3FF
        analyzer.checker.window_write(slot, False, (1 << 63) | (9 << 59) | (5 << 33) | (1 << 32) | 7)
        analyzer.checker.window_write(slot, True, 7 << 32)
        records = analyzer.packet(4, Stream(4, 0).packet([0] * 184, cc=12))
        self.assertEqual([(record.value >> 41 & 1, record.value >> 32 & 0xF, record.value >> 28 & 0xF)
                          for record in records], [(1, 10, 12)])
        self.assertEqual(analyzer.counters.cc_errors, 1)

    def test_scan_limit_follows_the_key(self):
        # a trusted slot of another PID, bit 32 set, keeps PID_PERIOD 0: no absence at any age
        analyzer = Analyzer()
        analyzer.registers.write(REG_STREAMS, 1 << 4)
        analyzer.apply(ticks=0)
        analyzer.packet(4, Stream(4, 0x44).packet([0] * 184, cc=1), tod0=0)
        absent, _ = analyzer.checker.due(600000, analyzer.config, analyzer.config.mandatory_keys())
        self.assertEqual([analyzer.checker.slots[slot].key for slot in absent], [(4, 0)])


class MarkTest(unittest.TestCase):
    def test_rate_limit_after_the_mark(self):
        case = Case("mark")
        case.cycle = [1000, 1500]
        case.model.lookup.last_record_cycle = (200, 600)
        case.mark()
        self.assertEqual(case.cycle, [1000, 1000])
        self.assertEqual(case.model.lookup.last_record_cycle, (-300, 600))
        header = Header(2, 0x100, 0, 0, 0, 0, 0, 0, False, 0, 188)
        self.assertIsNone(case.model.lookup.refusal(header, (1, 0), tuple(case.cycle)))
        case.idle_past_mark(RATE_LIMIT_CYCLES + 300)
        self.assertEqual(case.cycle, [1300 + RATE_LIMIT_CYCLES] * 2)
        self.assertEqual(case.model.lookup.refusal(header, (1, 0), tuple(case.cycle)).record_type, 2)

    def test_idle_past_mark_keeps_a_later_start(self):
        case = Case("mark")
        case.mark()
        case.advance(500, 900)
        case.idle_past_mark(600)
        self.assertEqual(case.cycle, [600, 900])


if __name__ == "__main__":
    unittest.main()
