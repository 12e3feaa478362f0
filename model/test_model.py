#!/usr/bin/env python3
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tile_model import (CHUNKS, CONTEXTS, INITIAL, LANES, SLOTS, BitReader, CodeError, Engine,
                        GroupState, TimingDependent, chunk_header, config_words, context,
                        decode_chunk, encode_chunk, golomb_code, golomb_k, group_word, header,
                        map_error, median_predict, neighbours, pack_bits, pack_stats, read_code,
                        special_mapping, status_word, tile_beats, unmap_error, unpack_stats, update)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# CODE

def test_quantization_thresholds():
    expected = {-255: -4, -21: -4, -20: -3, -7: -3, -6: -2, -3: -2, -2: -1, -1: -1, 0: 0,
                1: 1, 2: 1, 3: 2, 6: 2, 7: 3, 20: 3, 21: 4, 255: 4}
    for d, q in expected.items():
        # Rd - Rb = d with the other two gradients zero gives index 81 |q|
        index, sign = context(100, 100, 100, 100 + d)
        assert index == 81 * abs(q), (d, index)
        assert sign == (-1 if q < 0 else 1), (d, sign)


def test_context_sign_merge():
    # D1 = 0, D2 = -1, D3 = 11: (0, -1, 3) becomes (0, 1, -3), index 6
    assert context(90, 100, 101, 100) == (6, -1)
    assert context(100, 100, 100, 100) == (0, 1)
    assert context(0, 0, 30, 0) == (9 * 4 - 4, -1)

    indices = set()
    for d1 in (-30, -10, -5, -1, 0, 1, 5, 10, 30):
        for d2 in (-30, -10, -5, -1, 0, 1, 5, 10, 30):
            for d3 in (-30, -10, -5, -1, 0, 1, 5, 10, 30):
                rc = 100
                rb = rc + d2
                rd = rb + d1
                ra = rc - d3
                index, _ = context(ra, rb, rc, rd)
                indices.add(index)
    assert indices == set(range(CONTEXTS))


def test_median_predictor():
    assert median_predict(10, 20, 25) == 10
    assert median_predict(10, 20, 5) == 20
    assert median_predict(10, 20, 15) == 15
    assert median_predict(30, 20, 22) == 28


def test_k():
    cases = [((4, 1), 2), ((4, 2), 1), ((4, 4), 0), ((5, 4), 1), ((8, 4), 1), ((9, 4), 2),
             ((128, 1), 7), ((129, 1), 7), ((1000, 1), 7), ((0, 1), 0), ((4095, 32), 7)]
    for (a, n), k in cases:
        assert golomb_k(a, n) == k, (a, n)


def test_special_mapping():
    assert special_mapping(0, -1, 2)
    assert not special_mapping(0, -1, 3)
    assert not special_mapping(1, -5, 2)
    assert special_mapping(0, -16, 32)

    special = {0: 1, -1: 0, 1: 3, -2: 2, 127: 255, -128: 254}
    normal = {0: 0, -1: 1, 1: 2, -2: 3, 127: 254, -128: 255}
    for errval, m in special.items():
        assert map_error(errval, True) == m, errval
        assert unmap_error(m, True) == errval, m
    for errval, m in normal.items():
        assert map_error(errval, False) == m, errval
        assert unmap_error(m, False) == errval, m
    for m in range(256):
        for flag in (False, True):
            assert map_error(unmap_error(m, flag), flag) == m


def test_reset_halving_negative_b():
    # B = -7 at N = 32 halves to -4, where truncation toward zero would give -3
    assert update((100, -4, 0, 32), -3) == (51, -4, 0, 17)
    assert update((100, -7, 5, 32), 0) == (50, -4, 5, 17)
    assert update((101, 0, 0, 32), 3) == (52, -16, 1, 17)


def test_bias_correction():
    assert update((10, -2, 3, 4), -5) == (15, -2, 2, 5)
    assert update((10, -30, -128, 5), -20) == (30, -5, -128, 6)
    assert update((10, 0, 127, 5), 20) == (30, 0, 127, 6)
    assert update((10, 0, 2, 5), 20) == (30, 0, 3, 6)
    assert update((10, -1, 2, 5), 0) == (10, -1, 2, 6)
    assert update(INITIAL, 1) == (5, -1, 1, 2)


