"""Transaction-level reference model of the batch-put engine."""

import struct
from dataclasses import dataclass, field

OFFSET_MASK = (1 << 19) - 1
UNIT_WORDS = 1024
UNIT_MAGIC = 0xB9E1
NO_RECORD = 0xFFFF
MAX_PUTS = 64
MAX_KEY = 64
MAX_VALUE = 2048

PAD, PUT, COMMIT, ABORT, RESTART = 0, 1, 2, 3, 4


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32c(data, crc=0):
    """CRC-32C; pass a previous result as crc to continue over more bytes."""
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def split_hash(hash_value):
    return hash_value & 3, (hash_value >> 2) & 0x1FF, (hash_value >> 11) & 0xFFF


def zone(offset):
    return (offset >> 15) & 0xF


def at_or_after(x, durable, write):
    """Log order judged against the write offset, modulo 2^19."""
    return ((x - durable) & OFFSET_MASK) <= ((write - durable) & OFFSET_MASK)


def offset_after(offset, words):
    """Offset a number of record words further on, skipping unit headers."""
    sequence, word = offset >> 10, (offset & 0x3FF) + words
    while word >= UNIT_WORDS:
        sequence, word = sequence + 1, word - UNIT_WORDS + 2
    return ((sequence & 0x1FF) << 10) | word


