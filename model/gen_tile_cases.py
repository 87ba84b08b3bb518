#!/usr/bin/env python3
# Iguana-SCA tile testbench vectors

import random
import struct
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import sca_model as model  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "tile"
PES = model.PES
ACTIVATION = PES
MAX_ENTRIES = 1536
MAX_RECORDS = 32768
MAX_TAPS = 255

TAG_HEADER = 0xA0
TAG_LAYER = 0xB0
TAG_SCALE = 0xB1
TAG_ELEMENT = 0xC0
TAG_RUN = 0xC1
TAG_COUNTS = 0xD0
TAG_BEAT = 0xD1
TAG_CASE = 0xD2
TAG_LAYER_END = 0xE0
TAG_END = 0xF0
MAGIC = 0x5CA7711E

ABORT_AFTER_START = 1
ABORT_AFTER_DONE = 2

MISS = "miss"
SPARSE = None


# Values and scales

CODE_OF = {}
for _code in range(256):
    _nan, _value = model.e4m3_decode(_code)
    if not _nan and _value != 0:
        CODE_OF[Fraction(_value, 512)] = _code
NAN_A = 0x7F
NAN_W = 0xFF
FINITE_CODES = sorted(CODE_OF.values())
MODERATE_CODES = [code for code in FINITE_CODES if 4 <= (code >> 3) & 0xF <= 10]


def e4m3(value):
    return CODE_OF[Fraction(value)]


def fp32(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


ONE = fp32(1.0)
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
SCALE_NAN = 0x7FC00000
SMALLEST_SUBNORMAL = 0x00000001


def random_scale(rng, low=-8, high=4):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high) + 127
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


# Fibers

def random_fiber(rng, count, codes=MODERATE_CODES, indices=range(4096)):
    chosen = sorted(rng.sample(indices, count))
    return [(index, rng.choice(codes)) for index in chosen]


def overlapping_pair(rng, a_count, w_count, common, codes=MODERATE_CODES, span=4096):
    """Two sorted fibers that share exactly `common` indices."""
    common = min(common, a_count, w_count)
    pool = rng.sample(range(span), a_count + w_count - common)
    shared = pool[:common]
    a_only = pool[common:a_count]
    w_only = pool[a_count:]
    a_fiber = sorted((index, rng.choice(codes)) for index in shared + a_only)
    w_fiber = sorted((index, rng.choice(codes)) for index in shared + w_only)
    return a_fiber, w_fiber


def empty_weights(taps):
    return [[[] for _ in range(taps)] for _ in range(PES)]


def product_fibers(channels, extra_activation=()):
    """One tap whose matches give each PE exactly its list of products.

    Each channel lists (activation code, weight code) pairs, or (MISS,
    weight code) for a weight that meets no activation. The activation
    fiber is shared, so every code gets as many indices as the PE that
    uses it most.
    """
    need = Counter()
    for products in channels:
        for code, count in Counter(a for a, _ in products if a != MISS).items():
            need[code] = max(need[code], count)
    slots = {}
    activation = []
    index = 0
    for code in sorted(need):
        for _ in range(need[code]):
            slots.setdefault(code, []).append(index)
            activation.append((index, code))
            index += 1
    for code in extra_activation:
        activation.append((index, code))
        index += 1

    weights = []
    for products in channels:
        used = Counter()
        miss_index = index + 8
        fiber = []
        for a_code, w_code in products:
            if a_code == MISS:
                fiber.append((miss_index, w_code))
                miss_index += 1
                continue
            fiber.append((slots[a_code][used[a_code]], w_code))
            used[a_code] += 1
        weights.append([sorted(fiber)])
    return [activation], weights


def random_products(rng, count, codes=FINITE_CODES):
    return [(rng.choice(codes), rng.choice(codes)) for _ in range(count)]


# Streams as the feeder sends them

def stream_elements(fibers):
    entries = model.pack_stream(fibers)
    if len(entries) > MAX_ENTRIES:
        raise ValueError(f"stream of {len(entries)} entries does not fit a buffer")
    words = model.pack_words(entries)
    elements, format_error = model.feed_stream(words, 0, len(fibers))
    if format_error:
        raise ValueError("stream has a format error")
    check_link_rules(elements)
    return elements


def check_link_rules(elements):
    if not elements[-1]["end"] or any(element["end"] for element in elements[:-1]):
        raise ValueError("stream must close with exactly one end element")
    previous = None
    for element in elements[:-1]:
        key = (element["tap"], element["index"])
        if previous is not None and key <= previous:
            raise ValueError(f"keys out of order at {key}")
        if element["value"] & 0x7F == 0:
            raise ValueError("zero value on the link")
        previous = key