def test_stats_word():
    word = pack_stats((4095, -31, -128, 32))
    assert word == 4095 | 33 << 13 | 128 << 19 | 31 << 27
    for stats in [INITIAL, (0, 0, 0, 1), (8191, 31, 127, 32), (17, -5, -1, 9)]:
        assert unpack_stats(pack_stats(stats)) == stats


def test_edge_neighbours():
    tile = [16 * r + c + 1 for r in range(16) for c in range(16)]
    assert neighbours(tile, 0, 0) == (0, 0, 0, 0)
    assert neighbours(tile, 0, 5) == (5, 0, 0, 0)
    assert neighbours(tile, 1, 0) == (1, 1, 0, 2)
    assert neighbours(tile, 2, 0) == (17, 17, 1, 18)
    assert neighbours(tile, 3, 15) == (63, 48, 47, 48)
    assert neighbours(tile, 5, 7) == (87, 72, 71, 73)


def test_golomb_codes():
    assert golomb_code(0, 0) == (1, 1)
    assert golomb_code(5, 1) == (3, 4)
    assert golomb_code(6, 1) == (0x106, 12)
    assert golomb_code(255, 7) == (0xFF, 9)
    assert golomb_code(11, 2) == (0b111, 5)
    assert golomb_code(12, 2) == (0x10C, 12)


def read(bits, k):
    words, _ = pack_bits([(int(bits, 2), len(bits))])
    return read_code(BitReader(words), k)


def test_decoder_codes():
    assert read("0011", 1) == 5
    assert read("000100000110", 1) == 6
    assert read("011111111", 7) == 255
    assert read("000111111111", 0) == 255


def test_decoder_code_errors():
    for bits, k, reason in [("0000", 3, "four leading zeros"), ("0011111111", 7, "M above 255"),
                            ("0010000000", 7, "M above 255")]:
        try:
            read(bits, k)
        except CodeError as fault:
            assert str(fault) == reason, bits
        else:
            raise AssertionError("no error for " + bits)

    state = GroupState()
    assert decode_chunk(state, [0b0011]) == (0, "four leading zeros")
    assert state.slot == 32
    assert all(value == 0 for tile in state.tiles for value in tile[:8])


def test_code_error_rest_of_chunk():
    # Five escape codes of M = 0 take 60 bits, and the sixth code needs 8 bits after its 0001
    state = GroupState()
    words, _ = pack_bits([(0x100, 12)] * 5 + [(1, 4)])
    error = decode_chunk(state, words)
    assert error == (5, "code runs past the chunk")
    assert state.slot == 32
    assert [entry[2] for entry in state.trace[:8]] == [2, 2, 2, 2, 1, 1, 1, 1]


def test_sharing_visibility():
    state = GroupState()
    state.slot = 8
    w3, w4, w5, w6, w7 = [(4 + i, 0, 0, 2 + i) for i in range(5)]
    state.writes.extend([(3, 0, w3), (4, 0, w4), (5, 7, w5), (6, 0, w6), (7, 0, w7)])
    slot = state.begin()
    assert slot.context == 0
    assert slot.stats == w4
    assert state.stats[7] == INITIAL
    assert [entry[0] for entry in state.writes] == [5, 6, 7]


