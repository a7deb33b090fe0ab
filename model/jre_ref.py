#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

# PAGE FORMAT
BEAT_BYTES = 16
PAGE_BEATS = 256
PAGE_BYTES = PAGE_BEATS * BEAT_BYTES
CRC_COVERED_BYTES = 4092
LAST_PAYLOAD_BEAT = 254
JOURNAL_SLOTS = 508
SNAPSHOT_ENTRIES = 1016

MAGIC = 0x4A52
TYPE_SNAP = 0x53
TYPE_JRNL = 0x4A
UNMAP = 0xFFFFFFFF
ADDRESS_MASK = (1 << 40) - 1

# STATUS FIELDS
STATE_IDLE = 0
STATE_BUSY = 1
STATE_DONE = 2

END_NONE = 0
END_TORN = 1
END_STALE = 2
END_SNAP_ERROR = 3
END_WRITE_ERROR = 4
END_CONFIG_ERROR = 5

END_NAMES = {
    END_NONE: "NONE",
    END_TORN: "TORN",
    END_STALE: "STALE",
    END_SNAP_ERROR: "SNAP_ERROR",
    END_WRITE_ERROR: "WRITE_ERROR",
    END_CONFIG_ERROR: "CONFIG_ERROR",
}

# CRC32C
CRC32C_POLY_REFLECTED = 0x82F63B78


def _crc32c_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC32C_POLY_REFLECTED if crc & 1 else 0)
        table.append(crc)
    return table


CRC32C_TABLE = _crc32c_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC32C_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


# HEADER
@dataclass
class Header:
    magic: int
    page_type: int
    count: int
    epoch: int
    sequence: int
    index: int


def parse_header(beat):
    return Header(
        magic=int.from_bytes(beat[0:2], "little"),
        page_type=beat[2],
        count=int.from_bytes(beat[4:6], "little"),
        epoch=int.from_bytes(beat[6:8], "little"),
        sequence=int.from_bytes(beat[8:12], "little"),
        index=int.from_bytes(beat[12:16], "little"),
    )


# FRAMING
@dataclass
class Page:
    beats: list
    ended_by_tlast: bool

    @property
    def header(self):
        return parse_header(self.beats[0])

    @property
    def framed(self):
        return len(self.beats) == PAGE_BEATS and self.ended_by_tlast

    @property
    def crc_ok(self):
        if not self.framed:
            return False
        data = b"".join(self.beats)
        trailer_crc = int.from_bytes(data[CRC_COVERED_BYTES:PAGE_BYTES], "little")
        return crc32c(data[:CRC_COVERED_BYTES]) == trailer_crc


def beat_bytes(data):
    if isinstance(data, int):
        return data.to_bytes(BEAT_BYTES, "little")
    if len(data) != BEAT_BYTES:
        raise ValueError(f"a beat is {BEAT_BYTES} bytes, got {len(data)}")
    return bytes(data)


def frame(beats):
    pages = []
    current = []
    for data, last in beats:
        current.append(beat_bytes(data))
        if last or len(current) == PAGE_BEATS:
            pages.append(Page(current, bool(last)))
            current = []
    return pages, current


# TABLE IMAGE
class TableImage:
    def __init__(self, table_base):
        self.table_base = table_base
        self.lines = {}

    def line_address(self, line):
        return (self.table_base + 16 * line) & ADDRESS_MASK

    def write(self, address, data, strobe):
        stored = self.lines.setdefault(address, [bytearray(BEAT_BYTES), 0])
        for byte in range(BEAT_BYTES):
            if strobe >> byte & 1:
                stored[0][byte] = data[byte]
        stored[1] |= strobe

    def write_entry(self, lpn, value):
        address = self.line_address(lpn >> 2)
        offset = 4 * (lpn & 3)
        data = bytearray(BEAT_BYTES)
        data[offset:offset + 4] = value.to_bytes(4, "little")
        self.write(address, data, 0xF << offset)

    def frozen(self):
        return {address: (bytes(data), mask) for address, (data, mask) in self.lines.items()}


# RESULT
@dataclass
class ReplayResult:
    state: int
    end_reason: int
    end_page: object
    last_seq: int
    records_applied: int
    pages_applied: int
    pages_dropped: int
    pages_dropped_max: int
    write_errors: int
    image: dict
    maybe: dict
    table_base: int
    snap_pages: int
    irq_enable: bool
    control_reset: bool = False
    notes: list = field(default_factory=list)

    @property
    def end_name(self):
        return END_NAMES[self.end_reason]

    def registers(self):
        if self.state != STATE_DONE:
            raise ValueError("registers are predicted only after the end of replay")
        table_base = 0 if self.control_reset else self.table_base
        snap_pages = 0 if self.control_reset else self.snap_pages
        irq_enable = 0 if self.control_reset else int(self.irq_enable)
        return {
            0x00: 0x4A524501,
            0x04: irq_enable << 1,
            0x08: STATE_DONE | 1 << 2 | self.end_reason << 4,
            0x0C: 1,
            0x10: table_base & 0xFFFFFFF0,
            0x14: table_base >> 32 & 0xFF,
            0x18: snap_pages,
            0x1C: self.last_seq,
            0x20: self.write_errors,
            0x40: self.records_applied,
            0x44: self.pages_applied,
            0x64: self.pages_dropped,
        }

    def irq(self):
        return self.state == STATE_DONE and not self.control_reset and self.irq_enable