def encode(element):
    return (element["end"] << 29 | element["last"] << 28 | element["tap"] << 20
            | element["index"] << 8 | element["value"])


def record(tag, argument, data):
    return (tag << 72) | (argument << 64) | data


def stream_records(link, elements):
    """Records of one stream, with arithmetic runs folded into one record."""
    body = [element for element in elements if not element["end"]]
    records = []
    start = 0
    while start < len(body):
        first = body[start]
        stop = start + 1
        stride = None
        while stop < len(body) and stop - start < 4095:
            element = body[stop]
            step = element["index"] - body[stop - 1]["index"]
            if (element["tap"] != first["tap"] or element["value"] != first["value"]
                    or body[stop - 1]["last"] or step <= 0 or (stride is not None and step != stride)):
                break
            stride = step
            stop += 1
        if stop - start >= 3:
            last = body[stop - 1]
            data = (first["value"] | first["index"] << 8 | first["tap"] << 20
                    | last["last"] << 28 | (stop - start) << 32 | stride << 44)
            records.append(record(TAG_RUN, link, data))
        else:
            stop = start + 1
            records.append(record(TAG_ELEMENT, link, encode(first)))
        start = stop
    return records


# Layers

class Layer:
    def __init__(self, activation, weights, scales=None, relu=False, accumulate=False, gap=3,
                 throttle=False, latency=False, dead_rate=False, reset_before=0, abort=None,
                 cases=None, expect=None):
        taps = len(activation)
        if not 1 <= taps <= MAX_TAPS or any(len(fibers) != taps for fibers in weights):
            raise ValueError("every stream of a layer needs the same number of taps")
        self.activation = activation
        self.weights = weights
        self.scales = scales or [ONE] * PES
        self.relu = relu
        self.accumulate = accumulate
        self.gap = gap
        self.throttle = throttle
        self.latency = latency
        self.dead_rate = dead_rate
        self.reset_before = reset_before
        self.abort = abort
        self.cases = cases or {}
        self.expect = expect or {}

    def settings(self):
        word = (int(self.accumulate) | int(self.relu) << 1 | int(self.throttle) << 2
                | int(self.latency) << 3 | int(self.dead_rate) << 4
                | self.gap << 8 | self.reset_before << 16)
        if self.abort:
            mode, delay, length = self.abort
            word |= mode << 24 | length << 32 | delay << 40
        return word