def test_sharing_chains():
    # All-zero tiles stay in context 0, so the N read by slot n counts its own chain only
    state = GroupState()
    tiles = [[0] * 256 for _ in range(4)]
    words, length = encode_chunk(state, tiles)
    reads = [entry[3][3] for entry in state.trace]
    assert reads == [1 + n // 4 for n in range(32)]
    assert length == 4 * 3 + 8 * 2 + 20 * 1

    other = GroupState(lag=1)
    encode_chunk(other, tiles)
    assert [entry[3][3] for entry in other.trace][:6] == [1, 2, 3, 4, 5, 6]


def test_round_trip():
    rng = random.Random(11)
    bits = []
    for trial in range(48):
        kind = trial % 6
        tiles = []
        for _ in range(4):
            if kind == 0:
                tile = [rng.randrange(256) for _ in range(256)]
            elif kind == 1:
                tile = [(r * rng.randrange(1, 9) + c * 3 + rng.randrange(5)) % 256
                        for r in range(16) for c in range(16)]
            elif kind == 2:
                tile = [rng.randrange(256)] * 256
            elif kind == 3:
                tile = [min(255, max(0, 128 + int(rng.gauss(0, rng.choice((2, 10, 40)))))) for _ in range(256)]
            elif kind == 4:
                tile = [rng.choice((0, 255)) for _ in range(256)]
            else:
                tile = [(r * 17 + c * 29) % 256 for r in range(16) for c in range(16)]
            tiles.append(tile)
        encoder = GroupState()
        decoder = GroupState()
        total = 0
        for _ in range(CHUNKS):
            words, length = encode_chunk(encoder, tiles)
            assert 1 <= len(words) <= 6
            total += length
            assert decode_chunk(decoder, words) is None
        assert decoder.tiles == tiles, trial
        assert decoder.stats == encoder.stats
        assert max(entry[2] for entry in decoder.trace) <= 7
        assert all(entry[4][0] < 128 * entry[4][3] for entry in decoder.trace)
        bits.append(total)
    assert min(bits) >= SLOTS


# PLACEMENT

def test_placement_rotations():
    pixels = list(range(256))
    beats = tile_beats(pixels, 1, 8, 2, 4, 0, 1000, 50)
    assert beats[0] == (0, 0, 1000 + 64 * 50 + 2, 0x8090A0B0C0D0E0F0)
    assert beats[4] == (0, 0, 1000 + 64 * 50 + 3, 0x0010203040506070)
    assert beats[1][2] == 1000 + 65 * 50 + 2
    assert beats[8][2] == 1000 + 68 * 50 + 2
    assert [beat[1] for beat in beats] == [0] * 31 + [1]

    beats = tile_beats(pixels, 2, 5, 2, 4, 1, 0, 10)
    assert beats[0] == (0, 0, 0, 0xF8F9FAFBFCFDFEFF)

    beats = tile_beats(pixels, 3, 5, 1, 0, 0, 7, 3)
    assert beats[0] == (0, 0, 7 + 64 * 3, 0x7F6F5F4F3F2F1F0F)

    beats = tile_beats(pixels, 0, 4, 1, 1, 0, (1 << 24) - 2, 4)
    assert beats[0] == (0, 0, 0, 0x0706050403020100)
    assert beats[4] == (0, 0, 1, 0x0F0E0D0C0B0A0908)
    assert beats[1][2] == 4


# ENGINE

def feed(engine, packets):
    for words in packets:
        for i, data in enumerate(words):
            engine.feed(data, i == len(words) - 1)


def test_status_reply_and_errors():
    engine = Engine()
    feed(engine, [[header(9, 1), status_word(1)], [status_word(0x3C)]])
    assert engine.error
    assert engine.beats() == [(1, 1, 0, 0x3C | LANES << 8)]

    engine = Engine()
    feed(engine, [[status_word(0x11)]])
    try:
        feed(engine, [[status_word(0x22)]])
    except TimingDependent:
        pass
    else:
        raise AssertionError("a second request with nothing ahead of the first is not certain")


def test_engine_group_and_config():
    engine = Engine()
    feed(engine, [config_words(1, 3, 2, [(16, 8), (32, 8), (48, 8), (64, 8)])])
    assert (engine.rotation, engine.width, engine.height, engine.base[2]) == (1, 3, 2, 48)
    feed(engine, [[group_word(0, 2, 1, 1)]])
    feed(engine, [[status_word(5)]])
    feed(engine, [[config_words(0, 0, 0, [])[0], 99]])
    assert engine.error and engine.base[0] == 99 and engine.base[1] == 32

    state = GroupState()
    tiles = [[0] * 256 for _ in range(4)]
    for _ in range(CHUNKS):
        words, _ = encode_chunk(state, tiles)
        feed(engine, [[chunk_header(0, len(words))] + words])
    beats = engine.beats()
    assert len(beats) == 2 * 32 + 1
    assert beats[0][2] == 48 + 16 * 8 + 0
    assert beats[-1] == (1, 1, 0, 5 | LANES << 8 | 1 << 16)
    assert all(beat[3] == 0 for beat in beats[:-1])


def test_engine_discards():
    engine = Engine()

    def parse_faults():
        return [reason for _, reason in engine.faults if not reason.startswith("code")]

    feed(engine, [[group_word(1, 0, 0, 0)], [chunk_header(1, 1), (1 << 64) - 1]])
    assert engine.open[1].chunks == 1 and parse_faults() == []

    for data, last in [(chunk_header(1, 1), 0), ((1 << 64) - 1, 0), (status_word(4), 1)]:
        engine.feed(data, last)
    assert parse_faults() == ["no in_last"] and engine.open[1].chunks == 2
    assert engine.last_status is None

    engine.feed(chunk_header(1, 3), 0)
    engine.feed((1 << 64) - 1, 1)
    assert parse_faults()[-1] == "early in_last" and engine.open[1].chunks == 3

    feed(engine, [[chunk_header(2, 1), status_word(1)]])
    assert parse_faults()[-1] == "chunk with no open group"
    feed(engine, [[group_word(1, 3, 9, 9)]])
    assert parse_faults()[-1] == "group start to an open lane" and engine.open[1].tx == 0
    feed(engine, [[group_word(LANES, 0, 0, 0)]])
    assert parse_faults()[-1] == "lane"
    feed(engine, [[header(2, 0) | 6, 0]])
    assert parse_faults()[-1] == "no in_last"
    assert engine.last_status.tag == 6 and engine.last_status.groups == 1
    assert len(parse_faults()) == 6


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:] if line]