# SNAPSHOT PAGES
def snapshot_header_ok(header, page_number, first_header):
    if header.magic != MAGIC or header.page_type != TYPE_SNAP:
        return False
    if header.index != page_number:
        return False
    if page_number == 0:
        return True
    if first_header is None:
        return False
    return header.epoch == first_header.epoch and header.sequence == first_header.sequence


def snapshot_beats(page):
    arrived = len(page.beats)
    if arrived == PAGE_BEATS:
        return list(range(1, LAST_PAYLOAD_BEAT + 1)), []
    if arrived == 1:
        return [], []
    return list(range(1, arrived - 1)), [arrived - 1]


def write_snapshot_beats(image, table_base, page, page_number, beats):
    page_address = table_base + 4 * SNAPSHOT_ENTRIES * page_number
    for beat in beats:
        address = (page_address + 16 * (beat - 1)) & ADDRESS_MASK
        image.write(address, page.beats[beat], 0xFFFF)


# JOURNAL PAGES
def journal_verdict(page, first_header, journal_number):
    header = page.header
    if not page.crc_ok:
        return END_TORN
    if header.magic != MAGIC or header.page_type != TYPE_JRNL:
        return END_TORN
    if header.count > JOURNAL_SLOTS:
        return END_TORN
    expected_sequence = (first_header.sequence + 1 + journal_number) & 0xFFFFFFFF
    if header.epoch != first_header.epoch or header.sequence != expected_sequence:
        return END_STALE
    return END_NONE