class CaseFile:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.records = []
        self.accumulators = [model.Accumulator() for _ in range(PES)]
        self.layers = 0
        self.cycles = 0
        self.flagged = set()

    def add(self, layer):
        self.layers += 1
        if layer.reset_before:
            self.accumulators = [model.Accumulator() for _ in range(PES)]
        taps = len(layer.activation)

        # encode the streams
        activation = stream_elements(layer.activation)
        weights = [stream_elements(fibers) for fibers in layer.weights]
        a_fibers = model.fibers_by_tap(activation)
        self.records.append(record(TAG_LAYER, self.layers & 0xFF, layer.settings()))
        for pe in range(PES):
            self.records.append(record(TAG_SCALE, pe, layer.scales[pe]))
        for pe in range(PES):
            self.records.extend(stream_records(pe, weights[pe]))
        self.records.extend(stream_records(ACTIVATION, activation))

        # merge and accumulate
        for pe in range(PES):
            w_fibers = model.fibers_by_tap(weights[pe])
            steps = 0
            matches = 0
            for tap in range(taps):
                tap_steps, pairs = model.merge_tap(a_fibers.get(tap, []), w_fibers.get(tap, []))
                steps += tap_steps
                matches += len(pairs)
                for a_value, w_value in pairs:
                    self.accumulators[pe].add(*model.product_fixed(a_value, w_value))
            self.records.append(record(TAG_COUNTS, pe, matches << 32 | steps))
            if pe in layer.cases:
                name, expected_steps = layer.cases[pe]
                if expected_steps is not None and steps != expected_steps:
                    raise ValueError(f"{self.name}: case {name} gives {steps} steps, "
                                     f"the specification {expected_steps}")
                text = name.encode()
                if len(text) > 16:
                    raise ValueError(f"case name {name} is longer than 16 characters")
                for part in range(0, len(text), 8):
                    chunk = text[part:part + 8]
                    self.records.append(record(TAG_CASE, pe | (part // 8) << 4,
                                               int.from_bytes(chunk, "big")))
        self.cycles += 40 + max(len(stream) for stream in weights + [activation])

        # drain the sums
        if layer.abort and layer.abort[0] == ABORT_AFTER_START:
            self.records.append(record(TAG_LAYER_END, 0, 0))
            self.accumulators = [model.Accumulator() for _ in range(PES)]
            return None
        beat = None
        if not layer.accumulate:
            beat = 0
            overflow = False
            self.flagged = {pe for pe in range(PES) if self.accumulators[pe].overflow}
            for pe in range(PES):
                accumulator = self.accumulators[pe]
                overflow |= accumulator.overflow
                beat |= model.drain_channel(accumulator, layer.scales[pe], layer.relu) << (8 * pe)
                accumulator.clear()
            for pe, code in layer.expect.items():
                got = (beat >> (8 * pe)) & 0xFF
                if got != code:
                    raise ValueError(f"{self.name} layer {self.layers}: channel {pe} gives "
                                     f"{got:02x} in the model, {code:02x} by hand")
            self.records.append(record(TAG_BEAT, int(overflow), beat))
        self.records.append(record(TAG_LAYER_END, 0, 0))
        if layer.abort:
            self.accumulators = [model.Accumulator() for _ in range(PES)]
        return beat

    def write(self):
        count = len(self.records) + 2
        if count > MAX_RECORDS:
            raise ValueError(f"{self.name}: {count} records, the testbench holds {MAX_RECORDS}")
        lines = [
            "// Generated by model/gen_tile_cases.py from model/sca_model.py. Do not edit.",
            f"// {self.name}: {self.title}",
            f"{record(TAG_HEADER, 1, MAGIC << 32 | count):020x}",
        ]
        lines.extend(f"{value:020x}" for value in self.records)
        lines.append(f"{record(TAG_END, 0, 0):020x}")
        path = OUTPUT / f"{self.name}.hex"
        path.write_text("\n".join(lines) + "\n")
        print(f"wrote {path.relative_to(ROOT)}: {self.layers} layers, {count} records, "
              f"about {self.cycles} cycles")


# Test: compare steps per tap

def tap_layers(case, items, **options):
    """Give each PE one (name, steps, activation fiber, weight fiber) in a tap of its own."""
    for first in range(0, len(items), PES):
        group = items[first:first + PES]
        activation = [[] for _ in range(PES)]
        weights = empty_weights(PES)
        cases = {}
        for pe, (name, steps, a_fiber, w_fiber) in enumerate(group):
            activation[pe] = a_fiber
            weights[pe][pe] = w_fiber
            cases[pe] = (name, steps)
        case.add(Layer(activation, weights, cases=cases, **options))


def taps_case():
    rng = random.Random(101)
    case = CaseFile("taps", "compare steps per tap on r_step")

    # give each PE one fixed case
    shared = sorted(rng.sample(range(4096), 12))
    items = [
        ("match12", 12, [(index, rng.choice(MODERATE_CODES)) for index in shared],
         [(index, rng.choice(MODERATE_CODES)) for index in shared]),
        ("disjoint20", 39, [(2 * i, rng.choice(MODERATE_CODES)) for i in range(20)],
         [(2 * i + 1, rng.choice(MODERATE_CODES)) for i in range(20)]),
        ("unmatched1", 1, [(5, e4m3(1))], [(9, e4m3(1))]),
        ("empty_a_w1", 0, [], random_fiber(rng, 1)),
        ("empty_a_w5", 0, [], random_fiber(rng, 5)),
        ("empty_a_w100", 0, [], random_fiber(rng, 100)),
        ("random_a15_w9", None) + overlapping_pair(rng, 15, 9, 4),
        ("random_a6_w22", None) + overlapping_pair(rng, 6, 22, 5),
    ]
    tap_layers(case, items)

    # pair random fibers
    items = []
    for _ in range(PES):
        a_count = rng.randint(1, 30)
        w_count = rng.randint(1, 30)
        common = rng.randint(0, min(a_count, w_count))
        items.append((f"random_a{a_count}_w{w_count}", None)
                     + overlapping_pair(rng, a_count, w_count, common, span=256))
    tap_layers(case, items, gap=0)

    # vary the shape of the overlap
    shared = sorted(rng.sample(range(4096), 40))
    covering_a = random_fiber(rng, 24, indices=range(100))
    covering_w = random_fiber(rng, 24, indices=range(100))
    items = [
        ("match40", 40, [(index, rng.choice(MODERATE_CODES)) for index in shared],
         [(index, rng.choice(MODERATE_CODES)) for index in shared]),
        ("a24_covers_w7", None, covering_a, sorted(rng.sample(covering_a, 7))),
        ("w24_covers_a7", None, sorted(rng.sample(covering_w, 7)), covering_w),
        ("a_before_w", 5, random_fiber(rng, 5, indices=range(0, 10)), random_fiber(rng, 5, indices=range(10, 20))),
        ("w_before_a", 5, random_fiber(rng, 5, indices=range(10, 20)), random_fiber(rng, 5, indices=range(0, 10))),
        ("last_common", 21, [(2 * i, e4m3(2)) for i in range(10)] + [(50, e4m3(1))],
         [(2 * i + 1, e4m3(2)) for i in range(10)] + [(50, e4m3(-1))]),
        ("first_common", 20, [(3, e4m3(1))] + [(10 + 2 * i, e4m3(1)) for i in range(10)],
         [(3, e4m3(1))] + [(11 + 2 * i, e4m3(1)) for i in range(10)]),
        ("empty_w_a9", 0, random_fiber(rng, 9), []),
    ]
    tap_layers(case, items, scales=[fp32(0.25)] * PES, gap=1)
    return case


# Test: cycle figures at the pins

def workload_case():
    rng = random.Random(202)
    case = CaseFile("workload", "latencies of the tile timing table and a sustained dense layer")

    def dense(count):
        indices = sorted(rng.sample(range(4096), count))
        activation = [[(index, rng.choice(MODERATE_CODES)) for index in indices]]
        weights = [[[(index, rng.choice(MODERATE_CODES)) for index in indices]] for _ in range(PES)]
        return activation, weights

    activation, weights = dense(4)
    case.add(Layer(activation, weights))
    activation, weights = dense(24)
    case.add(Layer(activation, weights, gap=0, latency=True))

    # free dead activations two a cycle
    activation = [[(i, rng.choice(MODERATE_CODES)) for i in range(32)], []]
    weights = [[[], [(7, e4m3(1))]] for _ in range(PES)]
    case.add(Layer(activation, weights, gap=0, dead_rate=True))

    activation, weights = dense(20)
    case.add(Layer(activation, weights, accumulate=True, gap=0, latency=True))
    activation, weights = dense(17)
    case.add(Layer(activation, weights, scales=[fp32(2.0 ** -4)] * PES, gap=0, latency=True))

    # keep every PE matching at one step a cycle
    activation, weights = dense(1000)
    case.add(Layer(activation, weights, scales=[fp32(2.0 ** -10)] * PES, gap=0, latency=True))
    return case


# Test: drain arithmetic

def results_case():
    rng = random.Random(303)
    case = CaseFile("results", "FP8 results against the drain of the model")
    tiny = e4m3(2.0 ** -9)

    def layer(channels, scales, relu, expect=None, extra_activation=(), gap=3):
        expect = expect or {}
        for first in range(0, len(channels), PES):
            group = channels[first:first + PES]
            group_scales = scales[first:first + PES]
            padding = PES - len(group)
            group = group + [[]] * padding
            group_scales = group_scales + [ONE] * padding
            group_expect = {channel - first: code for channel, code in expect.items()
                            if first <= channel < first + PES}
            group_expect.update({pe: 0x00 for pe in range(PES - padding, PES)})
            activation, weights = product_fibers(group, extra_activation)
            case.add(Layer(activation, weights, scales=group_scales, relu=relu, gap=gap,
                           expect=group_expect))

    # check ties, saturation and the subnormal grid
    channels = [
        [(e4m3(8), e4m3(8)), (e4m3(2), e4m3(2)), (tiny, tiny)],
        [(e4m3(8), e4m3(8)), (e4m3(2), e4m3(2))] + [(tiny, tiny)] * 3,
        [(e4m3(4), e4m3(4)), (e4m3(1), e4m3(1))],
        [(e4m3(4), e4m3(4)), (e4m3(1), e4m3(1)), (e4m3(1), e4m3(2))],
        [(e4m3(448), e4m3(448))],
        [(e4m3(-448), e4m3(448))],
        [(e4m3(1), e4m3(1))],
        [(e4m3(1), e4m3(1))],
    ]
    scales = [ONE] * 6 + [fp32(2.0 ** -8), fp32(-(2.0 ** -10))]
    layer(channels, scales, False, {0: 0x68, 1: 0x69, 2: 0x58, 3: 0x5A, 4: 0x7E, 5: 0xFE, 6: 0x02, 7: 0x80})

    # apply ReLU, then the same sums without it
    channels = [
        [(e4m3(1), e4m3(1))],
        [],
        [(NAN_A, e4m3(1)), (e4m3(1), e4m3(1))],
        [(e4m3(2), e4m3(3))],
        [(e4m3(1), e4m3(1))],
        [(e4m3(-2), e4m3(2))],
        [(e4m3(448), e4m3(2))],
        [(e4m3(-1), e4m3(1))],
    ]
    scales = [fp32(-1.0), fp32(-1.0), ONE, fp32(1.5), SCALE_NAN, fp32(-1.0), fp32(0.5), fp32(2.0 ** -12)]
    layer(channels, scales, True, {0: 0x00, 1: 0x00, 2: 0x7F, 3: 0x51, 4: 0x7F, 5: 0x48, 6: 0x7E, 7: 0x00})
    layer(channels, scales, False, {0: 0xB8, 1: 0x80, 2: 0x7F, 3: 0x51, 4: 0x7F, 5: 0x48, 6: 0x7E, 7: 0x80},
          gap=0)

    # use special scales
    channels = [
        [],
        [(e4m3(1), e4m3(1))],
        [(e4m3(1), e4m3(1))],
        [(e4m3(1), e4m3(1))],
        [(e4m3(-1), e4m3(1))],
        [(e4m3(448), e4m3(448))],
        [(tiny, tiny)],
        [(e4m3(1), NAN_W)],
    ]
    scales = [PLUS_INF, PLUS_INF, MINUS_INF, SMALLEST_SUBNORMAL, SMALLEST_SUBNORMAL, fp32(2.0 ** 127),
              fp32(2.0 ** -120), ONE]
    layer(channels, scales, False, {0: 0x7F, 1: 0x7E, 2: 0xFE, 3: 0x00, 4: 0x80, 5: 0x7E, 6: 0x00, 7: 0x7F})
    layer(channels, scales, True, {0: 0x7F, 1: 0x7E, 2: 0x00, 3: 0x00, 4: 0x00, 5: 0x7E, 6: 0x00, 7: 0x7F})

    # feed subnormals and unmatched NaNs
    channels = [
        [(tiny, e4m3(1))],
        [(e4m3(2.0 ** -6), e4m3(1)), (e4m3(-(2.0 ** -5)), e4m3(2.0 ** -5))],
        [(e4m3(7 * 2.0 ** -9), e4m3(1))],
        [(tiny, tiny)],
        [(e4m3(1), e4m3(1))],
        [(e4m3(3 * 2.0 ** -9), e4m3(1))],
        [(e4m3(6 * 2.0 ** -9), e4m3(-1))],
        [(e4m3(1), e4m3(1)), (MISS, NAN_W)],
    ]
    scales = [ONE, ONE, ONE, fp32(2.0 ** 9), 0x3A800001, fp32(0.5), ONE, ONE]
    layer(channels, scales, False, {0: 0x01, 1: 0x08, 2: 0x07, 3: 0x01, 4: 0x01, 5: 0x02, 6: 0x86, 7: 0x38},
          extra_activation=(NAN_A, NAN_W))

    # round the sum and the scale product
    minus_tiny = e4m3(-(2.0 ** -9))
    channels = [
        [(e4m3(8), e4m3(8)), (e4m3(2), e4m3(2)), (tiny, tiny), (tiny, tiny)],
        [(e4m3(-8), e4m3(8)), (e4m3(-2), e4m3(2))] + [(minus_tiny, tiny)] * 3,
        [(e4m3(-8), e4m3(8)), (e4m3(-2), e4m3(2)), (minus_tiny, tiny)],
        [(e4m3(448), e4m3(448))] * 3 + [(tiny, tiny)],
        random_products(rng, 5),
        random_products(rng, 6),
        random_products(rng, 7),
        random_products(rng, 8),
    ]
    scales = [0x3F7FFFFF, ONE, ONE, fp32(2.0 ** -12)] + [random_scale(rng) for _ in range(4)]
    layer(channels, scales, False, {0: 0x68, 1: 0xE9, 2: 0xE8})

    # draw random sums and scales
    for number in range(4):
        channels = [random_products(rng, rng.randint(0, 10)) for _ in range(PES)]
        scales = [random_scale(rng, -12, 6) for _ in range(PES)]
        layer(channels, scales, bool(number & 1), gap=number % 2)

    # set the NaN flag in every PE, then show it cleared
    one = e4m3(1)
    channels = [
        [(NAN_A, one), (e4m3(2), e4m3(3))],
        [(e4m3(2), NAN_W), (e4m3(-4), one)],
        [(NAN_W, e4m3(-2))],
        [(e4m3(448), e4m3(448)), (NAN_A, NAN_W)],
        [(e4m3(-448), NAN_A)],
        [(tiny, NAN_W), (tiny, tiny)],
    ]
    layer(channels, [ONE] * PES, False, {pe: 0x7F for pe in range(PES)})
    channels = [[(e4m3(3), NAN_W)]] + [[(e4m3(-3), one)]] * (PES - 1)
    layer(channels, [ONE] * PES, True, {0: 0x7F, 1: 0x00}, gap=0)
    channels = [[(e4m3(1.5), one)]] * PES
    layer(channels, [ONE] * PES, False, {pe: 0x3C for pe in range(PES)}, gap=0)

    # reach the top bits of the sum with both signs
    # Six products of 448 x 448 lie just above 2^20, so the sum's bit 20 leads.
    largest = e4m3(448)
    counts = [6, 6, 2, 3, 11, 21, 42, 84, 168, 335, 669, 1337]
    channels = []
    scales = []
    for number, count in enumerate(counts):
        sign = (number & 1) << 7
        channels.append([(largest, largest | sign)] * count + [(e4m3(1.5), e4m3(-3))])
        scales.append(fp32(2.0 ** (1 - (count * 448 * 448).bit_length())))
    layer(channels, scales, False, {0: 0x39, 1: 0xB9}, gap=0)

    # set one sticky bit above an E4M3 tie
    # Each scale is a tie plus one unit in a chosen FP32 fraction bit, and the
    # sum is exactly 1, so that bit alone decides the rounding. The last three
    # scales are the ties themselves.
    tie = 0x3F880000
    subnormal_tie = 0x3BA00000
    scales = [tie | 1 << bit for bit in range(19)]
    scales += [subnormal_tie | 1, subnormal_tie | 1 << 20, tie, 0x3F980000, subnormal_tie]
    signs = [(number // PES) & 1 for number in range(len(scales))]
    channels = [[(one | sign << 7, one)] for sign in signs]
    codes = [0x39] * 19 + [0x03, 0x03, 0x38, 0x3A, 0x02]
    expect = {number: code | sign << 7 for number, (code, sign) in enumerate(zip(codes, signs))}
    layer(channels, scales, False, expect, gap=1)
    return case


# Test: back-to-back layers and the clear of the drain

def back_to_back_case():
    rng = random.Random(404)
    case = CaseFile("backtoback", "layers started right after the previous beat")

    def layer(channels, gap=0, accumulate=False, throttle=False, expect=None):
        activation, weights = product_fibers(channels)
        case.add(Layer(activation, weights, accumulate=accumulate, gap=gap, throttle=throttle,
                       expect=expect))

    channels = [random_products(rng, 4, MODERATE_CODES) for _ in range(PES)]
    channels[2] = [(NAN_A, e4m3(1)), (e4m3(1), e4m3(1))]
    channels[5] = [(e4m3(1), NAN_W)]
    channels[3] = [(e4m3(448), e4m3(448))] * 3
    layer(channels, gap=3, expect={2: 0x7F, 5: 0x7F, 3: 0x7E})

    channels = [random_products(rng, 3, MODERATE_CODES) for _ in range(PES)]
    channels[2] = [(e4m3(1), e4m3(1))]
    channels[3] = []
    channels[5] = []
    layer(channels, expect={2: 0x38, 3: 0x00, 5: 0x00})

    channels = [random_products(rng, 5, MODERATE_CODES) for _ in range(PES)]
    channels[1] = [(NAN_A, e4m3(2))]
    layer(channels, accumulate=True)
    channels = [random_products(rng, 5, MODERATE_CODES) for _ in range(PES)]
    layer(channels, expect={1: 0x7F})
    channels = [random_products(rng, 2, MODERATE_CODES) for _ in range(PES)]
    channels[1] = []
    layer(channels, expect={1: 0x00})

    # send an empty layer
    case.add(Layer([[], [], []], empty_weights(3), gap=0, expect={pe: 0x00 for pe in range(PES)}))

    for throttle in (False, True):
        taps = 4
        activation = [random_fiber(rng, rng.randint(0, 12), indices=range(64)) for _ in range(taps)]
        weights = [[random_fiber(rng, rng.randint(0, 12), indices=range(64)) for _ in range(taps)]
                   for _ in range(PES)]
        case.add(Layer(activation, weights, gap=0, throttle=throttle))
    return case


# Test: accumulate passes

def accumulate_case():
    rng = random.Random(505)
    case = CaseFile("accumulate", "accumulate passes that add to the kept sums")

    def random_layer(taps, accumulate, gap, codes=MODERATE_CODES, relu=False):
        activation = [random_fiber(rng, rng.randint(2, 14), codes, range(128)) for _ in range(taps)]
        weights = [[random_fiber(rng, rng.randint(0, 14), codes, range(128)) for _ in range(taps)]
                   for _ in range(PES)]
        scales = [random_scale(rng) for _ in range(PES)]
        case.add(Layer(activation, weights, scales=scales, relu=relu, accumulate=accumulate, gap=gap))

    random_layer(4, True, 3)
    random_layer(6, True, 0)
    random_layer(3, False, 2)
    random_layer(2, True, 0, FINITE_CODES)

    # keep a NaN through an accumulate pass
    channels = [random_products(rng, 3, MODERATE_CODES) for _ in range(PES)]
    channels[5] = [(NAN_A, e4m3(1))]
    activation, weights = product_fibers(channels)
    case.add(Layer(activation, weights, accumulate=True, gap=1))

    # drain with idle PEs
    activation = [random_fiber(rng, 10, indices=range(64))]
    weights = [[random_fiber(rng, 6, indices=range(64))] if pe % 3 == 0 else [[]] for pe in range(PES)]
    case.add(Layer(activation, weights, gap=0, relu=True, expect={5: 0x7F}))

    random_layer(5, False, 0)
    random_layer(3, True, 4)
    random_layer(3, True, 0)
    random_layer(3, True, 0)
    random_layer(3, False, 0, FINITE_CODES)
    return case


# Test: overflow of the 50-bit sum

def overflow_case():
    rng = random.Random(606)
    case = CaseFile("overflow", "overflow of the accumulator over accumulate passes")
    largest = e4m3(448)
    activation = [[(index, largest) for index in range(MAX_ENTRIES)]]
    scale = fp32(2.0 ** -24)

    def weights_for(counts, signs):
        weights = []
        for pe in range(PES):
            if counts[pe] is SPARSE:
                indices = range(7 * pe, MAX_ENTRIES, 37 + pe)
            else:
                indices = range(counts[pe])
            weights.append([[(index, largest | signs[pe] << 7) for index in indices]])
        return weights

    # Each full pass adds 1,536 products of 448 x 448, so 10,699 fit and 10,700 overflow.
    sequences = [
        ([MAX_ENTRIES, MAX_ENTRIES, 768, SPARSE, SPARSE, MAX_ENTRIES],
         [MAX_ENTRIES, MAX_ENTRIES, 768, SPARSE, SPARSE, 10699 - 6 * MAX_ENTRIES],
         [0, 1, 1, 0, 1, 0], {0, 1}),
        ([SPARSE, SPARSE, SPARSE, MAX_ENTRIES, SPARSE, SPARSE],
         [SPARSE, SPARSE, SPARSE, 10700 - 6 * MAX_ENTRIES, SPARSE, SPARSE],
         [0, 0, 0, 1, 0, 0], {3}),
    ]
    for full, final, signs, overflowing in sequences:
        scales = [scale] * PES
        for _ in range(6):
            case.add(Layer(activation, weights_for(full, signs), scales=scales, accumulate=True, gap=2))
        case.add(Layer(activation, weights_for(final, signs), scales=scales, gap=0))
        if case.flagged != overflowing:
            raise ValueError(f"overflow in PEs {sorted(case.flagged)}, planned {sorted(overflowing)}")

        # show the flag cleared
        small = [random_fiber(rng, 8, indices=range(32))]
        case.add(Layer(small, [[random_fiber(rng, 8, indices=range(32))] for _ in range(PES)], gap=0))
    return case


# Test: dead elements

def dead_case():
    rng = random.Random(707)
    case = CaseFile("dead", "dead elements, empty fibers and fibers that end early")

    # give each PE its own shapes
    taps = 6
    activation = [
        [],
        random_fiber(rng, 10, indices=range(40)),
        [(1, e4m3(1)), (2, e4m3(2))],
        [(i, e4m3(1)) for i in range(1, 11)],
        [(i, e4m3(0.5)) for i in range(50, 61)],
        random_fiber(rng, 7, indices=range(40)),
    ]
    weights = empty_weights(taps)
    for pe in range(PES):
        weights[pe][0] = random_fiber(rng, 3 + 4 * pe, indices=range(200))
        weights[pe][1] = [] if pe % 2 else random_fiber(rng, 2, indices=range(40))
        weights[pe][2] = [(i, e4m3(1)) for i in range(1, 11)]
        weights[pe][3] = [(1, e4m3(-1)), (2, e4m3(2))]
        weights[pe][4] = [(i, e4m3(2)) for i in range(0, 11)]
        weights[pe][5] = random_fiber(rng, pe, indices=range(40))
    case.add(Layer(activation, weights))

    # spread sparse taps
    taps = 200
    activation = [random_fiber(rng, rng.randint(1, 3), indices=range(16)) if rng.random() < 0.3 else []
                  for _ in range(taps)]
    weights = [[random_fiber(rng, rng.randint(1, 3), indices=range(16)) if rng.random() < 0.3 else []
                for _ in range(taps)] for _ in range(PES)]
    case.add(Layer(activation, weights, gap=0))

    # use the widest tap field
    taps = MAX_TAPS
    activation = [[(tap % 13, e4m3(1))] if tap % 2 == 0 else [] for tap in range(taps)]
    weights = [[[(tap % 11, e4m3(1))] if tap % 2 == 1 else [] for tap in range(taps)] for _ in range(PES)]
    case.add(Layer(activation, weights, gap=1))

    # let PEs drift apart on one activation stream
    indices = sorted(rng.sample(range(4096), 300))
    activation = [[(index, rng.choice(MODERATE_CODES)) for index in indices]]
    shapes = [
        [[(index, rng.choice(MODERATE_CODES)) for index in indices]],
        [[(index, e4m3(1)) for index in indices[::2]]],
        [[(index, e4m3(1)) for index in indices[::37]]],
        [[(indices[-1], e4m3(2))]],
        [[(indices[0], e4m3(2))]],
        [random_fiber(rng, 150)],
        [[]],
        [[(index + 1, e4m3(1)) for index in indices[:200] if index + 1 not in set(indices)]],
    ]
    for first in range(0, len(shapes), PES):
        weights = shapes[first:first + PES]
        weights += shapes[:PES - len(weights)]
        case.add(Layer(activation, weights, gap=0))

    # send nothing, then no activations
    case.add(Layer([[] for _ in range(5)], empty_weights(5), gap=0))
    weights = [[random_fiber(rng, 10 * pe + 1, indices=range(400)) for _ in range(3)] for pe in range(PES)]
    case.add(Layer([[], [], []], weights, gap=0))

    # throttle the links
    taps = 20
    activation = [random_fiber(rng, rng.randint(0, 6), indices=range(24)) for _ in range(taps)]
    weights = [[random_fiber(rng, rng.randint(0, 6), indices=range(24)) for _ in range(taps)]
               for _ in range(PES)]
    case.add(Layer(activation, weights, gap=2, throttle=True))

    # trickle dead weights in while the activations wait in the last tap
    taps = MAX_TAPS
    activation = [[] for _ in range(taps - 1)] + [random_fiber(rng, 4, indices=range(16))]
    weights = [[[(tap % 16, e4m3(1))] for tap in range(taps - 1)] + [random_fiber(rng, 3, indices=range(16))]
               for _ in range(PES)]
    case.add(Layer(activation, weights, gap=0, throttle=True))
    return case


# Test: reset

def reset_case():
    rng = random.Random(808)
    case = CaseFile("reset", "reset in mid-layer and starts right after reset")

    def products_layer(count, **options):
        channels = [random_products(rng, count, MODERATE_CODES) for _ in range(PES)]
        activation, weights = product_fibers(channels)
        case.add(Layer(activation, weights, **options))

    def dense_layer(count, **options):
        indices = sorted(rng.sample(range(4096), count))
        activation = [[(index, rng.choice(MODERATE_CODES)) for index in indices]]
        weights = [[[(index, rng.choice(MODERATE_CODES)) for index in indices]] for _ in range(PES)]
        weights[4][0][5] = (weights[4][0][5][0], NAN_W)
        case.add(Layer(activation, weights, **options))

    products_layer(6, accumulate=True, gap=0)
    dense_layer(200, accumulate=True, gap=0, abort=(ABORT_AFTER_START, 30, 4))
    products_layer(5, gap=0)
    products_layer(7, gap=2, abort=(ABORT_AFTER_DONE, 5, 3))
    products_layer(4, gap=0)
    products_layer(6, accumulate=True, gap=1)
    products_layer(3, reset_before=4, gap=0)
    dense_layer(40, accumulate=True, gap=0)
    products_layer(3, reset_before=3, gap=5)

    # cut the drain with a two-cycle reset as it reads the last PE
    # The pin goes low two cycles after r_done is seen, so the tile's reset
    # meets the edge that reads PE 5's sum, and no beat may follow it.
    products_layer(4, gap=0, abort=(ABORT_AFTER_DONE, 2, 2))
    products_layer(4, gap=0)
    return case


# Test: random layers

def random_case():
    rng = random.Random(909)
    case = CaseFile("random", "random layers with random settings")
    for _ in range(14):
        taps = rng.randint(1, 16)
        density = rng.choice((2, 6, 12))
        span = rng.choice((32, 256, 4096))
        activation = [random_fiber(rng, rng.randint(0, density), FINITE_CODES, range(span))
                      for _ in range(taps)]
        weights = [[random_fiber(rng, rng.randint(0, density), FINITE_CODES, range(span))
                    for _ in range(taps)] for _ in range(PES)]
        scales = [random_scale(rng, -10, 4) for _ in range(PES)]
        case.add(Layer(activation, weights, scales=scales, relu=rng.random() < 0.5,
                       accumulate=rng.random() < 0.3, gap=rng.randint(0, 4),
                       throttle=rng.random() < 0.5))
    return case


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    for build in (taps_case, workload_case, results_case, back_to_back_case, accumulate_case,
                  overflow_case, dead_case, reset_case, random_case):
        build().write()


if __name__ == "__main__":
    main()