def test_cases_reproducible():
    import gen_cases
    for name in ("small", "share", "zeros"):
        stream, _ = getattr(gen_cases, "case_" + name)()
        words = read_hex(os.path.join(ROOT, "tests", "cases", name, "input.hex"))
        assert words == [idle << 72 | last << 64 | data for idle, last, data in stream.words], name


def test_lane_bound():
    import gen_cases
    stream, _ = gen_cases.case_lane_ahead()
    gen_cases.check_bound([(data, last) for _, last, data in stream.words], LANES)

    # The order seen to stop the block fails at the first chunk of lane 1's third group
    stream, _ = gen_cases.case_past_bound()
    headers = [number for number, word in enumerate(stream.words) if number == 0 or stream.words[number - 1][1]]
    third = [number for number in headers if stream.words[number][2] >> 60 == 3][3]
    first_chunk = next(number for number in headers if number > third)
    end = next(number for number in range(first_chunk, len(stream.words)) if stream.words[number][1])
    try:
        gen_cases.check_bound([(data, last) for _, last, data in stream.words], LANES)
    except AssertionError as fault:
        assert str(fault).startswith("order past the bound at word %d: lane 1 is sent a chunk of its "
                                     "group start 3 since group 0 opened on lane 0" % (end + 1)), str(fault)
    else:
        raise AssertionError("the order seen to stop the block passes the bound check")


def test_case_files():
    folders = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*", "")))
    assert len(folders) >= 20, "cases missing, run model/gen_cases.py"
    for folder in folders:
        words = read_hex(os.path.join(folder, "input.hex"))
        expect = read_hex(os.path.join(folder, "expect.hex"))
        meta = read_hex(os.path.join(folder, "meta.hex"))
        engine = Engine()
        for word in words:
            assert word >> 65 & 0x7F == 0
            engine.feed(word & ((1 << 64) - 1), word >> 64 & 1)
        beats = [status << 89 | last << 88 | addr << 64 | data for status, last, addr, data in engine.beats()]
        assert beats == expect, folder
        pixel_beats = sum(1 for beat in beats if not beat >> 89 & 1)
        assert meta == [len(words), len(beats), int(engine.error), pixel_beats, LANES, 0, 0, 0], folder


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = []
    for name, test in tests:
        try:
            test()
        except Exception as fault:
            failed.append(name)
            print("FAIL %s: %s: %s" % (name, type(fault).__name__, fault))
        else:
            print("pass %s" % name)
    print("%d passed, %d failed" % (len(tests) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
