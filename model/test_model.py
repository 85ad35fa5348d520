"""Self-test of the reference model against hand-worked cases."""

import json
import pathlib
import struct

import pytest

from bpe_model import (ABORT, COMMIT, Bank, Beat, Engine, RESTART, at_or_after, crc32c,
                       encode_batch, offset_after, split_hash, zone)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_batches.json"


def crc32c_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def load_cases():
    return json.loads(CASES.read_text())


def build(put):
    if "key" in put:
        key = put["key"].encode()
    else:
        key = put["key_repeat"][0].encode() * put["key_repeat"][1]
    if "value" in put:
        value = put["value"].encode()
    elif "value_repeat" in put:
        value = put["value_repeat"][0].encode() * put["value_repeat"][1]
    else:
        length, modulus = put["value_pattern"]
        value = bytes(index % modulus for index in range(length))
    return key, value


def unit_words(data):
    return struct.unpack("<1024I", data)


def flushed_units(engine):
    engine.idle_flush()
    return engine.flash_take()


def fresh(first_sequence=1, stash_entries=16):
    engine = Engine(stash_entries)
    engine.open_log(first_sequence)
    return engine


# CRC and formats

def test_check_value():
    case = load_cases()["check_value"]
    expected = int(case["crc"], 16)
    assert crc32c(case["text"].encode()) == expected
    assert crc32c_bitwise(case["text"].encode()) == expected


def test_batches_from_cases():
    cases = load_cases()
    engine = fresh(cases["first_sequence"])
    for batch in cases["batches"]:
        puts = [build(put) for put in batch["puts"]]
        for (key, _), expected in zip(puts, batch["hashes"]):
            assert crc32c_bitwise(key) == int(expected, 16)
            assert crc32c(key) == int(expected, 16)
        start = engine.write_offset
        assert engine.host_batch(encode_batch(batch["id"], puts)) == "COMMIT"
        commit_offset = offset_after(start, batch["record_words"])
        sequence, word = commit_offset >> 10, commit_offset & 0x3FF
        words = engine.unit if (engine.sequence & 0x1FF) == sequence else None
        if words is None:
            words = unit_words(engine.ready_units[-1][0])
        assert words[word] == int(batch["crc"], 16)
        assert (words[word + 1] >> 24) & 0xF == COMMIT
        assert words[word + 1] & 0xFFFF == batch["id"]

        # the worked example is flushed after its batch
        if "first_beats" in batch:
            units = flushed_units(engine)
            for beat, expected in enumerate(batch["first_beats"]):
                assert int.from_bytes(units[0][16 * beat:16 * beat + 16], "little") == int(expected, 16)


def test_worked_example_lookup():
    engine = fresh(1)
    engine.host_batch(encode_batch(7, [(b"user1", b"abc")]))
    result = engine.lookup(0x8E120919)
    assert (result.hit, result.offset, result.pending) == (True, 0x402, True)
    units = flushed_units(engine)
    assert engine.durable == 0x409
    assert all(byte == 0 for byte in units[0][48:])
    result = engine.lookup(0x8E120919)
    assert (result.hit, result.offset, result.pending) == (True, 0x402, False)
    assert engine.write_offset == 0x802


def test_log_order_compare():
    assert at_or_after(0x00050, 0x7FF00, 0x00100)
    assert not at_or_after(0x7F000, 0x7FF00, 0x00100)
    assert at_or_after(0x7FF00, 0x7FF00, 0x00100)


# host stream errors

