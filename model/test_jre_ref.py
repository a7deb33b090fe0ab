#!/usr/bin/env python3
import contextlib
import io
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jre_ref as ref  # noqa: E402

TABLE_BASE = 0x12_3456_7000
EPOCH = 0x0A0B
SNAP_SEQ = 0x0000_0100


def snapshot_values(index):
    return [0x5000_0000 + 1016 * index + entry for entry in range(1016)]


def snapshot(index, **options):
    return ref.snapshot_page(index, EPOCH, SNAP_SEQ, snapshot_values(index), **options)


def journal(number, records, **options):
    return ref.journal_page(EPOCH, SNAP_SEQ + 1 + number, records, **options)


def flip_bit(page, bit):
    page = bytearray(page)
    page[bit // 8] ^= 1 << (bit % 8)
    return bytes(page)


# Independent of the model's table: byte address of LPN n is TABLE_BASE + 4n.
def expected_image(values, table_base=TABLE_BASE):
    lines = {}
    for lpn, value in values.items():
        address = table_base + 4 * lpn
        line = address & ~0xF & ((1 << 40) - 1)
        offset = address & 0xF
        data, mask = lines.get(line, (bytearray(16), 0))
        data[offset:offset + 4] = value.to_bytes(4, "little")
        lines[line] = (data, mask | 0xF << offset)
    return {line: (bytes(data), mask) for line, (data, mask) in lines.items()}


def snapshot_table(*indexes):
    values = {}
    for index in indexes:
        for entry, value in enumerate(snapshot_values(index)):
            values[1016 * index + entry] = value
    return values


class Crc32cTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(ref.crc32c(b"123456789"), 0xE3069283)

    # RFC 3720, appendix B.4
    def test_iscsi_vectors(self):
        self.assertEqual(ref.crc32c(bytes(32)), 0x8A9136AA)
        self.assertEqual(ref.crc32c(b"\xff" * 32), 0x62A8AB43)

    def test_trailer_is_little_endian(self):
        page = snapshot(0)
        trailer = int.from_bytes(page[4092:4096], "little")
        self.assertEqual(trailer, ref.crc32c(page[:4092]))


class FramingTest(unittest.TestCase):

    def test_full_page(self):
        pages, rest = ref.frame(ref.page_beats(snapshot(0)))
        self.assertEqual([len(page.beats) for page in pages], [256])
        self.assertTrue(pages[0].framed)
        self.assertTrue(pages[0].crc_ok)
        self.assertEqual(rest, [])

    def test_early_tlast_ends_page(self):
        beats = ref.page_beats(snapshot(0), last_beat=99) + ref.page_beats(snapshot(1))
        pages, _ = ref.frame(beats)
        self.assertEqual([len(page.beats) for page in pages], [100, 256])
        self.assertFalse(pages[0].framed)
        self.assertTrue(pages[1].crc_ok)

    def test_missing_tlast_next_beat_starts_page(self):
        beats = ref.page_beats(snapshot(0), tlast=False) + ref.page_beats(snapshot(1))
        pages, _ = ref.frame(beats)
        self.assertEqual([len(page.beats) for page in pages], [256, 256])
        self.assertFalse(pages[0].framed)
        self.assertFalse(pages[0].crc_ok)
        self.assertEqual(pages[1].header.index, 1)


class CleanReplayTest(unittest.TestCase):

    def test_snapshot_and_journal(self):
        records = [[(5, 0x11), (2000, 0x22)], [(3000, 0x33)], [(7, ref.UNMAP)]]
        pages = [snapshot(0), snapshot(1)]
        pages += [journal(number, page) for number, page in enumerate(records)]
        pages.append(flip_bit(journal(3, [(9, 0x44)]), 200 * 8))
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 2)

        values = snapshot_table(0, 1)
        values.update({5: 0x11, 2000: 0x22, 3000: 0x33, 7: ref.UNMAP})
        self.assertEqual(result.state, ref.STATE_DONE)
        self.assertEqual(result.end_reason, ref.END_TORN)
        self.assertEqual(result.end_page, 5)
        self.assertEqual(result.last_seq, SNAP_SEQ + 3)
        self.assertEqual(result.records_applied, 4)
        self.assertEqual(result.pages_applied, 3)
        self.assertEqual((result.pages_dropped, result.pages_dropped_max), (1, 1))
        self.assertEqual(result.image, expected_image(values))
        self.assertEqual(result.maybe, {})

    def test_registers_after_done(self):
        pages = [snapshot(0), journal(0, [(1, 2)]), journal(5, [(3, 4)])]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 1, irq_enable=True)
        registers = result.registers()
        self.assertEqual(registers[0x08], 2 | 1 << 2 | ref.END_STALE << 4)
        self.assertEqual(registers[0x0C], 1)
        self.assertEqual(registers[0x10], TABLE_BASE & 0xFFFFFFF0)
        self.assertEqual(registers[0x14], 0x12)
        self.assertEqual(registers[0x1C], SNAP_SEQ + 1)
        self.assertEqual(registers[0x40], 1)
        self.assertEqual(registers[0x64], 1)
        self.assertTrue(result.irq())

    def test_stream_without_end_stays_busy(self):
        result = ref.replay(ref.stream(snapshot(0), journal(0, [(1, 2)])), TABLE_BASE, 1)
        self.assertEqual(result.state, ref.STATE_BUSY)
        self.assertEqual(result.end_reason, ref.END_NONE)
        with self.assertRaises(ValueError):
            result.registers()

    def test_padding_slots_ignored(self):
        page = journal(0, [(lpn, lpn + 100) for lpn in range(10)], count=3)
        result = ref.replay(ref.stream(snapshot(0), page, journal(9, [])), TABLE_BASE, 1)
        values = snapshot_table(0)
        values.update({0: 100, 1: 101, 2: 102})
        self.assertEqual(result.records_applied, 3)
        self.assertEqual(result.image, expected_image(values))

    def test_full_page_of_records(self):
        records = [(100_000 + 3 * slot, slot) for slot in range(508)]
        result = ref.replay(ref.stream(snapshot(0), journal(0, records), journal(9, [])),
                            TABLE_BASE, 1)
        values = snapshot_table(0)
        values.update(dict(records))
        self.assertEqual(result.records_applied, 508)
        self.assertEqual(result.image, expected_image(values))

    def test_sequence_wraps(self):
        last = 0xFFFF_FFFF
        pages = [ref.snapshot_page(0, EPOCH, last, snapshot_values(0)),
                 ref.journal_page(EPOCH, 0, [(1, 2)]),
                 ref.journal_page(EPOCH, 2, [(3, 4)])]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 1)
        self.assertEqual(result.end_reason, ref.END_STALE)
        self.assertEqual(result.last_seq, 0)
        self.assertEqual(result.pages_applied, 1)


