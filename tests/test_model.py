# Reference model tests

import fractions
import math
import os
import random
import struct
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))

import gen_cases  # noqa: E402
import tfu_model  # noqa: E402

CASE_FILE = os.path.join(REPOSITORY, "tests", "cases", "quad_cases.hex")

# k and mode of each case, as the case list documents them
CASE_SHAPES = [
    (1, 0), (1, 1), (2, 1), (3, 1), (1, 1), (5, 1), (5, 1), (5, 0), (16, 0), (16, 1),
    (31, 1), (31, 0), (31, 1), (31, 1), (2, 1), (7, 1), (2, 1), (4, 0), (8, 1), (12, 0),
    (17, 1), (24, 1), (31, 1), (31, 1), (31, 1), (31, 1), (16, 1), (31, 0), (0, 1), (2, 1),
] + [(k, 0) for k in [2, 3, 6, 7, 8, 9, 10, 11, 13, 14, 15] + list(range(17, 31))]


# Helpers

def fp16_value(bits):
    return struct.unpack("<e", struct.pack("<H", bits))[0]


def channel_bits(word, channel):
    return (word >> (16 * channel)) & 0xFFFF


def window_of(texels):
    """Return a 32x32 window of zeros with the given {(x, y): texel} entries."""
    window = [[0] * 32 for y in range(32)]
    for (x, y), texel in texels.items():
        window[y][x] = texel
    return window


def grey(value):
    return value * 0x01010101


def table_misses(table):
    """Return the indices whose entry differs from round(2^22 / (257 + 2i)), halves up."""
    misses = []
    for index in range(128):
        exact = fractions.Fraction(1 << 22, 257 + 2 * index)
        if table(index) != math.floor(exact + fractions.Fraction(1, 2)):
            misses.append(index)
    return misses


def reciprocal_worst_error():
    """Return the largest relative error of y against 2^42 / wn over every normalized wn."""
    worst = 0.0
    for normalized in range(1 << 20, 1 << 21):
        scale, exponent = tfu_model.reciprocal(normalized)
        error = abs(scale * normalized - (1 << 42)) / (1 << 42)
        worst = max(worst, error)
    return worst


def division_samples(seed):
    """Yield (S, W) pairs that cover every table index, every exponent and both signs."""
    rng = random.Random(seed)
    for index in range(128):
        for exponent in range(21):
            for repeat in range(12):
                normalized = (128 + index) << 13 | rng.getrandbits(13)
                magnitude = normalized >> (20 - exponent)
                weight_sum = magnitude if rng.random() < 0.7 else -magnitude
                quotient = 2 ** rng.uniform(-26, 17)
                channel_sum = int(quotient * magnitude)
                if abs(channel_sum) >= 1 << 29:
                    channel_sum = rng.randint(-(1 << 29), (1 << 29) - 1)
                if rng.random() < 0.5:
                    channel_sum = -channel_sum
                yield channel_sum, weight_sum


def compare_with_division(samples):
    """Return (compared, differing by one unit, further off) against exactly rounded S / W."""
    compared = 0
    one_unit = 0
    further = []
    for channel_sum, weight_sum in samples:
        model = tfu_model.normalize(channel_sum, weight_sum)
        negative = (channel_sum < 0) != (weight_sum < 0)
        exact = tfu_model.fp16_from_fraction(abs(channel_sum), abs(weight_sum), negative)
        assert model & 0x8000 == exact & 0x8000
        distance = abs((model & 0x7FFF) - (exact & 0x7FFF))
        compared += 1
        if distance == 1:
            one_unit += 1
        if distance > 1:
            further.append((channel_sum, weight_sum, model, exact))
    return compared, one_unit, further


def read_case_file(path):
    with open(path) as case_file:
        return [int(line, 16) for line in case_file.read().split("\n") if line and not line.startswith("//")]


def file_cases(words):
    """Split the words into cases up to the zero word 0."""
    cases = []
    start = 0
    while words[start] != 0:
        cases.append(words[start:start + gen_cases.CASE_WORDS])
        start += gen_cases.CASE_WORDS
    return cases


