# Reference model tests

import glob
import json
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_vectors  # noqa: E402
import tcmux_model as model  # noqa: E402

CHECK_MESSAGE = b"123456789"


def message_bits(data, lsb_first=False):
    order = range(8) if lsb_first else range(7, -1, -1)
    return [(byte >> k) & 1 for byte in data for k in order]


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


# CRC attachment

def table_crc(data, length, poly):
    # Work on a register of at least 8 bits, so the byte table also covers CRC 8
    width = max(length, 8)
    shift = width - length
    top = 1 << (width - 1)
    table = []
    for byte in range(256):
        register = byte << (width - 8)
        for _ in range(8):
            register = (register << 1) ^ (poly << shift) if register & top else register << 1
        table.append(register & ((1 << width) - 1))
    register = 0
    for byte in data:
        register = ((register << 8) & ((1 << width) - 1)) ^ table[(register >> (width - 8)) ^ byte]
    return register >> shift


@pytest.mark.parametrize("length,poly", [(24, 0x800063), (16, 0x1021), (12, 0x80F), (8, 0x9B)])
def test_crc_matches_table_driven(length, poly):
    rng = random.Random(length)
    for size in list(range(0, 12)) + [63, 500]:
        data = bytes(rng.randrange(256) for _ in range(size))
        assert model.crc_remainder(message_bits(data), length) == table_crc(data, length, poly)


@pytest.mark.parametrize("length,lsb_first,sent_value", [
    (24, False, 0x4AF7C4),
    (16, False, 0xC38C),
    (12, False, 0xDAF),
    (8, True, 0x25),
])
def test_crc_catalogue_check_values(length, lsb_first, sent_value):
    # The catalogue values CRC-24/LTE-B 0x23EF52, CRC-16/XMODEM 0x31C3, CRC-12/UMTS 0xDAF (reflected
    # output) and CRC-8/WCDMA 0x25 (reflected input and output) are read here in the order sent.
    bits = message_bits(CHECK_MESSAGE, lsb_first)
    assert bits_value(model.crc_parity(bits, length)) == sent_value


@pytest.mark.parametrize("length", [8, 12, 16, 24])
def test_crc_sent_block_divides_after_reversal(length):
    rng = random.Random(100 + length)
    for size in (1, 7, 40, 333):
        data = [rng.randrange(2) for _ in range(size)]
        block = model.attach_crc(data, length)
        assert len(block) == size + length
        parity = block[size:]
        assert model.crc_remainder(data + parity[::-1], length) == 0


def test_crc_of_empty_block_is_zero():
    for length in (8, 12, 16, 24):
        assert model.attach_crc([], length) == [0] * length
    assert model.attach_crc([1, 0, 1], 0) == [1, 0, 1]


# Segmentation

@pytest.mark.parametrize("total,coding,expected", [
    (0, "conv12", (0, 0, 0)),
    (0, "turbo", (0, 0, 0)),
    (17, "turbo", (1, 40, 23)),
    (39, "turbo", (1, 40, 1)),
    (40, "turbo", (1, 40, 0)),
    (504, "conv13", (1, 504, 0)),
    (505, "conv12", (2, 253, 1)),
    (5114, "turbo", (1, 5114, 0)),
    (5115, "turbo", (2, 2558, 1)),
    (61785, "none", (1, 61785, 0)),
])
def test_segment_sizes(total, coding, expected):
    assert model.segment_sizes(total, coding) == expected


def test_filler_bits_lead_first_block():
    bits = [1] * 505
    blocks = model.segment(bits, "conv12")
    assert [len(block) for block in blocks] == [253, 253]
    assert blocks[0][0] == 0 and blocks[0][1:] == [1] * 252
    assert blocks[1] == [1] * 253


# Channel coding

@pytest.mark.parametrize("coding", ["conv12", "conv13"])
def test_conv_impulse_response_is_generator(coding):
    polys = model.CONV_POLY[coding]
    out = model.conv_encode([1], polys)
    assert len(out) == len(polys) * 9
    for j, poly in enumerate(polys):
        assert out[j::len(polys)] == [(poly >> (8 - k)) & 1 for k in range(9)]