class EndReasonTest(unittest.TestCase):

    def ending(self, bad_page, following=()):
        pages = [snapshot(0), journal(0, [(1, 0xA1)]), bad_page, *following]
        return ref.replay(ref.stream(*pages), TABLE_BASE, 1)

    def assert_ends(self, result, reason, dropped=(1, 1)):
        values = snapshot_table(0)
        values[1] = 0xA1
        self.assertEqual(result.state, ref.STATE_DONE)
        self.assertEqual(ref.END_NAMES[result.end_reason], ref.END_NAMES[reason])
        self.assertEqual(result.pages_applied, 1)
        self.assertEqual(result.last_seq, SNAP_SEQ + 1)
        self.assertEqual((result.pages_dropped, result.pages_dropped_max), dropped)
        self.assertEqual(result.image, expected_image(values))

    def test_torn_crc(self):
        self.assert_ends(self.ending(flip_bit(journal(1, [(2, 0xB2)]), 1000)), ref.END_TORN)

    def test_torn_crc_in_trailer_bits(self):
        page = flip_bit(journal(1, [(2, 0xB2)]), 8 * 4095)
        self.assert_ends(self.ending(page), ref.END_TORN)

    def test_torn_early_tlast_with_following_page(self):
        early = ref.page_beats(journal(1, [(2, 0xB2)]), last_beat=100)
        result = self.ending(early, [journal(1, [(3, 0xC3)])])
        self.assert_ends(result, ref.END_TORN, dropped=(1, 2))

    def test_torn_header_only(self):
        self.assert_ends(self.ending(ref.page_beats(journal(1, []), last_beat=0)), ref.END_TORN)

    def test_torn_missing_tlast_with_following_page(self):
        missing = ref.page_beats(journal(1, [(2, 0xB2)]), tlast=False)
        result = self.ending(missing, [journal(2, [(3, 0xC3)])])
        self.assert_ends(result, ref.END_TORN, dropped=(1, 2))

    def test_torn_magic(self):
        self.assert_ends(self.ending(journal(1, [(2, 0xB2)], magic=0x4A53)), ref.END_TORN)

    def test_torn_snapshot_type_in_journal(self):
        page = ref.snapshot_page(0, EPOCH, SNAP_SEQ + 2, [0] * 1016)
        self.assert_ends(self.ending(page), ref.END_TORN)

    def test_torn_record_count(self):
        records = [(lpn, lpn) for lpn in range(508)]
        self.assert_ends(self.ending(journal(1, records, count=509)), ref.END_TORN)

    def test_stale_epoch(self):
        page = ref.journal_page(EPOCH + 1, SNAP_SEQ + 2, [(2, 0xB2)])
        self.assert_ends(self.ending(page), ref.END_STALE)

    def test_stale_repeated_sequence(self):
        self.assert_ends(self.ending(journal(0, [(2, 0xB2)])), ref.END_STALE)

    def test_stale_skipped_sequence(self):
        self.assert_ends(self.ending(journal(2, [(2, 0xB2)])), ref.END_STALE)

    def test_torn_before_stale(self):
        page = flip_bit(ref.journal_page(EPOCH + 1, SNAP_SEQ + 5, [(2, 0xB2)]), 3000)
        self.assert_ends(self.ending(page), ref.END_TORN)
        page = ref.journal_page(EPOCH + 1, SNAP_SEQ + 5, [(2, 0xB2)], magic=0)
        self.assert_ends(self.ending(page), ref.END_TORN)

    def test_snapshot_crc_error(self):
        pages = [snapshot(0), flip_bit(snapshot(1), 9000), journal(0, [(1, 2)])]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 2)
        self.assertEqual(result.end_reason, ref.END_SNAP_ERROR)
        self.assertEqual(result.end_page, 1)
        self.assertEqual(result.last_seq, SNAP_SEQ)
        self.assertEqual(result.records_applied, 0)
        self.assertEqual((result.pages_dropped, result.pages_dropped_max), (0, 1))
        values = snapshot_table(0, 1)
        values[1016 + 277] ^= 0x100
        self.assertEqual(result.image, expected_image(values))

    def test_snapshot_epoch_mismatch_writes_nothing(self):
        wrong = ref.snapshot_page(1, EPOCH + 1, SNAP_SEQ, snapshot_values(1))
        result = ref.replay(ref.stream(snapshot(0), wrong), TABLE_BASE, 2)
        self.assertEqual(result.end_reason, ref.END_SNAP_ERROR)
        self.assertEqual(result.image, expected_image(snapshot_table(0)))

    def test_write_error_cuts_replay(self):
        pages = [snapshot(0), journal(0, [(1, 0xA1)]), journal(1, [(2, 0xB2)]),
                 journal(2, [(3, 0xC3)])]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 1, write_error_page=2)
        values = snapshot_table(0)
        values[1] = 0xA1
        self.assertEqual(result.end_reason, ref.END_WRITE_ERROR)
        self.assertEqual(result.write_errors, 1)
        self.assertEqual(result.pages_applied, 1)
        self.assertEqual((result.pages_dropped, result.pages_dropped_max), (0, 2))
        self.assertEqual(result.image, expected_image(values))

    def test_write_error_after_page_end(self):
        bad = flip_bit(journal(1, [(2, 0xB2)]), 1000)
        pages = [snapshot(0), journal(0, [(1, 0xA1)]), bad]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 1, write_error_page=9)
        self.assert_ends(result, ref.END_WRITE_ERROR)

    def test_config_error(self):
        result = ref.replay(ref.stream(snapshot(0), journal(0, [(1, 2)])), TABLE_BASE, 0)
        self.assertEqual(result.state, ref.STATE_DONE)
        self.assertEqual(result.end_reason, ref.END_CONFIG_ERROR)
        self.assertEqual(result.image, {})
        self.assertEqual(result.last_seq, 0)