def case_misses(words, taps=tfu_model.TAPS):
    """Recompute each case from its own window and weight image, and list the words that differ."""
    misses = []
    for index, case in enumerate(file_cases(words)):
        ksize = case[0] & 0x1F
        mode = (case[0] >> 8) & 1
        wbase = (case[0] >> 16) & 0xFF
        window = [[0] * 32 for y in range(32)]
        for y in range(32):
            for pair in range(16):
                word = case[gen_cases.WINDOW_WORD + 16 * y + pair]
                window[y][2 * pair] = word & 0xFFFFFFFF
                window[y][2 * pair + 1] = word >> 32
        memory = case[gen_cases.MEMORY_WORD:gen_cases.MEMORY_WORD + 256]
        quad = tfu_model.filter_quad(window, ksize, mode, memory, wbase, taps)

        expected = [0] * 14
        expected[1:5] = quad.words
        for pixel, sums in enumerate(quad.sums):
            fields = [sum_value & ((1 << 30) - 1) for sum_value in sums]
            expected[5 + 2 * pixel] = fields[0] | fields[1] << 30
            expected[6 + 2 * pixel] = fields[2] | fields[3] << 30
        expected[13] = (quad.weight_sum & ((1 << 22) - 1)) | int(quad.zero_sum) << 32
        for offset in range(1, 14):
            if case[offset] != expected[offset]:
                misses.append((index, offset))
        for offset in list(range(14, 16)) + list(range(784, 1024)):
            if case[offset] != 0:
                misses.append((index, offset))
    return misses


# Reciprocal table

def test_table_endpoints():
    assert tfu_model.reciprocal_table(0) == 16320
    assert tfu_model.reciprocal_table(127) == 8208


def test_table_matches_definition():
    assert table_misses(tfu_model.reciprocal_table) == []


def test_corrupted_table_is_detected(monkeypatch):
    # Check that an entry one too high is caught by the table comparison
    def off_by_one(index):
        return tfu_model.reciprocal_table(index) + (index == 64)
    assert table_misses(off_by_one) == [64]

    # Check that a grossly wrong entry is caught by the division comparison and the error bound
    original = tfu_model.reciprocal_table
    monkeypatch.setattr(tfu_model, "reciprocal_table", lambda index: original(0 if index == 64 else index))
    compared, one_unit, further = compare_with_division(division_samples(11))
    print(f"corrupted entry 64: {len(further)} of {compared} results more than one unit off")
    assert len(further) > 0
    assert reciprocal_worst_error() > 2 ** -15


def test_reciprocal_error_bound():
    worst = reciprocal_worst_error()
    print(f"largest relative error of y over all 2^20 normalized weight sums: {worst:.3e}"
          f" (2^{math.log2(worst):.2f})")
    assert worst < 2 ** -15


def test_reciprocal_of_zero_and_one():
    assert tfu_model.reciprocal(0) == (1 << 22, 0)
    assert tfu_model.reciprocal(1) == (16320 * 257, 0)
    assert tfu_model.reciprocal(-1) == tfu_model.reciprocal(1)


# Normalization against exact division

def test_normalization_against_exact_division():
    compared, one_unit, further = compare_with_division(division_samples(7))
    print(f"{compared} quotients compared, {one_unit} differ from the exactly rounded FP16 by one unit"
          f" ({100 * one_unit / compared:.2f}%), {len(further)} by more")
    assert compared == 128 * 21 * 12
    assert further == []


def test_normalization_rounds_exactly():
    # A quotient of 3 * 2^9 / 825 is exactly halfway and goes to the even mantissa
    assert tfu_model.reciprocal(825) == (1271 << 11, 9)
    assert tfu_model.normalize(3072, 825) == 0x4372
    assert fractions.Fraction(3072 * (1271 << 11), 1 << 31) == fractions.Fraction(3813, 1024)

    # A quotient just below a power of two carries into the exponent
    assert tfu_model.normalize(825 * 128, 825) == 0x5800


# FP16 encoding

def test_fp16_encodes_every_finite_half():
    checked = 0
    for bits in range(1 << 16):
        if (bits >> 10) & 0x1F == 0x1F:
            continue
        value = fp16_value(bits)
        assert tfu_model.fp16_from_float(value) == bits, hex(bits)
        assert tfu_model.fp16_to_float(bits) == value
        assert tfu_model.fp16_to_fraction(bits) == fractions.Fraction(value)
        checked += 1
    print(f"{checked} finite halves encoded and decoded")
    assert checked == 63488


def test_fp16_rounds_between_halves_like_struct():
    checked = 0
    for bits in range(0x7BFF):
        low = tfu_model.fp16_to_fraction(bits)
        high = tfu_model.fp16_to_fraction(bits + 1)
        for step in (1, 2, 3):
            value = low + (high - low) * step / 4
            for negative in (False, True):
                signed = -float(value) if negative else float(value)
                expected = struct.unpack("<H", struct.pack("<e", signed))[0]
                model = tfu_model.fp16_from_fraction(value.numerator, value.denominator, negative)
                assert model == expected, (bits, step, negative)
                checked += 1
    print(f"{checked} values between adjacent halves rounded like struct 'e'")