def words_of(data):
    data = data + bytes(-len(data) % 4)
    return list(struct.unpack("<%dI" % (len(data) // 4), data))


def bytes_of(words):
    return struct.pack("<%dI" % len(words), *words)


# Host stream

@dataclass
class Beat:
    data: bytes
    last: bool = False
    user: bool = False


def encode_batch(batch_id, puts, abort=False):
    """Host beats of a well-formed batch; puts is a list of (key, value)."""
    beats = [Beat(struct.pack("<I", (batch_id & 0xFFFF) | (len(puts) << 16)).ljust(16, b"\0"))]
    for key, value in puts:
        beats.append(Beat(struct.pack("<I", len(key) | (len(value) << 16)).ljust(16, b"\0")))
        for part in (key, value):
            for start in range(0, len(part), 16):
                beats.append(Beat(part[start:start + 16].ljust(16, b"\0")))
    beats[-1].last = True
    beats[-1].user = abort
    return beats


# Index bank

@dataclass
class Entry:
    tag: int
    offset: int


@dataclass
class StashEntry:
    bucket: int
    tag: int
    offset: int


class Bank:
    def __init__(self, stash_entries=32):
        self.stash_entries = stash_entries
        self.clear()

    def clear(self):
        self.buckets = [[None] * 4 for _ in range(512)]
        self.stash = [None] * self.stash_entries
        self.undo = []
        self.scrub_mask = 0
        self.replaced = None
        self.replacements = 0

    def _write_slot(self, bucket, index, entry):
        self.undo.append(("slot", bucket, index, self.buckets[bucket][index]))
        self.buckets[bucket][index] = entry

    def _write_stash(self, index, entry):
        self.undo.append(("stash", None, index, self.stash[index]))
        self.stash[index] = entry

    def update(self, bucket, tag, offset):
        assert len(self.undo) < 64, "undo log overflow"
        slots = self.buckets[bucket]
        for index, slot in enumerate(slots):
            if slot and slot.tag == tag:
                return self._write_slot(bucket, index, Entry(tag, offset))
        for index, item in enumerate(self.stash):
            if item and item.bucket == bucket and item.tag == tag:
                return self._write_stash(index, StashEntry(bucket, tag, offset))
        for index, slot in enumerate(slots):
            if slot is None:
                return self._write_slot(bucket, index, Entry(tag, offset))
        for index, item in enumerate(self.stash):
            if item is None:
                return self._write_stash(index, StashEntry(bucket, tag, offset))

        # oldest by age modulo 2^19, lowest slot on a tie
        ages = [(offset - slot.offset) & OFFSET_MASK for slot in slots]
        victim = ages.index(max(ages))

        # newest replaced offset in log order, kept through a ROLLBACK
        replaced = slots[victim].offset
        if self.replaced is None or (offset - replaced) & OFFSET_MASK < (offset - self.replaced) & OFFSET_MASK:
            self.replaced = replaced
        self.replacements = min(self.replacements + 1, 0xFFFF)
        self._write_slot(bucket, victim, Entry(tag, offset))

    def lookup(self, bucket, tag):
        for slot in self.buckets[bucket]:
            if slot and slot.tag == tag:
                return slot.offset
        for item in self.stash:
            if item and item.bucket == bucket and item.tag == tag:
                return item.offset
        return None

    def commit(self):
        self.undo = []
        self.scrub_mask = 0

    def rollback(self):
        for kind, bucket, index, old in reversed(self.undo):
            if old is not None and self.scrub_mask >> zone(old.offset) & 1:
                old = None
            if kind == "slot":
                self.buckets[bucket][index] = old
            else:
                self.stash[index] = old
        self.commit()

    def scrub(self, bucket, dropped_zone):
        slots = self.buckets[bucket]
        for index, slot in enumerate(slots):
            if slot and zone(slot.offset) == dropped_zone:
                slots[index] = None
        for index, item in enumerate(self.stash):
            if item and item.bucket == bucket and zone(item.offset) == dropped_zone:
                self.stash[index] = None
        self.scrub_mask |= 1 << dropped_zone


# Engine

@dataclass
class LookupResult:
    hit: bool
    offset: int
    pending: bool


@dataclass
class RecoveryReport:
    units_read: int = 0
    batches_committed: int = 0
    ended_bad: bool = False
    items: list = field(default_factory=list)


class Engine:
    def __init__(self, stash_entries=32):
        self.banks = [Bank(stash_entries) for _ in range(4)]
        self.state = "CLOSED"
        self.sequence = 0
        self.word = 2
        self.unit = None
        self.first_record = NO_RECORD
        self.ready_units = []
        self.durable = None
        self.batch_open = False
        self.last_zone = None
        self.batches_committed = 0
        self.batches_aborted = 0
        self.last_commit = None

    # log position and unit buffers

    @property
    def write_offset(self):
        return ((self.sequence & 0x1FF) << 10) | self.word

    def open_log(self, first_sequence):
        assert self.state == "CLOSED"
        self.sequence = first_sequence & 0xFFFFFFFF
        self.last_zone = None
        self._start_unit()
        self.state = "OPEN"

    def _start_unit(self):
        self.unit = [self.sequence, 0]
        self.word = 2
        self.first_record = NO_RECORD
        self.unit_last_end = None

    def _close_unit(self):
        self.unit[1] = self.first_record | (UNIT_MAGIC << 16)
        self.ready_units.append((bytes_of(self.unit), self.unit_last_end))
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        self._start_unit()

    def _emit(self, words, record_start=True, ends_batch=False):
        if record_start and self.first_record == NO_RECORD:
            self.first_record = self.word
        for number, value in enumerate(words):
            self.unit.append(value)
            self.word += 1
            if ends_batch and number == len(words) - 1:
                self.unit_last_end = self.write_offset if self.word < UNIT_WORDS else (
                    ((self.sequence + 1) & 0x1FF) << 10 | 2)
            if self.word == UNIT_WORDS:
                self._close_unit()

    def idle_flush(self):
        """The idle timeout expired: pad and close a partly filled unit."""
        if self.batch_open or self.word == 2:
            return
        if self.word == UNIT_WORDS - 1:
            self._emit([0], record_start=False)
        else:
            self._emit([0] * (UNIT_WORDS - self.word))

    def flash_take(self):
        """The flash back end takes every unit ready to send."""
        sent = []
        for data, last_end in self.ready_units:
            sent.append(data)
            if last_end is not None:
                self.durable = last_end
        self.ready_units = []
        return sent

    # index

    def _scrub_walk(self, offset):
        if zone(offset) != self.last_zone:
            self.last_zone = zone(offset)
            for bank in self.banks:
                for bucket in range(512):
                    bank.scrub(bucket, (self.last_zone + 1) % 16)

    def _update(self, hash_value, offset):
        self._scrub_walk(offset)
        bank, bucket, tag = split_hash(hash_value)
        self.banks[bank].update(bucket, tag, offset)

    def _resolve(self, commit):
        for bank in self.banks:
            if commit:
                bank.commit()
            else:
                bank.rollback()

    def lookup(self, hash_value):
        assert self.state == "OPEN", "lookups are refused unless the log is open"
        bank_index, bucket, tag = split_hash(hash_value)
        bank = self.banks[bank_index]
        offset = bank.lookup(bucket, tag)
        judged = offset if offset is not None else bank.replaced
        if judged is None:
            return LookupResult(False, 0, False)
        pending = self.durable is None or at_or_after(judged, self.durable, self.write_offset)
        return LookupResult(offset is not None, offset or 0, pending)

    # records

    def _put_record(self, hash_value, klen, vlen, key, value):
        offset = self.write_offset
        header = [hash_value, klen | (vlen << 8) | (PUT << 24)]
        body = words_of(key.ljust(klen, b"\0")) + words_of(value.ljust(vlen, b"\0"))
        self._emit(header + body)
        self.batch_open = True
        self._update(hash_value, offset)
        return bytes_of(header + body)

    def _end_record(self, kind, crc, batch_id, count):
        self._emit([crc, (batch_id & 0xFFFF) | (count << 16) | (kind << 24)], ends_batch=True)
        self.batch_open = False

    def host_batch(self, beats):
        """Take one batch from the host stream; returns 'COMMIT' or 'ABORT'."""
        assert self.state == "OPEN"
        stream = iter(beats)
        last = next(stream)
        header = struct.unpack_from("<I", last.data)[0]
        batch_id, count = header & 0xFFFF, (header >> 16) & 0x7F
        records, crc = 0, 0
        aborted = count == 0 or count > MAX_PUTS or last.last

        for number in range(0 if aborted else count):
            last = next(stream)
            word = struct.unpack_from("<I", last.data)[0]
            klen, vlen = word & 0x7F, (word >> 16) & 0xFFF
            if klen == 0 or klen > MAX_KEY or vlen > MAX_VALUE:
                aborted = True
                break

            # a cut-short put is completed with zero bytes
            parts, short = [], False
            for length in (klen, vlen):
                data = b""
                for _ in range(-(-length // 16)):
                    if last.last:
                        short = True
                        break
                    last = next(stream)
                    data += last.data
                parts.append(data[:length].ljust(length, b"\0"))
            key, value = parts
            crc = crc32c(self._put_record(crc32c(key), klen, vlen, key, value), crc)
            records += 1
            if last.last:
                aborted = aborted or short or number < count - 1
                break

        # discard to the end of the batch
        if not last.last:
            aborted = True
            for last in stream:
                if last.last:
                    break
        elif records == count and count:
            aborted = aborted or last.user

        self._end_record(ABORT if aborted else COMMIT, crc, batch_id, records)
        self._resolve(not aborted)
        if aborted:
            self.batches_aborted += 1
        else:
            self.batches_committed += 1
            self.last_commit = batch_id
        return "ABORT" if aborted else "COMMIT"

    # recovery

    def recover(self, units):
        """Replay a list of units as read on the recovery stream.

        A unit is 256 beats, or fewer when rcv_tlast cut it short. The first
        unit whose header fails its checks ends the log.
        """
        for bank in self.banks:
            bank.clear()
        self.state = "RECOVERING"
        self.last_zone = None
        self.ready_units = []
        self.batch_open = False
        report = RecoveryReport()

        good = []
        for data in units:
            assert data and len(data) % 16 == 0 and len(data) <= UNIT_WORDS * 4, "whole beats only"
            sequence, header = struct.unpack_from("<II", data)
            first_record = header & 0xFFFF
            if header >> 16 != UNIT_MAGIC:
                break
            if not (2 <= first_record < UNIT_WORDS or first_record == NO_RECORD):
                break
            if good and sequence != (good[-1].sequence + 1) & 0xFFFFFFFF:
                break
            good.append(LogUnit(sequence, first_record, struct.unpack("<%dI" % (len(data) // 4), data)))
        report.units_read = len(good)

        def hand(kind, *args):
            report.items.append((kind,) + args)
            if kind == "RECORD":
                self._update(*args)
            elif kind == "COMMIT":
                self._resolve(True)
            elif kind == "ROLLBACK":
                self._resolve(False)

        reader = LogReader(good)
        last_valid = None
        discard = False
        records, crc = 0, 0
        while True:
            try:
                offset, word0 = reader.start_record()
                word1 = reader.word()
                kind = (word1 >> 24) & 0xF
                klen, vlen = word1 & 0x7F, (word1 >> 8) & 0xFFF
                if kind == PAD:
                    reader.next_unit()
                    continue
                legal = kind in (COMMIT, ABORT, RESTART) or (
                    kind == PUT and 0 < klen <= MAX_KEY and vlen <= MAX_VALUE)
                if not legal:
                    raise Damaged
                if kind == PUT:
                    body = [reader.word() for _ in range(-(-klen // 4) - (-vlen // 4))]
                    if discard:
                        continue
                    records += 1
                    if records > MAX_PUTS:
                        # its lengths are known, so parsing goes on after it
                        hand("ROLLBACK")
                        discard = True
                        records, crc = 0, 0
                        continue
                    crc = crc32c(bytes_of([word0, word1] + body), crc)
                    hand("RECORD", word0, offset)
                elif kind == RESTART:
                    body = reader.word()
                    if discard:
                        expected = (last_valid[2] | 1 << 31) if last_valid else 0
                        discard = body & (1 << 31 | OFFSET_MASK) != expected
                    elif records:
                        hand("ROLLBACK")
                    records, crc = 0, 0
                elif not discard:
                    if kind == COMMIT and word0 == crc:
                        hand("COMMIT")
                        last_valid = (crc, word1 & 0xFFFF, reader.offset())
                        report.batches_committed += 1
                        self.last_commit = word1 & 0xFFFF
                    else:
                        hand("ROLLBACK")
                        discard = kind == COMMIT
                    records, crc = 0, 0
            except TornRecord:
                if records and not discard:
                    hand("ROLLBACK")
                records, crc = 0, 0
            except (Damaged, Cut):
                if not discard:
                    hand("ROLLBACK")
                discard = True
                records, crc = 0, 0
                reader.resync()
            except EndOfLog:
                break

        if records and not discard:
            hand("ROLLBACK")
        report.ended_bad = discard or records > 0

        # reopen after the last good unit with a RESTART record
        if good:
            self.sequence = (good[-1].sequence + 1) & 0xFFFFFFFF
            self._start_unit()
        if last_valid:
            self._emit([last_valid[0], last_valid[1] | RESTART << 24, last_valid[2] | 1 << 31])
            self.durable = last_valid[2]
        else:
            self._emit([0, RESTART << 24, 0])
            self.durable = None
        self.state = "OPEN"
        return report


@dataclass
class LogUnit:
    sequence: int
    first_record: int
    words: tuple


class EndOfLog(Exception):
    pass


class TornRecord(Exception):
    pass


class Damaged(Exception):
    pass


class Cut(Exception):
    pass


class LogReader:
    """Walks the records of the good units in log order."""

    def __init__(self, units):
        self.units = units
        self.index = -1
        self.position = UNIT_WORDS
        self.in_record = False
        self.resync()

    def _exhausted(self):
        return self.index < 0 or self.position >= len(self.units[self.index].words)

    def offset(self):
        sequence = self.units[self.index].sequence
        if self.position == UNIT_WORDS:
            return ((sequence + 1) & 0x1FF) << 10 | 2
        return (sequence & 0x1FF) << 10 | self.position

    def _cross(self):
        # a cut unit is left as a bad record is, whatever the parser was doing
        if self.index >= 0 and self.position == len(self.units[self.index].words) < UNIT_WORDS:
            self.in_record = False
            raise Cut

        self.index += 1
        self.position = 2
        if self.index >= len(self.units):
            raise EndOfLog
        # a record still open where a unit starts with a record was cut by a restart
        if self.in_record and self.units[self.index].first_record == 2:
            self.in_record = False
            raise TornRecord

    def start_record(self):
        self.in_record = False
        if self._exhausted():
            self._cross()
        offset = self.offset()
        self.in_record = True
        return offset, self.word()

    def word(self):
        if self._exhausted():
            self._cross()
        value = self.units[self.index].words[self.position]
        self.position += 1
        return value

    def next_unit(self):
        self.in_record = False
        self.position = len(self.units[self.index].words)

    def resync(self):
        self.in_record = False
        self.index += 1
        while self.index < len(self.units) and self.units[self.index].first_record == NO_RECORD:
            self.index += 1
        if self.index >= len(self.units):
            self.position = UNIT_WORDS
            self.index = len(self.units) - 1
            return
        self.position = self.units[self.index].first_record