def test_conv_generators_are_standard():
    assert model.CONV_POLY["conv12"] == (0o561, 0o753)
    assert model.CONV_POLY["conv13"] == (0o557, 0o663, 0o711)


@pytest.mark.parametrize("coding", ["conv12", "conv13", "turbo", "none"])
def test_coded_lengths_and_linearity(coding):
    rng = random.Random(coding)
    for size in (1, 40, 253, 504):
        a = [rng.randrange(2) for _ in range(size)]
        b = [rng.randrange(2) for _ in range(size)]
        ca = model.encode(a, coding)
        assert len(ca) == model.coded_length(size, coding)
        if coding != "turbo":
            both = model.encode([x ^ y for x, y in zip(a, b)], coding)
            assert both == [x ^ y for x, y in zip(ca, model.encode(b, coding))]
    assert model.coded_length(100, "conv12") == 216
    assert model.coded_length(100, "conv13") == 324
    assert model.coded_length(100, "turbo") == 312
    assert model.coded_length(100, "none") == 100


def rsc_by_division(bits):
    # Divide by g0 = 1 + D^2 + D^3, then multiply by g1 = 1 + D + D^3
    a = []
    for k, u in enumerate(bits):
        a.append(u ^ (a[k - 2] if k >= 2 else 0) ^ (a[k - 3] if k >= 3 else 0))
    return [a[k] ^ (a[k - 1] if k >= 1 else 0) ^ (a[k - 3] if k >= 3 else 0) for k in range(len(a))]


def test_turbo_order_and_termination():
    rng = random.Random(5)
    size = 57
    bits = [rng.randrange(2) for _ in range(size)]
    out = model.turbo_encode(bits)
    assert len(out) == 3 * size + 12
    assert out[0:3 * size:3] == bits
    assert out[1:3 * size:3] == rsc_by_division(bits)
    assert out[2:3 * size:3] == rsc_by_division(bits[::-1])

    # Feed each encoder its tail, so both registers must return to zero
    tail = out[3 * size:]
    for source, tail_bits in ((bits, tail[0:6:2]), (bits[::-1], tail[6:12:2])):
        full = rsc_by_division(source + tail_bits)
        assert full[size:] == [tail[1:6:2], tail[7:12:2]][source is not bits]
        a = []
        for k, u in enumerate(source + tail_bits):
            a.append(u ^ (a[k - 2] if k >= 2 else 0) ^ (a[k - 3] if k >= 3 else 0))
        assert a[-3:] == [0, 0, 0]


# Interleavers

def test_first_interleaver_against_matrix():
    standard = {1: [0], 2: [0, 1], 4: [0, 2, 1, 3], 8: [0, 4, 2, 6, 1, 5, 3, 7]}
    for frames, columns in standard.items():
        assert list(model.P1[frames]) == columns
        rows = 5
        tti = list(range(rows * frames))
        matrix = [tti[r * frames:(r + 1) * frames] for r in range(rows)]
        read = [matrix[r][columns[c]] for c in range(frames) for r in range(rows)]
        for n in range(frames):
            assert model.first_interleave_frame(tti, frames, n) == read[n * rows:(n + 1) * rows]


def test_second_interleaver_against_matrix():
    standard = [0, 20, 10, 5, 15, 25, 3, 13, 23, 8, 18, 28, 1, 11, 21,
                6, 16, 26, 4, 14, 24, 19, 9, 29, 12, 2, 7, 22, 27, 17]
    assert list(model.P2) == standard
    for bits in (150, 600, 9600):
        rows = bits // 30
        data = list(range(bits))
        matrix = [data[r * 30:(r + 1) * 30] for r in range(rows)]
        expected = [matrix[r][standard[c]] for c in range(30) for r in range(rows)]
        assert model.second_interleave(data) == expected


# Spreading factor selection

