"""Self-test of the reference model against hand-worked cases."""

import json
import pathlib
import struct

import pytest

from bpe_model import (ABORT, COMMIT, PUT, UNIT_MAGIC, Bank, Beat, Engine, RESTART, at_or_after,
                       bytes_of, crc32c, encode_batch, offset_after, split_hash, words_of, zone)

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
    assert bank.replaced == 50


def test_replacement_age_wraps():
    bank = Bank(stash_entries=1)
    offsets = [0x7FFF0, 0x00010, 0x00020, 0x00030, 0x00040]
    for tag, offset in enumerate(offsets):
        bank.update(3, tag, offset)
    bank.commit()
    bank.update(3, 8, 0x00050)
    assert bank.replaced == 0x7FFF0


def test_newest_replaced_offset_is_newest_in_log_order():
    bank = Bank(stash_entries=1)
    for tag, offset in enumerate([0x7FF00, 0x7FF10, 0x7FF20, 0x7FF30, 0x7FF40]):
        bank.update(9, tag, offset)
    for tag, offset in enumerate([0x00100, 0x00110, 0x00120, 0x00130]):
        bank.update(4, tag, offset)
    bank.commit()

    # bucket 4 gives up 0x00100, then bucket 9 gives up the older 0x7FF00
    bank.update(4, 7, 0x00200)
    bank.update(9, 7, 0x00210)
    assert bank.replaced == 0x00100

    # an older victim across the wrap leaves it, a newer one takes it
    bank.update(9, 8, 0x00220)
    assert bank.replaced == 0x00100
    bank.update(4, 8, 0x00230)
    assert bank.replaced == 0x00110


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


def keys_in(bank, bucket, count, prefix):
    keys, tags, number = [], set(), 0
    while len(keys) < count:
        key = prefix + b"-%d" % number
        number += 1
        key_bank, key_bucket, tag = split_hash(crc32c(key))
        if (key_bank, key_bucket) == (bank, bucket) and tag not in tags:
            keys.append(key)
            tags.add(tag)
    return keys


def test_miss_pending_while_newest_replaced_record_is_not_sent():
    engine = fresh(stash_entries=1)
    bank, bucket_b, _ = split_hash(crc32c(b"b-0"))
    bucket_c = (bucket_b + 1) % 512
    b_keys = keys_in(bank, bucket_b, 6, b"b")
    c_keys = keys_in(bank, bucket_c, 5, b"c")

    # bucket B and the stash fill, and all of it reaches flash
    engine.host_batch(encode_batch(1, [(key, b"old") for key in b_keys[:5]]))
    flushed_units(engine)

    # C5 replaces C1 of this batch, then B's sixth key replaces a durable entry
    assert engine.host_batch(encode_batch(2, [(key, b"new") for key in c_keys + b_keys[5:]])) == "COMMIT"
    assert engine.banks[bank].replacements == 2
    result = engine.lookup(crc32c(c_keys[0]))
    assert (result.hit, result.pending) == (False, True)

    # once the unit is sent the miss is durable
    flushed_units(engine)
    assert engine.lookup(crc32c(c_keys[0])).pending is False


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


def test_recovery_stops_at_bad_first_record_position():
    engine = fresh(0)
    run_batches(engine, 1, 30)
    units = flushed_units(engine)
    bad = bytearray(units[1])
    bad[4:6] = (1).to_bytes(2, "little")
    report = Engine().recover(units[:1] + [bytes(bad)] + units[2:])
    assert report.units_read == 1


def cut(unit, beat):
    return unit[:16 * (beat + 1)]


ERASED = bytes(4096)


@pytest.mark.parametrize("beat", [0, 1, "after last commit", 254])
def test_second_recovery_passes_a_cut_unit(beat):
    engine = fresh(0)
    run_batches(engine, 1, 30)
    last_word = engine.word
    units = flushed_units(engine)
    if beat == "after last commit":
        beat = last_word // 4
    log = units[:-1] + [cut(units[-1], beat)]
    last_sequence = unit_words(units[-1])[0]

    first = Engine()
    report = first.recover(log + [ERASED])
    assert report.units_read == len(units) and report.ended_bad
    assert first.unit[0] == last_sequence + 1
    old_keys = all_keys(1, 30)
    after_first = index_snapshot(first, old_keys)

    # more batches, then the same cut on the second read
    run_batches(first, 31, 20, key_prefix=b"later")
    second = Engine()
    second.recover(log + flushed_units(first) + [ERASED])
    assert second.last_commit == 50
    assert all(second.lookup(crc32c(key)).hit for key in all_keys(31, 20, b"later"))
    assert index_snapshot(second, old_keys) == after_first