def test_fp16_overflow_threshold():
    assert tfu_model.fp16_from_fraction(65519, 1) == 0x7BFF
    assert tfu_model.fp16_from_fraction(131039, 2) == 0x7BFF
    assert tfu_model.fp16_from_fraction(65520, 1) == 0x7C00
    assert tfu_model.fp16_from_fraction(65520, 1, negative=True) == 0xFC00
    with pytest.raises(OverflowError):
        struct.pack("<e", 65520.0)


def test_fp16_special_decoding():
    assert tfu_model.fp16_to_float(0x7C00) == math.inf
    assert tfu_model.fp16_to_float(0xFC00) == -math.inf
    assert math.isnan(tfu_model.fp16_to_float(0x7E00))
    assert math.copysign(1.0, tfu_model.fp16_to_float(0x8000)) < 0
    assert tfu_model.fp16_from_float(-0.0) == 0x8000
    assert tfu_model.fp16_from_float(2.0 ** -25) == 0x0000
    assert tfu_model.fp16_from_float(2.0 ** -25 * 1.5) == 0x0001
    assert tfu_model.fp16_from_float(2.0 ** -14 * (1 - 2.0 ** -12)) == 0x0400


# Hand-worked quads

def test_box_k1_returns_the_texel():
    rng = random.Random(3)
    window = [[rng.getrandbits(32) for x in range(32)] for y in range(32)]
    quad = tfu_model.filter_quad(window, 1, 0, [0] * 256, 0)
    assert quad.weight_sum == 1
    for pixel, word in enumerate(quad.words):
        x, y = tfu_model.pixel_offset(pixel)
        for channel in range(4):
            assert fp16_value(channel_bits(word, channel)) == (window[y][x] >> (8 * channel)) & 0xFF


def test_box_k2_averages():
    window = window_of({
        (0, 0): 0x0A010101, (1, 0): 0x14020202, (2, 0): 0x00FFFFFF,
        (0, 1): 0x1E020202, (1, 1): 0x28020403, (2, 1): 0x00FFFFFF,
    })
    quad = tfu_model.filter_quad(window, 2, 0, [0] * 256, 0)
    assert quad.weight_sum == 4
    assert quad.sums[0] == [8, 9, 7, 100]
    averages = [fp16_value(channel_bits(quad.words[0], channel)) for channel in range(4)]
    assert averages == [2.0, 2.25, 1.75, 25.0]
    assert quad.sums[1] == [2 + 3 + 255 + 255, 2 + 4 + 255 + 255, 2 + 2 + 255 + 255, 20 + 40]
    assert fp16_value(channel_bits(quad.words[1], 0)) == 128.75
    assert fp16_value(channel_bits(quad.words[1], 3)) == 15.0


def test_k0_is_filtered_as_k1():
    rng = random.Random(4)
    window = [[rng.getrandbits(32) for x in range(32)] for y in range(32)]
    memory = tfu_model.kernel_memory([[5]], 1, 9)
    assert tfu_model.filter_quad(window, 0, 1, memory, 9) == tfu_model.filter_quad(window, 1, 1, memory, 9)


# Design review DR-9

def test_laplacian_returns_unscaled_sums():
    rng = random.Random(5)
    window = [[rng.getrandbits(32) for x in range(32)] for y in range(32)]
    memory = tfu_model.kernel_memory([[0, 1, 0], [1, -4, 1], [0, 1, 0]], 3, 40)
    quad = tfu_model.filter_quad(window, 3, 1, memory, 40)
    assert quad.weight_sum == 0 and quad.zero_sum
    for pixel, word in enumerate(quad.words):
        x, y = tfu_model.pixel_offset(pixel)
        for channel in range(4):
            def texel(dx, dy):
                return (window[y + dy][x + dx] >> (8 * channel)) & 0xFF
            laplacian = texel(1, 0) + texel(0, 1) + texel(2, 1) + texel(1, 2) - 4 * texel(1, 1)
            assert quad.sums[pixel][channel] == laplacian
            assert fp16_value(channel_bits(word, channel)) == laplacian