@pytest.mark.parametrize("rms,frame_bits,min_sf,dual,pl,expected", [
    ([1], [600], 0, False, 0, (600, 4, 1)),
    ([1], [601], 0, False, 128, (1200, 3, 1)),
    ([1], [10000], 0, True, 128, (9600, 0, 1)),
    ([1], [10000], 0, True, 255, (19200, 0, 2)),
    ([1], [10000], 0, False, 255, (9600, 0, 1)),
    ([1], [12800], 0, True, 192, (9600, 0, 1)),
    ([1], [10000], 1, True, 128, (4800, 1, 1)),
    ([2, 1], [100, 200], 4, False, 0, (600, 4, 1)),
    ([1], [400], 5, False, 200, (300, 5, 1)),
    ([1], [400], 5, False, 192, (300, 5, 1)),
    ([7], [0], 3, True, 0, (150, 6, 1)),
    ([100, 50], [8000, 3000], 0, True, 200, (19200, 0, 2)),
    ([100, 50], [8000, 3000], 0, True, 100, (9600, 0, 1)),
])
def test_format_selection(rms, frame_bits, min_sf, dual, pl, expected):
    fmt = model.select_format(rms, frame_bits, min_sf, dual, pl)
    assert (fmt.bits, fmt.sf_code, fmt.dpdchs) == expected


def test_rate_match_amounts_hand_worked():
    assert model.rate_match_amounts([2, 1], [100, 200], 600) == [200, 100]
    assert model.rate_match_amounts([100, 50], [8000, 3000], 9600) == [84, -1484]
    assert model.rate_match_amounts([3, 3], [0, 0], 150) == [0, 0]


# Rate matching

def test_conv_shift_tables_complete():
    for frames in (2, 4, 8):
        for n in range(1, 200):
            for delta in range(-n, 2 * n + 1):
                if delta:
                    table = model.conv_shift_table(n, delta, frames)
                    assert None not in table and min(table) >= 0


def test_turbo_shift_tables_complete():
    for frames in (1, 2, 4, 8):
        for x_bits in range(1, 150):
            for delta in range(1, x_bits + 1):
                for stream in (2, 3):
                    table = model.turbo_shift_table(x_bits, -delta, frames, stream)
                    assert None not in table and min(table) >= 0