def test_commit_ending_in_cut_beat_stands():
    engine = fresh(5)
    engine.host_batch(encode_batch(1, [(b"k" * 64, bytes(2048))]))
    engine.host_batch(encode_batch(2, [(b"four", bytes(1944))]))
    assert engine.sequence == 6 and engine.word == 3
    engine.host_batch(encode_batch(3, [(b"after", b"x" * 40)]))
    units = flushed_units(engine)
    assert (unit_words(units[1])[2] >> 24) & 0xF == COMMIT

    # word 0 of batch 2's COMMIT is word 1023 of unit 5, word 1 is in beat 0 of unit 6
    rebuilt = Engine()
    report = rebuilt.recover([units[0], cut(units[1], 0), ERASED])
    assert rebuilt.last_commit == 2 and report.batches_committed == 2
    assert rebuilt.lookup(crc32c(b"four")).hit
    assert not rebuilt.lookup(crc32c(b"after")).hit
    assert rebuilt.durable == (6 << 10) | 3
    assert rebuilt.unit[0] == 7


def test_commit_ending_in_cut_beat_mid_unit_stands():
    engine = fresh(0)
    for batch_id in range(1, 15):
        run_batches(engine, batch_id, 1)
    assert engine.sequence == 1
    commit_end = engine.word
    run_batches(engine, 15, 2)
    units = flushed_units(engine)
    assert len(units) == 2

    rebuilt = Engine()
    rebuilt.recover([units[0], cut(units[1], (commit_end - 1) // 4), ERASED])
    assert rebuilt.last_commit == 14
    assert all(rebuilt.lookup(crc32c(b"key-%d-0" % batch_id)).hit for batch_id in range(1, 15))
    assert not rebuilt.lookup(crc32c(b"key-15-0")).hit


def put_record(key, value):
    return [crc32c(key), len(key) | len(value) << 8 | PUT << 24] + words_of(key) + words_of(value)


def log_unit(sequence, first_record, records):
    words = [sequence, first_record | UNIT_MAGIC << 16] + records
    return bytes_of(words + [0] * (1024 - len(words)))


@pytest.mark.parametrize("covers_first", [True, False])
def test_pad_inside_open_batch_keeps_batch_crc(covers_first):
    first_put = put_record(b"zero", b"v0")
    put_one, put_two = put_record(b"K1", b"one"), put_record(b"K2", b"two")
    commit_one = [crc32c(bytes_of(first_put)), 1 | 1 << 16 | COMMIT << 24]

    # PUT K1 then a PAD in unit 3, PUT K2 and its COMMIT in unit 4
    crc = crc32c(bytes_of(put_one)) if covers_first else 0
    crc = crc32c(bytes_of(put_two), crc)
    commit_two = [crc, 2 | (2 if covers_first else 1) << 16 | COMMIT << 24]
    units = [log_unit(3, 2, first_put + commit_one + put_one), log_unit(4, 2, put_two + commit_two), ERASED]

    rebuilt = Engine()
    report = rebuilt.recover(units)
    assert rebuilt.lookup(crc32c(b"zero")).hit
    if covers_first:
        assert report.batches_committed == 2 and not report.ended_bad
        assert rebuilt.lookup(crc32c(b"K1")).hit and rebuilt.lookup(crc32c(b"K2")).hit
    else:
        assert report.batches_committed == 1 and report.ended_bad
        assert not rebuilt.lookup(crc32c(b"K1")).hit and not rebuilt.lookup(crc32c(b"K2")).hit


def test_parsing_goes_on_after_a_65th_put():
    first_put = put_record(b"zero", b"v0")
    commit_one = [crc32c(bytes_of(first_put)), 1 | 1 << 16 | COMMIT << 24]
    too_many = [word for index in range(65) for word in put_record(b"x%02d" % index, b"")]

    # the RESTART names the first batch's COMMIT, and lies right after the 65th PUT
    after_commit = 3 << 10 | (2 + len(first_put) + len(commit_one))
    restart = [0, RESTART << 24, 1 << 31 | after_commit]
    last_put = put_record(b"K9", b"nine")
    commit_three = [crc32c(bytes_of(last_put)), 3 | 1 << 16 | COMMIT << 24]
    units = [log_unit(3, 2, first_put + commit_one + too_many + restart + last_put + commit_three), ERASED]

    rebuilt = Engine()
    report = rebuilt.recover(units)
    assert report.batches_committed == 2
    assert rebuilt.lookup(crc32c(b"K9")).hit and not rebuilt.lookup(crc32c(b"x00")).hit
