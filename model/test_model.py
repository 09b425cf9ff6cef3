import os
import random
import sys

import lz4.block
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
sys.path.insert(0, HERE)
sys.path.insert(0, CASES)

import lzhc_model as model  # noqa: E402
import gen_workload  # noqa: E402

SETS = {name: (blocks, depth) for name, blocks, depth in gen_workload.make_sets()}
ALL_BLOCKS = [(name, index, block, depth)
              for name, (blocks, depth) in SETS.items()
              for index, (kind, block) in enumerate(blocks)]


def block_id(entry):
    return "{}-{}".format(entry[0], entry[1])


# HASH

@pytest.mark.parametrize("key_bytes, key, index, check", [
    (b"\x00\x00\x00\x00", 0x00000, 0, 0),
    (b"\x00\x00\x00\x01", 0x00001, 485, 2),
    (b"\x01\x00\x00\x00", 0x01000, 768, 3),
    (b"abcd", 0x67454, 50, 0),
    (b"\xff\xff\xff\xff", 0xF000F, 121, 1),
])
def test_hash(key_bytes, key, index, check):
    assert model.hash_key(key_bytes, 0) == key
    assert model.hash_index(key) == index
    assert model.check_bits(key) == check


# CHECK BITS

@pytest.mark.parametrize("entry", ALL_BLOCKS, ids=block_id)
def test_link_check_is_the_target_check(entry):
    name, index, block, depth = entry
    links = model.build_links(block)
    for p, link in enumerate(links):
        assert 0 <= model.link_word(links, p) < 1 << 15
        if link.dist:
            target = p - link.dist
            assert link.check == model.check_bits(model.hash_key(block, target))
        else:
            assert link == model.NO_LINK


@pytest.mark.parametrize("entry", ALL_BLOCKS, ids=block_id)
def test_check_skip_changes_no_result(entry):
    name, index, block, depth = entry
    links = model.build_links(block)
    for p in range(model.LAST_MATCH_START + 1):
        for candidate, compared in model.compared_candidates(block, links, p, depth):
            if not compared:
                assert model.match_length(block, candidate, p) < model.MIN_MATCH, (p, candidate)
        assert model.search(block, links, p, depth, True) == model.search(block, links, p, depth)


# INDEPENDENT DECODE

@pytest.mark.parametrize("entry", ALL_BLOCKS, ids=block_id)
def test_decompress(entry):
    name, index, block, depth = entry
    result = model.BlockResult(block, depth)
    decoded = lz4.block.decompress(result.compressed, uncompressed_size=model.N)
    assert decoded == block


@pytest.mark.parametrize("entry", ALL_BLOCKS, ids=block_id)
def test_end_rules(entry):
    name, index, block, depth = entry
    sequences = model.parse(block, depth)
    position = 0

    assert sum(s.end for s in sequences) == 1 and sequences[-1].end == 1
    for sequence in sequences[:-1]:
        position += sequence.literal_length
        assert sequence.match_length >= model.MIN_MATCH
        assert position <= model.N - 12
        assert 1 <= sequence.offset <= min(position, 4095)
        position += sequence.match_length
    assert sequences[-1].match_length == 0 and sequences[-1].offset == 0
    assert sequences[-1].literal_length >= model.LAST_LITERALS
    assert position + sequences[-1].literal_length == model.N


# SPECIAL BLOCKS

def test_zero_block():
    result = model.BlockResult(bytes(model.N))
    assert result.sequences == [
        model.Sequence(1, model.N - 6, 1, 0),
        model.Sequence(5, 0, 0, 1),
    ]
    assert len(result.compressed) == 26
    assert not result.raw


def test_incompressible_block():
    block = random.Random(7).randbytes(model.N)
    result = model.BlockResult(block)
    assert result.sequences == [model.Sequence(model.N, 0, 0, 1)]
    assert len(result.compressed) == 4114
    assert result.raw
    assert len(result.beats) == model.BLOCK_BEATS
    assert all(beat.raw and beat.count == 16 for beat in result.beats)
    assert b"".join(beat.data for beat in result.beats) == block


