"""Transport packets and PSI/SI sections for the testbench cases."""

from tsa_model import PCR_MODULUS, crc32_mpeg2


def pcr_bytes(value):
    base, extension = divmod(value % PCR_MODULUS, 300)
    return [(base >> 25) & 0xFF, (base >> 17) & 0xFF, (base >> 9) & 0xFF, (base >> 1) & 0xFF,
            ((base & 1) << 7) | 0x7E | (extension >> 8), extension & 0xFF]


def ts_packet(pid, cc, payload=(), pusi=0, tei=0, tsc=0, pcr=None, disc=0, has_payload=True, fill=0xFF,
              sync=0x47, adaptation_length=None):
    adaptation = None
    if pcr is not None or disc or adaptation_length is not None or not has_payload:
        adaptation = [(disc << 7) | (0x10 if pcr is not None else 0)]
        if pcr is not None:
            adaptation += pcr_bytes(pcr)
        if adaptation_length is not None:
            adaptation += [0xFF] * (adaptation_length - len(adaptation))
        if not has_payload:
            adaptation += [0xFF] * (183 - len(adaptation))
    if adaptation is None:
        afc = 1
        room = 184
    elif has_payload:
        afc = 3
        room = 184 - 1 - len(adaptation)
    else:
        afc = 2
        room = 0
    payload = list(payload)[:room]
    data = [sync, (tei << 7) | (pusi << 6) | (pid >> 8), pid & 0xFF, (tsc << 6) | (afc << 4) | cc]
    if adaptation is not None:
        data += [len(adaptation)] + adaptation
    data += payload + [fill] * (room - len(payload))
    assert len(data) == 188
    return data


def psi_section(table_id, extension, version, body, current=1, number=0, last=0, corrupt=False):
    length = 5 + len(body) + 4
    data = [table_id, 0xB0 | (length >> 8), length & 0xFF, extension >> 8, extension & 0xFF,
            0xC0 | (version << 1) | current, number, last] + list(body)
    crc = crc32_mpeg2(data)
    data += [(crc >> 24) & 0xFF, (crc >> 16) & 0xFF, (crc >> 8) & 0xFF, crc & 0xFF]
    if corrupt:
        data[8 if len(data) > 12 else -1] ^= 0x5A
    return data


def short_section(table_id, extension, version, total):
    """A section with the syntax indicator and a good CRC, cut to total bytes (9 to 11)."""
    length = total - 3
    data = [table_id, 0xB0 | (length >> 8), length & 0xFF, extension >> 8, extension & 0xFF,
            0xC0 | (version << 1) | 1, 0][:total - 4]
    crc = crc32_mpeg2(data)
    return data + [(crc >> 24) & 0xFF, (crc >> 16) & 0xFF, (crc >> 8) & 0xFF, crc & 0xFF]


def plain_section(table_id, body):
    length = len(body)
    return [table_id, 0x70 | (length >> 8), length & 0xFF] + list(body)


def filler_bytes(seed, count):
    state = (seed * 2654435761 + 12345) & 0xFFFFFFFF
    data = []
    for _ in range(count):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        data.append((state >> 16) & 0xFF)
    return data


def packetize(sections, skip=0):
    """Payloads (pusi, bytes) that carry the sections back to back and end in stuffing;
    skip puts that many bytes of no section between the pointer field and the first one."""
    data = [0xFF] * skip
    starts = []
    for section in sections:
        starts.append(len(data))
        data += section
    payloads = []
    position = 0
    while position < len(data):
        first = next((start for start in starts if position <= start < position + 183), None)
        if first is not None:
            chunk = data[position:position + 183]
            payloads.append((1, [first - position] + chunk))
        else:
            chunk = data[position:position + 184]
            payloads.append((0, chunk))
        position += len(chunk)
    return payloads


class Stream:
    """One {tag, PID} with its own continuity counter."""

    def __init__(self, tag, pid):
        self.tag = tag
        self.pid = pid
        self.cc = 0

    def take_cc(self, payload=True):
        cc = self.cc
        if payload:
            self.cc = (self.cc + 1) & 0xF
        return cc

    def packet(self, payload=(), pusi=0, **options):
        has_payload = options.get("has_payload", True)
        cc = options.pop("cc", None)
        if cc is None:
            cc = self.take_cc(has_payload)
        return ts_packet(self.pid, cc, payload, pusi, **options)

    def section_packets(self, sections, skip=0, **options):
        return [self.packet(payload, pusi, **options) for pusi, payload in packetize(sections, skip)]