class IncompleteSnapshotTest(unittest.TestCase):

    def test_journal_typed_garbage_inside_snapshot(self):
        garbage = ref.journal_page(EPOCH, SNAP_SEQ + 1, [(lpn, 0xDEAD) for lpn in range(50)])
        pages = [snapshot(0), snapshot(1), garbage, journal(1, [(1, 2)])]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 3)
        self.assertEqual(result.end_reason, ref.END_SNAP_ERROR)
        self.assertEqual(result.end_page, 2)
        self.assertEqual(result.records_applied, 0)
        self.assertEqual(result.image, expected_image(snapshot_table(0, 1)))

    def test_lost_snapshot_page(self):
        pages = [snapshot(0), snapshot(1), journal(0, [(1, 2)]), journal(1, [(3, 4)]),
                 journal(2, [(5, 6)])]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 3)
        self.assertEqual(result.end_reason, ref.END_SNAP_ERROR)
        self.assertEqual(result.pages_applied, 0)
        self.assertEqual(result.image, expected_image(snapshot_table(0, 1)))

    def test_stream_ending_inside_snapshot(self):
        result = ref.replay(ref.stream(snapshot(0), snapshot(1)), TABLE_BASE, 3)
        self.assertEqual(result.state, ref.STATE_BUSY)