def test_short_block_is_raw():
    data = bytes(range(48))
    beats = model.block_beats(data)
    assert [(b.first, b.last, b.raw, b.count) for b in beats] == [
        (1, 0, 1, 16), (0, 0, 1, 16), (0, 1, 1, 16)]


def test_has_pred_saves_the_last_read():
    block = bytearray(model.N)
    block[100:104] = block[10:14] = block[500:504] = b"wxyz"
    links = model.build_links(bytes(block))
    assert model.walk(links, 500, 8) == [100, 10]
    check = model.check_bits(model.hash_key(b"wxyz", 0))
    assert links[500] == model.Link(400, 1, check)
    assert links[100] == model.Link(90, 0, check)


def test_tie_takes_nearest():
    block = bytearray(random.Random(4).randbytes(model.N))
    block[200:206] = block[1000:1006] = block[2000:2006] = b"ABCDEF"
    result = model.Parser(bytes(block))
    assert result.match(2000) == model.Match(6, 1000)


# OUTPUT BEATS

@pytest.mark.parametrize("entry", ALL_BLOCKS, ids=block_id)
def test_beats(entry):
    name, index, block, depth = entry
    result = model.BlockResult(block, depth)
    beats = result.beats
    assert beats[0].first and beats[-1].last
    assert sum(b.first for b in beats) == 1 and sum(b.last for b in beats) == 1
    assert all(b.count == 16 for b in beats[:-1])
    assert all(b.raw == result.raw for b in beats)
    last = beats[-1]
    assert last.data[last.count:] == bytes(16 - last.count)
    payload = b"".join(b.data[:b.count] for b in beats)
    if result.raw:
        assert payload == block
    else:
        assert len(payload) < 4096
        assert lz4.block.decompress(payload, uncompressed_size=model.N) == block


# COMMITTED CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("name", sorted(SETS))
def test_case_files(name):
    blocks, depth = SETS[name]
    inputs = read_hex(os.path.join(CASES, name + "_in.hex"))
    index = read_hex(os.path.join(CASES, name + "_idx.hex"))
    sequences = read_hex(os.path.join(CASES, name + "_seq.hex"))
    outputs = read_hex(os.path.join(CASES, name + "_out.hex"))
    assert len(index) == len(blocks)

    for number, entry in enumerate(index):
        in_first, in_count = entry >> 80, (entry >> 64) & 0xFFFF
        seq_first, seq_count = (entry >> 48) & 0xFFFF, (entry >> 32) & 0xFFFF
        out_first, out_count = (entry >> 16) & 0xFFFF, entry & 0xFFFF

        block = b"".join(inputs[in_first + i].to_bytes(16, "little") for i in range(in_count))
        assert block == blocks[number][1]

        expected = model.BlockResult(block, depth)
        fields = [((s >> 40) & 0xF, (s >> 24) & 0xFFFF, (s >> 12) & 0xFFF, s & 0xFFF)
                  for s in sequences[seq_first:seq_first + seq_count]]
        assert fields == [(s.end, s.literal_length, s.match_length, s.offset)
                          for s in expected.sequences]

        payload = b""
        for i, beat in enumerate(outputs[out_first:out_first + out_count]):
            first, last, raw = beat >> 135, (beat >> 134) & 1, (beat >> 133) & 1
            count = (beat >> 128) & 0x1F
            data = (beat & ((1 << 128) - 1)).to_bytes(16, "little")
            assert (first, last, raw) == (int(i == 0), int(i == out_count - 1), int(expected.raw))
            assert data[count:] == bytes(16 - count)
            payload += data[:count]
        if expected.raw:
            assert payload == block
        else:
            assert lz4.block.decompress(payload, uncompressed_size=model.N) == block
