# Reference model self-check

import bisect
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sca_model as model

try:
    import numpy
except ImportError:
    numpy = None


# Exact references

def e4m3_fraction(code):
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    fraction = code & 7
    if exponent == 0:
        return sign * Fraction(fraction, 8) * Fraction(1, 64)
    return sign * (1 + Fraction(fraction, 8)) * Fraction(2) ** (exponent - 7)


def fp32_fraction(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign * Fraction(fraction) * Fraction(2) ** -149
    return sign * Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def round_even(value):
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        floor += 1
    return floor


def fraction_to_fp32(value, negative=False):
    """Round an exact value to FP32 with flush of results below 2**-126."""
    sign = 1 if value < 0 or (value == 0 and negative) else 0
    magnitude = abs(value)
    if magnitude == 0:
        return sign << 31
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    significand = round_even(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


E4M3_FINITE = [code for code in range(256) if code & 0x7F != 0x7F]


POSITIVE_CODES = sorted(range(0x7F), key=e4m3_fraction)
POSITIVE_VALUES = [e4m3_fraction(code) for code in POSITIVE_CODES]


def e4m3_nearest(value):
    """Brute-force E4M3 of an exact value: nearest, ties to an even code."""
    sign = 0x80 if value < 0 else 0
    magnitude = abs(value)
    if magnitude >= 448:
        return sign | 0x7E
    position = bisect.bisect_left(POSITIVE_VALUES, magnitude)
    candidates = [POSITIVE_CODES[index] for index in (position - 1, position)
                  if 0 <= index < len(POSITIVE_CODES)]
    best = min(candidates, key=lambda code: (abs(e4m3_fraction(code) - magnitude), code & 1))
    return sign | best


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_fp32(generator):
    choice = generator.random()
    if choice < 0.1:
        return generator.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
                                 0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF, 0x3F800000])
    if choice < 0.6:
        exponent = generator.randint(60, 194)
    else:
        exponent = generator.randint(1, 254)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def tie_pairs(generator, count):
    """Operand pairs whose exact product lies halfway between two FP32 values."""
    pairs = []
    while len(pairs) < count:
        a_significand = (1 << 23) | generator.getrandbits(23) | 1
        inverse = pow(a_significand, -1, 1 << 23)
        b_significand = (1 << 23) | ((inverse << 22) & 0x7FFFFF)
        if (a_significand * b_significand) >> 47:
            continue
        a_bits = (generator.getrandbits(1) << 31) | (generator.randint(64, 190) << 23) | (a_significand & 0x7FFFFF)
        b_bits = (generator.getrandbits(1) << 31) | (generator.randint(64, 190) << 23) | (b_significand & 0x7FFFFF)
        pairs.append((a_bits, b_bits))
    return pairs


# Checks

def test_e4m3_decode_and_product():
    for a_code in range(256):
        a_nan, a_value = model.e4m3_decode(a_code)
        assert a_nan == (a_code & 0x7F == 0x7F)
        if not a_nan:
            assert Fraction(a_value, 512) == e4m3_fraction(a_code)
        for w_code in range(256):
            nan, product = model.product_fixed(a_code, w_code)
            if a_code & 0x7F == 0x7F or w_code & 0x7F == 0x7F:
                assert nan
                continue
            exact = e4m3_fraction(a_code) * e4m3_fraction(w_code)
            assert not nan
            assert Fraction(product, 1 << 18) == exact, (a_code, w_code)
            assert -(1 << 36) <= product < (1 << 36)
    assert model.product_fixed(0x7E, 0x7E) == (False, 448 * 448 << 18)