def journal_records(page):
    records = []
    for slot in range(page.header.count):
        beat = page.beats[1 + slot // 2]
        offset = 8 * (slot % 2)
        lpn = int.from_bytes(beat[offset:offset + 4], "little")
        ppa = int.from_bytes(beat[offset + 4:offset + 8], "little")
        records.append((lpn, ppa))
    return records


# REPLAY
def replay(beats, table_base, snap_pages, write_error_page=None, irq_enable=False,
           control_reset=False):
    table_base &= ADDRESS_MASK & ~0xF
    snap_pages &= 0xFFFFFF
    image = TableImage(table_base)
    maybe = TableImage(table_base)
    result = ReplayResult(
        state=STATE_DONE, end_reason=END_NONE, end_page=None, last_seq=0,
        records_applied=0, pages_applied=0, pages_dropped=0, pages_dropped_max=0,
        write_errors=0 if write_error_page is None else 1,
        image={}, maybe={}, table_base=table_base, snap_pages=snap_pages,
        irq_enable=irq_enable, control_reset=control_reset)

    if snap_pages == 0:
        result.end_reason = END_CONFIG_ERROR
        return result

    pages, open_beats = frame(beats)
    if open_beats:
        pages.append(Page(open_beats, False))
        complete_pages = len(pages) - 1
    else:
        complete_pages = len(pages)

    first_header = None
    end_page = None
    end_reason = END_NONE
    for number in range(complete_pages):
        page = pages[number]
        header = page.header

        if write_error_page is not None and number >= write_error_page:
            end_page = number
            end_reason = END_WRITE_ERROR
            break

        if number < snap_pages:
            if number == 0:
                first_header = header
            if snapshot_header_ok(header, number, first_header):
                definite, uncertain = snapshot_beats(page)
                write_snapshot_beats(image, table_base, page, number, definite)
                write_snapshot_beats(maybe, table_base, page, number, uncertain)
                if page.crc_ok:
                    if number == 0:
                        result.last_seq = header.sequence
                    continue
            end_page = number
            end_reason = END_SNAP_ERROR
            break

        verdict = journal_verdict(page, first_header, number - snap_pages)
        if verdict != END_NONE:
            end_page = number
            end_reason = verdict
            break
        for lpn, ppa in journal_records(page):
            image.write_entry(lpn, ppa)
        result.records_applied += page.header.count
        result.pages_applied += 1
        result.last_seq = header.sequence

    if end_page is None and write_error_page is not None:
        end_page = complete_pages
        end_reason = END_WRITE_ERROR
    if end_page is None:
        result.state = STATE_BUSY
        result.notes.append("no page ended the replay; the image is the one a flush would leave")
        result.image = image.frozen()
        return result

    # Beats accepted before tready fell can belong to the page after the ending one, so
    # that page may add a dropped page or, inside the snapshot, writes of its own. A write
    # error that cuts a replay short leaves its own page in the same state.
    if end_reason in (END_TORN, END_STALE):
        result.pages_dropped = 1
    result.pages_dropped_max = result.pages_dropped
    in_flight = [end_page + 1]
    if end_reason == END_WRITE_ERROR:
        in_flight.insert(0, end_page)
    for number in in_flight:
        if number >= len(pages):
            continue
        page = pages[number]
        if number >= snap_pages:
            result.pages_dropped_max += 1
        elif snapshot_header_ok(page.header, number, first_header):
            definite, uncertain = snapshot_beats(page)
            write_snapshot_beats(maybe, table_base, page, number, definite + uncertain)

    result.end_reason = END_WRITE_ERROR if write_error_page is not None else end_reason
    result.end_page = end_page
    result.image = image.frozen()
    result.maybe = maybe.frozen()
    return result


# PAGE BUILDER
def build_page(page_type, epoch, sequence, index=0, count=0, payload=b"", magic=MAGIC,
               crc=None):
    if len(payload) > LAST_PAYLOAD_BEAT * BEAT_BYTES:
        raise ValueError("payload longer than 254 beats")
    page = bytearray(PAGE_BYTES)
    page[0:2] = magic.to_bytes(2, "little")
    page[2] = page_type
    page[4:6] = count.to_bytes(2, "little")
    page[6:8] = epoch.to_bytes(2, "little")
    page[8:12] = sequence.to_bytes(4, "little")
    page[12:16] = index.to_bytes(4, "little")
    page[16:16 + len(payload)] = payload
    if crc is None:
        crc = crc32c(page[:CRC_COVERED_BYTES])
    page[CRC_COVERED_BYTES:PAGE_BYTES] = crc.to_bytes(4, "little")
    return bytes(page)


def journal_page(epoch, sequence, records, count=None, **options):
    payload = b"".join(lpn.to_bytes(4, "little") + ppa.to_bytes(4, "little")
                       for lpn, ppa in records)
    if count is None:
        count = len(records)
    return build_page(TYPE_JRNL, epoch, sequence, count=count, payload=payload, **options)


def snapshot_page(index, epoch, sequence, entries, **options):
    if len(entries) > SNAPSHOT_ENTRIES:
        raise ValueError("a snapshot page holds 1016 entries")
    payload = b"".join(value.to_bytes(4, "little") for value in entries)
    return build_page(TYPE_SNAP, epoch, sequence, index=index, payload=payload, **options)


def recrc(page):
    page = bytearray(page)
    page[CRC_COVERED_BYTES:PAGE_BYTES] = crc32c(page[:CRC_COVERED_BYTES]).to_bytes(4, "little")
    return bytes(page)


def page_beats(page, last_beat=PAGE_BEATS - 1, tlast=True):
    beats = []
    for number in range(last_beat + 1):
        data = page[BEAT_BYTES * number:BEAT_BYTES * (number + 1)]
        beats.append((data, tlast and number == last_beat))
    return beats


def stream(*pages):
    beats = []
    for page in pages:
        beats.extend(page if isinstance(page, list) else page_beats(page))
    return beats


# COMMAND LINE
def read_stream(path):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or len(fields[0]) != 32 or fields[1] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: expected 32 hex digits and a tlast of 0 or 1")
            beats.append((int(fields[0], 16), fields[1] == "1"))
    return beats


def main(argv):
    parser = argparse.ArgumentParser(description="Jura-JRE replay reference model")
    parser.add_argument("stream", help="one beat a line: tdata as 32 hex digits, then tlast")
    parser.add_argument("--table-base", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--snap-pages", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--write-error-page", type=int)
    arguments = parser.parse_args(argv)

    result = replay(read_stream(arguments.stream), arguments.table_base, arguments.snap_pages,
                    write_error_page=arguments.write_error_page)
    print(f"state {result.state}")
    print(f"end_reason {result.end_name}")
    print(f"last_seq 0x{result.last_seq:08x}")
    print(f"records_applied {result.records_applied}")
    print(f"pages_applied {result.pages_applied}")
    print(f"pages_dropped {result.pages_dropped} {result.pages_dropped_max}")
    for address in sorted(result.image):
        data, mask = result.image[address]
        print(f"line {address:010x} {int.from_bytes(data, 'little'):032x} {mask:04x}")
    for address in sorted(result.maybe):
        print(f"maybe {address:010x} {result.maybe[address][1]:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