def last_record(engine):
    engine.idle_flush()
    units = engine.flash_take()
    words = unit_words(units[-1])
    position = 2
    header = None
    while position < 1023:
        kind = (words[position + 1] >> 24) & 0xF
        if words[position] == 0 and kind == 0:
            break
        header = (words[position], words[position + 1])
        if kind == 1:
            klen, vlen = words[position + 1] & 0x7F, (words[position + 1] >> 8) & 0xFFF
            position += 2 + -(-klen // 4) + -(-vlen // 4)
        else:
            position += 2
    return header


@pytest.mark.parametrize("name, count_field, patch, records", [
    ("count zero", 0, None, 0),
    ("count 65", 65, None, 0),
    ("tlast on header", 2, "header_last", 0),
    ("key length zero", 2, "klen0", 1),
    ("value too long", 2, "vlen2049", 1),
    ("puts end before tlast", 1, "extra", 1),
    ("tlast after first of two puts", 2, "early", 1),
])
def test_format_errors(name, count_field, patch, records):
    engine = fresh()
    puts = [(b"key-one", b"value-one"), (b"key-two", b"value-two")]
    beats = encode_batch(3, puts)
    beats[0] = Beat(struct.pack("<I", 3 | count_field << 16).ljust(16, b"\0"))
    if patch == "header_last":
        beats = [Beat(beats[0].data, last=True)]
    elif patch == "klen0":
        beats[4] = Beat(struct.pack("<I", 0 | 9 << 16).ljust(16, b"\0"))
    elif patch == "vlen2049":
        beats[4] = Beat(struct.pack("<I", 7 | 2049 << 16).ljust(16, b"\0"))
    elif patch == "extra":
        beats[-1].last = False
        beats.append(Beat(bytes(16), last=True))
    elif patch == "early":
        beats[3].last = True
    assert engine.host_batch(beats) == "ABORT", name
    word0, word1 = last_record(engine)
    assert (word1 >> 24) & 0xF == ABORT
    assert (word1 >> 16) & 0xFF == records
    if records == 0:
        assert word0 == 0
    assert engine.lookup(crc32c(b"key-one")).hit is False


def test_cut_short_put_is_padded():
    engine = fresh()
    value = bytes(range(100))
    beats = encode_batch(4, [(b"cut", value)])
    beats = beats[:4]
    beats[-1].last = True
    assert engine.host_batch(beats) == "ABORT"
    assert engine.write_offset & 0x3FF == 2 + 2 + 1 + 25 + 2

    # one value beat arrived, the other 84 bytes are zero in the log
    header = struct.pack("<2I", crc32c(b"cut"), 3 | 100 << 8 | 1 << 24)
    record = header + b"cut\0" + value[:16] + bytes(84)
    assert last_record(engine)[0] == crc32c(record)


def test_abort_restores_and_same_keys_follow():
    engine = fresh()
    engine.host_batch(encode_batch(1, [(b"alpha", b"1")]))
    first = engine.lookup(crc32c(b"alpha")).offset
    engine.host_batch(encode_batch(2, [(b"alpha", b"2"), (b"alpha", b"3"), (b"beta", b"4")], abort=True))
    assert engine.lookup(crc32c(b"alpha")).offset == first
    assert engine.lookup(crc32c(b"beta")).hit is False
    engine.host_batch(encode_batch(3, [(b"alpha", b"5")]))
    assert engine.lookup(crc32c(b"alpha")).offset > first


# index rules

def test_replacement_takes_oldest_and_is_remembered():
    bank = Bank(stash_entries=1)
    for tag, offset in enumerate([100, 50, 300, 200, 400]):
        bank.update(7, tag, offset)
    bank.commit()
    assert bank.stash[0].offset == 400
    bank.update(7, 9, 500)
    assert bank.lookup(7, 1) is None
    assert bank.replaced == 50
    assert bank.lookup(7, 9) == 500
    bank.rollback()
    assert bank.lookup(7, 1) == 50 and bank.lookup(7, 9) is None


def test_replacement_age_wraps():
    bank = Bank(stash_entries=1)
    offsets = [0x7FFF0, 0x00010, 0x00020, 0x00030, 0x00040]
    for tag, offset in enumerate(offsets):
        bank.update(3, tag, offset)
    bank.commit()
    bank.update(3, 8, 0x00050)
    assert bank.replaced == 0x7FFF0


def test_scrub_drops_zone_and_rollback_honours_every_zone_of_the_batch():
    bank = Bank(stash_entries=1)
    zone_four, zone_five = 4 << 15, 5 << 15
    for tag, offset in enumerate([zone_four + 1, zone_five + 1, 2, 3]):
        bank.update(11, tag, offset)
    bank.commit()

    # the batch overwrites both old entries, then the walks for zones 4 and 5 pass
    bank.update(11, 0, (3 << 15) + 7)
    bank.update(11, 1, (3 << 15) + 8)
    bank.scrub(11, 4)
    bank.scrub(11, 5)
    bank.rollback()
    assert bank.lookup(11, 0) is None
    assert bank.lookup(11, 1) is None
    assert bank.lookup(11, 2) == 2


def test_split_and_zone():
    assert split_hash(0x8E120919) == (1, 70, 0x241)
    assert zone(0x7FFFF) == 15


# recovery

def run_batches(engine, first_id, count, key_prefix=b"key", value_length=300):
    for number in range(count):
        batch_id = first_id + number
        puts = [(key_prefix + b"-%d-%d" % (batch_id, put), bytes([batch_id & 0xFF]) * value_length)
                for put in range(1 + number % 3)]
        engine.host_batch(encode_batch(batch_id, puts))


def index_snapshot(engine, keys):
    return {key: engine.lookup(crc32c(key)).offset for key in keys}


def all_keys(first_id, count, key_prefix=b"key"):
    return [key_prefix + b"-%d-%d" % (batch_id, put)
            for batch_id in range(first_id, first_id + count)
            for put in range(1 + (batch_id - first_id) % 3)]


def test_recovery_rebuilds_index():
    engine = fresh(40)
    run_batches(engine, 1, 20)
    units = flushed_units(engine)
    keys = all_keys(1, 20)
    before = index_snapshot(engine, keys)

    rebuilt = Engine()
    report = rebuilt.recover(units)
    assert report.batches_committed == 20 and not report.ended_bad
    assert index_snapshot(rebuilt, keys) == before
    assert rebuilt.sequence == 40 + len(units)
    assert (rebuilt.unit[3] >> 24) & 0xF == RESTART
    assert all(not rebuilt.lookup(crc32c(key)).pending for key in keys)


def test_torn_batch_then_second_recovery():
    engine = fresh(0)
    run_batches(engine, 1, 6)
    engine.host_batch(encode_batch(50, [(b"torn-%d" % n, bytes(2048)) for n in range(4)]))
    units = engine.flash_take()
    assert units, "the torn batch must leave at least one sent unit"
    last_unit = unit_words(units[-1])
    assert last_unit[1] & 0xFFFF != 0xFFFF

    # the unit holding the torn batch's commit record was never sent
    first = Engine()
    report = first.recover(units)
    assert report.ended_bad and report.items[-1] == ("ROLLBACK",)
    assert not first.lookup(crc32c(b"torn-0")).hit
    run_batches(first, 100, 5, key_prefix=b"new")
    second_units = units + flushed_units(first)

    second = Engine()
    report = second.recover(second_units)
    assert not report.ended_bad
    assert report.batches_committed == 6 + 5
    assert not second.lookup(crc32c(b"torn-0")).hit
    assert all(second.lookup(crc32c(key)).hit for key in all_keys(100, 5, b"new"))


def test_damaged_batch_and_second_recovery_skips_to_restart():
    engine = fresh(0)
    run_batches(engine, 1, 4)
    run_batches(engine, 20, 3, key_prefix=b"late")
    units = flushed_units(engine)

    # flip a value byte of batch 3
    damaged = bytearray(units[0])
    position = damaged.index(bytes([3]) * 50)
    damaged[position] ^= 0xFF
    units[0] = bytes(damaged)

    first = Engine()
    report = first.recover(units)
    assert report.ended_bad and report.batches_committed == 2
    assert not first.lookup(crc32c(b"key-3-0")).hit
    assert not first.lookup(crc32c(b"late-20-0")).hit
    run_batches(first, 200, 3, key_prefix=b"after")

    second = Engine()
    report = second.recover(units + flushed_units(first))
    assert report.batches_committed == 2 + 3 and not report.ended_bad
    assert all(second.lookup(crc32c(key)).hit for key in all_keys(200, 3, b"after"))
    assert not second.lookup(crc32c(b"late-20-0")).hit


def test_one_word_filler_at_unit_end():
    engine = fresh(5)
    engine.host_batch(encode_batch(1, [(b"k" * 64, bytes(2048))]))
    engine.host_batch(encode_batch(2, [(b"four", bytes(1936))]))
    assert engine.word == 1023
    engine.idle_flush()
    engine.host_batch(encode_batch(3, [(b"next", b"x")]))
    units = flushed_units(engine)
    assert unit_words(units[0])[1023] == 0
    assert unit_words(units[1])[1] & 0xFFFF == 2

    rebuilt = Engine()
    report = rebuilt.recover(units)
    assert report.batches_committed == 3 and not report.ended_bad
    assert rebuilt.lookup(crc32c(b"next")).offset == ((6 & 0x1FF) << 10 | 2)


def test_recovery_stops_at_bad_sequence():
    engine = fresh(0)
    run_batches(engine, 1, 30)
    units = flushed_units(engine)
    assert len(units) >= 3
    report = Engine().recover(units[:1] + units[2:])
    assert report.units_read == 1