class SnapshotAddressTest(unittest.TestCase):

    def test_address_from_page_count(self):
        result = ref.replay(ref.stream(snapshot(0), snapshot(1), snapshot(2), journal(7, [])),
                            TABLE_BASE, 3)
        self.assertEqual(result.end_reason, ref.END_STALE)
        lines = sorted(result.image)
        self.assertEqual(lines[0], TABLE_BASE)
        self.assertEqual(lines[254], TABLE_BASE + 4064)
        self.assertEqual(lines[-1], TABLE_BASE + 3 * 4064 - 16)
        self.assertEqual(len(lines), 3 * 254)

    def test_flipped_index_high_bit_writes_nothing(self):
        flipped = ref.snapshot_page(1 | 1 << 31, EPOCH, SNAP_SEQ, snapshot_values(1))
        result = ref.replay(ref.stream(snapshot(0), flipped, snapshot(2)), TABLE_BASE, 3)
        self.assertEqual(result.end_reason, ref.END_SNAP_ERROR)
        self.assertEqual(result.end_page, 1)
        self.assertEqual(result.image, expected_image(snapshot_table(0)))
        self.assertTrue(all(line < TABLE_BASE + 3 * 4064 for line in result.maybe))

    def test_out_of_order_index_writes_nothing(self):
        result = ref.replay(ref.stream(snapshot(0), snapshot(2), snapshot(1)), TABLE_BASE, 3)
        self.assertEqual(result.end_reason, ref.END_SNAP_ERROR)
        self.assertEqual(result.image, expected_image(snapshot_table(0)))

    def test_early_tlast_in_snapshot(self):
        early = ref.page_beats(snapshot(1), last_beat=10)
        result = ref.replay(ref.stream(snapshot(0), early), TABLE_BASE, 2)
        self.assertEqual(result.end_reason, ref.END_SNAP_ERROR)
        written = snapshot_table(0)
        written.update({lpn: value for lpn, value in snapshot_table(1).items()
                        if lpn < 1016 + 4 * 9})
        self.assertEqual(result.image, expected_image(written))
        self.assertEqual(sorted(result.maybe), [TABLE_BASE + 4064 + 16 * 9])