def test_rate_match_counts():
    rng = random.Random(11)
    for _ in range(3000):
        frames = rng.choice([1, 2, 4, 8])
        number = rng.randrange(frames)
        n = rng.randrange(1, 400)
        coding = rng.choice(["conv12", "turbo", "none"])
        low = -(2 * (n // 3)) if coding == "turbo" else -n
        delta = rng.randrange(low, 3 * n)
        for _, pattern in model.frame_patterns(n, delta, coding, frames, number):
            assert 1 <= pattern.e_ini <= pattern.e_plus
        bits = [rng.randrange(2) for _ in range(n)]
        out = model.rate_match(bits, delta, coding, frames, number)
        assert len(out) == n + delta


def test_turbo_puncturing_keeps_systematic_bits():
    rng = random.Random(12)
    for _ in range(2000):
        frames = rng.choice([1, 2, 4, 8])
        number = rng.randrange(frames)
        n = rng.randrange(17, 600)
        delta = -rng.randrange(1, 2 * (n // 3) + 1)
        streams = model.turbo_streams(n, frames, number)
        out = model.rate_match(list(range(n)), delta, "turbo", frames, number)
        kept = set(out)
        assert out == sorted(out)
        assert all(k in kept for k in range(n) if streams[k] == 1)
        lost = [sum(1 for k in range(n) if streams[k] == s and k not in kept) for s in (2, 3)]
        assert lost == [-(delta // 2), (-delta) // 2]


def test_turbo_streams_follow_coded_order():
    for frames in (1, 2, 4, 8):
        for n in (17, 40, 41, 42, 300):
            tti = list(range(n * frames))
            for number in range(frames):
                positions = model.first_interleave_frame(tti, frames, number)
                streams = model.turbo_streams(n, frames, number)
                for k in range(3 * (n // 3)):
                    assert streams[k] == positions[k] % 3 + 1
                assert all(s == 1 for s in streams[3 * (n // 3):])


def test_pattern_hand_worked():
    pattern = model.conv_pattern(10, -3, 1, 0)
    assert (pattern.e_ini, pattern.e_plus, pattern.e_minus) == (1, 20, 6)
    assert model.run_pattern(list(range(10)), pattern) == [1, 2, 4, 5, 7, 8, 9]
    pattern = model.conv_pattern(4, 2, 1, 0)
    assert model.run_pattern([0, 1, 2, 3], pattern) == [0, 0, 1, 2, 2, 3]


# Cases and vectors

# A folder of cases given to the testbench with +cases holds them one level down
def case_dirs():
    files = glob.glob(os.path.join(ROOT, "tests", "cases", "*", "case.json"))
    files += glob.glob(os.path.join(ROOT, "tests", "cases", "*", "*", "case.json"))
    return sorted(os.path.dirname(path) + os.sep for path in files)


def case_name(case_dir):
    return os.path.relpath(case_dir, os.path.join(ROOT, "tests", "cases"))


def test_cases_present():
    names = {case_name(d) for d in case_dirs()}
    assert {"basic_10ms", "worst_repeat", "punct_turbo", "turbo_starts/turbo", "turbo_starts/boundary"} <= names


@pytest.mark.parametrize("case_dir", case_dirs(), ids=case_name)
def test_committed_vectors_match_generation(case_dir):
    _, texts = gen_vectors.render(case_dir)
    for name, text in texts.items():
        with open(os.path.join(case_dir, name)) as handle:
            assert handle.read() == text, f"{name} differs from a fresh generation"


def test_worst_repeat_fills_two_dpdchs():
    result = model.run(model.Case.load(os.path.join(ROOT, "tests", "cases", "worst_repeat", "case.json")))
    full = [f for f in result.frames if f.format.bits == 19200]
    assert full and all(f.format.dpdchs == 2 and f.input_bits < 19200 for f in full)
    assert all(len(f.pairs) == 600 for f in full)


@pytest.mark.parametrize("name", ["basic_10ms", "worst_repeat", "punct_turbo"])
def test_spreader_words_carry_frame(name):
    result = model.run(model.Case.load(os.path.join(ROOT, "tests", "cases", name, "case.json")))
    for frame in result.frames:
        fmt = frame.format
        size = fmt.bits // fmt.dpdchs
        rows = size // 30
        assert len(frame.pairs) == -(-size // 16)
        for p in range(2):
            words = [pair[p] for pair in frame.pairs]
            bits = model.unpack_bits(words, 16, 16 * len(words))
            if p >= fmt.dpdchs:
                assert not any(bits)
                continue
            assert not any(bits[size:])
            read = bits[:size]
            written = [0] * size
            for c, column in enumerate(model.P2):
                for r in range(rows):
                    written[r * 30 + column] = read[c * rows + r]
            assert written == frame.multiplexed[p * size:(p + 1) * size]


def base_case():
    return {
        "description": "test",
        "ctrl": {"min_sf": 0, "dual": True, "pl": 200},
        "channels": [{"tti_ms": 10, "crc": 16, "coding": "conv12", "rm": 1, "base": 0}],
        "tfc": [[[1, 100]]],
        "frames": [{"cfn": 0, "tfci": 0}],
        "seed": 1,
    }


@pytest.mark.parametrize("change,message", [
    (lambda c: c["channels"][0].update(base=1020), "passes the end of the bank"),
    (lambda c: c["channels"].append(dict(c["channels"][0], base=5)) or c["tfc"][0].append([1, 100]),
     "overlap"),
    (lambda c: c["tfc"][0][0].__setitem__(0, 15) or c["tfc"][0][0].__setitem__(1, 4095),
     "code blocks"),
    (lambda c: c["frames"].__setitem__(0, {"cfn": 1, "tfci": 0})
     or c["channels"][0].update(tti_ms=20), "does not start"),
    (lambda c: c["frames"].append({"cfn": 2, "tfci": 0}), "does not follow"),
    (lambda c: c["ctrl"].update(pl=0, min_sf=6) or c["channels"][0].update(coding="turbo")
     or c["tfc"][0].__setitem__(0, [1, 1000]), "turbo parity"),
    (lambda c: c["channels"][0].update(rm=0), "rm"),
])
def test_bad_cases_rejected(change, message):
    spec = json.loads(json.dumps(base_case()))
    change(spec)
    with pytest.raises(model.CaseError, match=message):
        model.run(model.Case(spec))