def test_fp32_mul_against_numpy():
    assert numpy is not None, "numpy is needed for this check"
    generator = random.Random(7)
    pairs = [(generator.getrandbits(32), generator.getrandbits(32)) for _ in range(20000)]
    pairs += [(random_fp32(generator), random_fp32(generator)) for _ in range(20000)]
    corners = [0x3F800000, 0x3FC00000, 0x3F800001, 0x3FFFFFFF, 0x00800000, 0x7F7FFFFF,
               0x33800000, 0x4B000001, 0x3F7FFFFF, 0x40490FDB]
    pairs += [(a, b) for a in corners for b in corners]
    pairs += tie_pairs(generator, 4000)
    a_array = numpy.array([pair[0] for pair in pairs], dtype=numpy.uint32).view(numpy.float32)
    b_array = numpy.array([pair[1] for pair in pairs], dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(all="ignore"):
        products = (a_array * b_array).view(numpy.uint32)
    compared = 0
    for (a_bits, b_bits), expected in zip(pairs, products.tolist()):
        if (a_bits >> 23) & 0xFF == 0 or (b_bits >> 23) & 0xFF == 0:
            continue
        exponent = (expected >> 23) & 0xFF
        if exponent <= 1:
            continue
        got = model.fp32_mul(a_bits, b_bits)
        if model.fp32_is_nan(expected):
            assert model.fp32_is_nan(got), (hex(a_bits), hex(b_bits))
        else:
            assert got == expected, (hex(a_bits), hex(b_bits), hex(got), hex(expected))
        compared += 1
    assert compared > 30000


def test_fp32_mul_against_fractions():
    generator = random.Random(11)
    pairs = [(random_fp32(generator), random_fp32(generator)) for _ in range(20000)]
    for a_bits, b_bits in pairs + tie_pairs(generator, 4000):
        got = model.fp32_mul(a_bits, b_bits)
        a_exponent = (a_bits >> 23) & 0xFF
        b_exponent = (b_bits >> 23) & 0xFF
        sign = (a_bits ^ b_bits) >> 31
        if model.fp32_is_nan(a_bits) or model.fp32_is_nan(b_bits):
            assert model.fp32_is_nan(got)
        elif a_exponent == 0xFF or b_exponent == 0xFF:
            if a_exponent == 0 or b_exponent == 0:
                assert model.fp32_is_nan(got)
            else:
                assert got == (sign << 31) | 0x7F800000
        elif a_exponent == 0 or b_exponent == 0:
            assert got == sign << 31
        else:
            exact = fp32_fraction(a_bits) * fp32_fraction(b_bits)
            assert got == fraction_to_fp32(exact, sign == 1), (hex(a_bits), hex(b_bits))

    # Tininess is judged after rounding
    just_below = float_bits(1.0 - 2.0 ** -24)
    assert model.fp32_mul(0x00800000, just_below) == 0
    assert model.fp32_mul(0x00800001, 0x3F7FFFFF) == 0x00800000
    assert model.fp32_mul(0x80800000, 0x3F000000) == 0x80000000
    assert model.fp32_mul(0x7F7FFFFF, 0x40000000) == 0x7F800000


def test_fix_to_fp32():
    generator = random.Random(3)
    totals = [0, 1, -1, (1 << 24) + 1, (1 << 25) + 3, -(1 << 49), (1 << 49) - 1]
    totals += [(1 << 30) + (1 << 6) + shift for shift in range(-2, 3)]
    totals += [generator.randint(-(1 << 49), (1 << 49) - 1) for _ in range(20000)]
    totals += [generator.randint(-(1 << 30), 1 << 30) for _ in range(5000)]
    for total in totals:
        got = model.fix_to_fp32(total)
        assert got == fraction_to_fp32(Fraction(total, 1 << 18)), total
    assert model.fix_to_fp32(0) == 0


def test_fp32_to_e4m3():
    generator = random.Random(5)
    values = [random_fp32(generator) for _ in range(20000)]
    for code in E4M3_FINITE:
        for neighbour in (code, code + 1):
            if neighbour in E4M3_FINITE and (neighbour >> 7) == (code >> 7):
                middle = (e4m3_fraction(code) + e4m3_fraction(neighbour)) / 2
                base = fraction_to_fp32(middle, code >> 7 == 1)
                values += [base, base + 1, base - 1]
    values += [0x43E00000, 0x43DFFFFF, 0x43E80000, 0x3A800000, 0x3A000000, 0x3C7FFFFF, 0xBC7FFFFF]
    for bits in values:
        bits &= 0xFFFFFFFF
        got = model.fp32_to_e4m3(bits)
        exponent = (bits >> 23) & 0xFF
        if model.fp32_is_nan(bits):
            assert got == 0x7F
        elif exponent == 0xFF:
            assert got == (0xFE if bits >> 31 else 0x7E)
        else:
            value = fp32_fraction(bits)
            expected = e4m3_nearest(value)
            if value == 0 or expected & 0x7F == 0:
                expected = 0x80 if bits >> 31 else 0x00
            assert got == expected, (hex(bits), hex(got), hex(expected))
    assert model.fp32_to_e4m3(float_bits(2.0 ** -10)) == 0x00
    assert model.fp32_to_e4m3(float_bits(448.0)) == 0x7E
    assert model.fp32_to_e4m3(float_bits(-1e9)) == 0xFE


def test_drain_channel():
    acc = model.Accumulator()
    assert model.drain_channel(acc, 0x3F800000, False) == 0x00
    assert model.drain_channel(acc, 0xBF800000, False) == 0x80
    assert model.drain_channel(acc, 0xBF800000, True) == 0x00
    assert model.drain_channel(acc, 0x7F800000, False) == 0x7F
    acc.add(*model.product_fixed(0x38, 0x38))
    assert model.drain_channel(acc, 0xFF800000, False) == 0xFE
    assert model.drain_channel(acc, 0xFF800000, True) == 0x00
    assert model.drain_channel(acc, 0x00000001, False) == 0x00
    assert model.drain_channel(acc, 0x80000001, False) == 0x80
    assert model.drain_channel(acc, 0x7FC00000, True) == 0x7F
    acc.add(*model.product_fixed(0x7F, 0x38))
    assert model.drain_channel(acc, 0x3F800000, True) == 0x7F


def test_accumulator_overflow():
    acc = model.Accumulator()
    largest = model.product_fixed(0x7E, 0x7E)
    for _ in range(10699):
        acc.add(*largest)
    assert not acc.overflow
    acc.add(*largest)
    assert acc.overflow
    assert acc.total < 0
    acc.clear()
    assert (acc.total, acc.nan, acc.overflow) == (0, False, False)


def test_merge_tap():
    generator = random.Random(9)
    for _ in range(2000):
        a_fiber = [(index, 0x38) for index in sorted(generator.sample(range(64), generator.randint(0, 20)))]
        w_fiber = [(index, 0x40) for index in sorted(generator.sample(range(64), generator.randint(0, 20)))]
        steps, matches = model.merge_tap(a_fiber, w_fiber)
        common = {index for index, _ in a_fiber} & {index for index, _ in w_fiber}
        assert len(matches) == len(common)
        if a_fiber and w_fiber:
            assert min(len(a_fiber), len(w_fiber)) <= steps <= len(a_fiber) + len(w_fiber) - 1
        else:
            assert steps == 0


def test_pack_and_feed():
    fibers = [[(3, 0x38), (9, 0x40)], [], [(1, 0x80), (2, 0x41)], [(5, 0x42), (5, 0x43), (4, 0x44), (7, 0x00)]]
    entries = model.pack_stream(fibers)
    words = model.pack_words(entries)
    elements, error = model.feed_stream(words + [0] * 250, 0, 4)
    assert error
    taps = [(element["tap"], element["index"], element["last"]) for element in elements if not element["end"]]
    assert taps == [(0, 3, 0), (0, 9, 1), (2, 2, 1), (3, 5, 1)]
    assert elements[-1]["end"] == 1 and len([e for e in elements if e["end"]]) == 1

    # Cut by a reserved bit
    cut_words = list(words) + [0] * 250
    cut_words[0] |= 1 << 127
    elements, error = model.feed_stream(cut_words, 0, 4)
    assert error and len(elements) == 1

    # Cut by the end of word 255
    long_words = [0] * 253 + model.pack_words(model.pack_stream([[(index, 0x38) for index in range(18)]]))
    elements, error = model.feed_stream(long_words, 253, 1)
    assert not error and len(elements) == 19
    elements, error = model.feed_stream(long_words, 254, 2)
    assert error and len(elements) == 13 and elements[-2]["last"] == 1
    open_words = list(long_words)
    open_words[255] &= ~(0x3F << 120)
    elements, error = model.feed_stream(open_words, 255, 1)
    assert error and len(elements) == 7 and elements[-2]["last"] == 1


def test_result_packing():
    assert model.PES == 6 and model.BEATS == 6
    results = [(tile << 4) | channel for tile in range(model.TILES) for channel in range(model.PES)]
    beats = model.pack_results(results)
    assert len(beats) == 6
    for tile in range(model.TILES):
        for channel in range(model.PES):
            position = 6 * tile + channel
            assert (beats[position // 8] >> (8 * (position % 8))) & 0xFF == (tile << 4) | channel
    assert [list(model.beat_tiles(beat)) for beat in range(6)] == [[0, 1], [1, 2], [2, 3], [4, 5], [5, 6], [6, 7]]


def test_weight_buffers():
    assert [model.weight_buffer(channel) for channel in range(model.PES)] == [0, 1, 2, 3, 0, 1]
    assert [model.activation_buffer(tile) for tile in range(model.TILES)] == [4, 4, 5, 5, 6, 6, 7, 7]


def test_layer_and_prediction():
    generator = random.Random(13)
    fibers = [[(index, 0x38 + generator.randint(0, 7)) for index in range(40)] for _ in range(2)]
    words = model.pack_words(model.pack_stream(fibers))
    buffers = [words + [0] * (model.WORDS - len(words)) for _ in range(8)]
    settings = model.Settings(taps=2, wstart=[0] * 6, astart=[0] * 8, scale=[0x3F800000] * 6)
    result = model.run_layer(buffers, settings, model.new_accumulators())
    assert result.mac_count == 48 * 80 and result.step_count == 48 * 80
    assert len(result.beats) == 6 and not result.format_error
    predicted = model.predict_cycles(buffers, settings)
    assert 80 < predicted < 200, predicted


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as failure:
            failed += 1
            print(f"FAIL {name}: {type(failure).__name__} {failure}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