class ControlResetTest(unittest.TestCase):

    def test_control_reset_leaves_replay(self):
        pages = [snapshot(0), journal(0, [(1, 2)]), journal(4, [])]
        quiet = ref.replay(ref.stream(*pages), TABLE_BASE, 1, irq_enable=True)
        reset = ref.replay(ref.stream(*pages), TABLE_BASE, 1, irq_enable=True,
                           control_reset=True)
        self.assertEqual(reset.image, quiet.image)
        self.assertEqual(reset.end_reason, quiet.end_reason)
        registers = reset.registers()
        self.assertEqual((registers[0x10], registers[0x14], registers[0x18]), (0, 0, 0))
        self.assertEqual(registers[0x0C], 1)
        self.assertFalse(reset.irq())


class OrderingTest(unittest.TestCase):

    def test_same_lpn_in_one_page(self):
        page = journal(0, [(40, 0x1), (41, 0x2), (40, 0x3)])
        result = ref.replay(ref.stream(snapshot(0), page, journal(9, [])), TABLE_BASE, 1)
        values = snapshot_table(0)
        values.update({40: 0x3, 41: 0x2})
        self.assertEqual(result.image, expected_image(values))

    def test_same_lpn_across_pages(self):
        pages = [snapshot(0), journal(0, [(40, 0x1)]), journal(1, [(50, 0x5), (40, 0x2)]),
                 journal(2, [(40, 0x3)]), journal(9, [])]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 1)
        values = snapshot_table(0)
        values.update({40: 0x3, 50: 0x5})
        self.assertEqual(result.records_applied, 4)
        self.assertEqual(result.image, expected_image(values))

    def test_dropped_page_does_not_win(self):
        pages = [snapshot(0), journal(0, [(40, 0x1)]), journal(1, [(40, 0x2)], magic=0)]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 1)
        values = snapshot_table(0)
        values[40] = 0x1
        self.assertEqual(result.image, expected_image(values))

    def test_line_mask_outside_snapshot(self):
        far = 5_000_000
        pages = [snapshot(0), journal(0, [(far + 2, 0x77)]), journal(9, [])]
        result = ref.replay(ref.stream(*pages), TABLE_BASE, 1)
        data, mask = result.image[TABLE_BASE + 4 * far]
        self.assertEqual(mask, 0x0F00)
        self.assertEqual(data[8:12], (0x77).to_bytes(4, "little"))


class CommandLineTest(unittest.TestCase):

    def test_stream_file(self):
        beats = ref.stream(snapshot(0), journal(0, [(3, 0x99)]), journal(9, []))
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "stream.hex")
            with open(path, "w") as handle:
                for data, last in beats:
                    handle.write(f"{int.from_bytes(data, 'little'):032x} {int(last)}\n")
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                status = ref.main([path, "--table-base", hex(TABLE_BASE), "--snap-pages", "1"])
        lines = output.getvalue().splitlines()
        self.assertEqual(status, 0)
        self.assertIn("end_reason STALE", lines)
        self.assertIn("records_applied 1", lines)
        self.assertEqual(sum(line.startswith("line ") for line in lines), 254)

    def test_bad_stream_line(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "stream.hex")
            with open(path, "w") as handle:
                handle.write("1234 1\n")
            with self.assertRaises(ValueError):
                ref.read_stream(path)


if __name__ == "__main__":
    unittest.main(verbosity=1)