def test_single_weight_minus_one_restores_the_sign():
    window = window_of({(0, 0): 0x80FF0100, (1, 0): 0x00000007, (0, 1): 0x01020304, (1, 1): 0})
    memory = tfu_model.kernel_memory([[-1]], 1, 77)
    quad = tfu_model.filter_quad(window, 1, 1, memory, 77)
    assert quad.weight_sum == -1
    assert quad.sums[0] == [0, -1, -255, -128]
    assert [channel_bits(quad.words[0], channel) for channel in range(4)] == [0x8000, 0x3C00, 0x5BF8, 0x5800]
    assert quad.words[3] == 0x8000800080008000
    assert fp16_value(channel_bits(quad.words[1], 0)) == 7.0


def test_overflow_gives_infinity():
    window = window_of({(0, 0): grey(255), (1, 0): 0, (2, 0): grey(255), (0, 1): 0, (1, 1): 0})
    memory = tfu_model.kernel_memory([[2047, -2046], [0, 0]], 2, 0)
    quad = tfu_model.filter_quad(window, 2, 1, memory, 0)
    assert quad.weight_sum == 1
    assert quad.sums[0] == [521985] * 4
    assert quad.words[0] == 0x7C007C007C007C00
    assert quad.sums[1] == [-521730] * 4
    assert quad.words[1] == 0xFC00FC00FC00FC00


def test_zero_sum_rounds_the_unscaled_sum():
    assert tfu_model.normalize(2049, 0) == tfu_model.fp16_from_float(2048.0)
    assert tfu_model.normalize(2051, 0) == tfu_model.fp16_from_float(2052.0)
    assert tfu_model.normalize(4095, 0) == tfu_model.fp16_from_float(4096.0)
    assert tfu_model.normalize(-65519, 0) == 0xFBFF
    assert tfu_model.normalize(65520, 0) == 0x7C00
    assert tfu_model.normalize(-3, 0) == tfu_model.fp16_from_float(-3.0)


def test_sign_rule():
    assert tfu_model.normalize(0, -5) == 0x8000
    assert tfu_model.normalize(0, 5) == 0x0000
    assert tfu_model.normalize(0, 0) == 0x0000
    assert tfu_model.normalize(-10, -5) & 0x8000 == 0
    assert tfu_model.normalize(10, -5) & 0x8000
    assert tfu_model.normalize(-10, 5) & 0x8000


# Weight memory

def test_weight_address():
    assert tfu_model.weight_address(0, 0, 7, 250) == 250
    assert tfu_model.weight_address(4, 0, 7, 250) == 251
    assert tfu_model.weight_address(0, 1, 7, 250) == 252
    assert tfu_model.weight_address(6, 6, 7, 250) == 7
    assert tfu_model.weight_address(30, 30, 31, 0) == 247
    assert tfu_model.weight_address(0, 5, 0, 3) == 8
    assert tfu_model.weight_address(4, 1, 5, 10, taps=5) == 11
    assert tfu_model.weight_address(5, 1, 7, 10, taps=5) == 13


def test_weight_fields():
    memory = [0] * 256
    memory[20] = 0x0123_800_7FF_FFF_001
    weights = [tfu_model.tap_weight(memory, tap_x, 0, 4, 1, 20) for tap_x in range(4)]
    assert weights == [1, -1, 2047, -2048]
    assert tfu_model.tap_weight(memory, 3, 0, 4, 0, 20) == 1
    weights = [tfu_model.tap_weight(memory, tap_x, 0, 5, 1, 20, taps=5) for tap_x in range(5)]
    assert weights == [1, -1, 2047, -2048, 0x123]


@pytest.mark.parametrize("taps", [4, 5])
def test_weighted_sums_follow_the_formula(taps):
    rng = random.Random(taps)
    for ksize in (1, 3, 5, 9, 31):
        window = [[rng.getrandbits(32) for x in range(32)] for y in range(32)]
        kernel = [[rng.randint(-2048, 2047) for x in range(ksize)] for y in range(ksize)]
        wbase = rng.randint(0, 255)
        memory = tfu_model.kernel_memory(kernel, ksize, wbase, taps)
        sums, weight_sum = tfu_model.quad_sums(window, ksize, 1, memory, wbase, taps)
        assert weight_sum == sum(map(sum, kernel))
        for pixel in range(4):
            x, y = tfu_model.pixel_offset(pixel)
            for channel in range(4):
                direct = sum(kernel[ty][tx] * ((window[y + ty][x + tx] >> (8 * channel)) & 0xFF)
                             for ty in range(ksize) for tx in range(ksize))
                assert sums[pixel][channel] == direct


# Fill beats

@pytest.mark.parametrize("ksize,beats", [(1, 1), (5, 4), (16, 25), (31, 64)])
def test_beat_counts(ksize, beats):
    assert len(tfu_model.window_beats(window_of({}), ksize)) == beats


def test_beat_order():
    window = [[y << 8 | x for x in range(32)] for y in range(32)]
    for ksize in range(32):
        count = -(-(max(ksize, 1) + 1) // 4)
        seen = set()
        for beat, data in enumerate(tfu_model.window_beats(window, ksize)):
            for texel in range(16):
                value = (data >> (32 * texel)) & 0xFFFFFFFF
                x = 4 * (beat % count) + texel % 4
                y = 4 * (beat // count) + texel // 4
                assert value == y << 8 | x
                seen.add((x, y))
        side = max(ksize, 1) + 1
        assert {(x, y) for x in range(side) for y in range(side)} <= seen


# Request order

def test_request_word():
    word = tfu_model.encode_request(5, 31, 1, 250)
    assert word == 5 | 31 << 3 | 1 << 8 | 250 << 9
    assert tfu_model.decode_request(word | 0xABCD << 17) == (5, 31, 1, 250)


def test_results_return_in_request_order():
    rng = random.Random(6)
    order = tfu_model.ResultOrder()
    quads = []
    for slot, ksize in [(3, 2), (0, 1), (3, 4)]:
        window = [[rng.getrandbits(32) for x in range(32)] for y in range(32)]
        assert order.can_accept(slot)
        quads.append(order.accept(tfu_model.encode_request(slot, ksize, 0, 0), window, [0] * 256))
    assert not order.can_accept(3)
    returned = [order.expect() for count in range(12)]
    assert returned == [word for quad in quads for word in quad.words]
    assert order.expect() is None and order.idle() and order.can_accept(3)


# Case file

def test_case_file_is_current():
    with open(CASE_FILE) as case_file:
        committed = case_file.read()
    fresh = "\n".join(gen_cases.generate()) + "\n"
    assert committed.split("\n", 1)[0] == gen_cases.HEADER
    assert committed == fresh


def test_case_file_layout():
    words = read_case_file(CASE_FILE)
    cases = file_cases(words)
    print(f"{len(cases)} cases in the case file")
    assert len(cases) == len(CASE_SHAPES) <= 63
    assert len(words) == len(cases) * 1024 + 1
    for index, case in enumerate(cases):
        assert (case[0] & 0x1F, (case[0] >> 8) & 1, case[0] >> 32) == CASE_SHAPES[index] + (index,)
    assert case_misses(words) == []


def test_case_file_facts():
    cases = file_cases(read_case_file(CASE_FILE))

    def weight_sum(index):
        return tfu_model.to_signed(cases[index][13], 22)

    assert cases[3][13] >> 32 == 1 and weight_sum(3) == 0
    assert weight_sum(4) == -1
    assert weight_sum(12) == 1567
    assert weight_sum(26) < 0
    assert weight_sum(27) == 961 and cases[27][5] == 245055 | 245055 << 30
    assert (cases[15][0] >> 16) & 0xFF == 250
    assert cases[2][1] == 0x7C007C007C007C00 and cases[2][2] == 0xFC00FC00FC00FC00
    assert cases[5][16:528] == cases[6][16:528] == cases[7][16:528]
    assert cases[5][528:784] != cases[6][528:784]
    for index in range(22, 26):
        assert cases[index][528:784] == cases[22][528:784]
    assert cases[23][16] == (cases[22][16] >> 32) | (cases[22][17] & 0xFFFFFFFF) << 32
    assert cases[24][16:32] == cases[22][32:48]


def test_corrupted_case_is_detected():
    words = read_case_file(CASE_FILE)
    words[5 * 1024 + 3] ^= 1 << 10
    words[9 * 1024 + 100] ^= 1
    words[20 * 1024 + 800] = 1
    misses = case_misses(words)
    print(f"corrupted case file: {len(misses)} words flagged")
    assert {(5, 3), (9, 5), (20, 800)} <= set(misses)
    assert {index for index, offset in misses} == {5, 9, 20}


def test_five_taps_give_the_same_results():
    four = file_cases(read_case_file(CASE_FILE))
    lines = gen_cases.generate(taps=5)
    five = file_cases([int(line, 16) for line in lines if not line.startswith("//")])
    assert case_misses(sum(five, []) + [0], taps=5) == []
    for index, (case_four, case_five) in enumerate(zip(four, five)):
        assert case_four[:528] == case_five[:528], index
