# Iguana-SCA reference model

from dataclasses import dataclass, field

ACC_BITS = 50
FRACTION_BITS = 18
WORDS = 256
ENTRIES_PER_WORD = 6
TILES = 8
PES = 6
BEAT_RESULTS = 8
BEATS = TILES * PES // BEAT_RESULTS
FP32_NAN = 0x7FC00000
E4M3_NAN = 0x7F
E4M3_MAX = 0x7E


# Rounding helper

def _round_shift(magnitude, shift):
    """Divide a non-negative integer by 2**shift, rounding to nearest even."""
    if shift <= 0:
        return magnitude << -shift
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# E4M3 and the product

def e4m3_decode(code):
    """Return (is_nan, value * 2**9) of an E4M3 code.

    Fields follow the sign, biased exponent and hidden bit of the IEEE
    layout (Single Precision Floating Point Multiplier on FPGA, section
    2.2.2 Storage Layout), here with a 4-bit exponent of bias 7 and a
    3-bit fraction. Every E4M3 value is exact on a grid of 2**-9.
    """
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    fraction = code & 0x7
    if exponent == 0xF and fraction == 0x7:
        return True, 0
    if exponent == 0:
        return False, sign * fraction
    return False, sign * ((8 + fraction) << (exponent - 1))


def product_fixed(a_code, w_code):
    """Return (nan, a * w * 2**18), the PE's exact product.

    The significands (hidden bit included) are multiplied as integers and
    the exponents added, as in the significand multiply of Single
    Precision Floating Point Multiplier on FPGA, chapter 2.
    """
    a_nan, a_value = e4m3_decode(a_code)
    w_nan, w_value = e4m3_decode(w_code)
    if a_nan or w_nan:
        return True, 0
    return False, a_value * w_value


def wrap(value, bits):
    """Wrap an integer to a two's complement range of the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass
class Accumulator:
    """One PE's sum (times 2**18, 50-bit two's complement) and sticky flags."""

    total: int = 0
    nan: bool = False
    overflow: bool = False

    def add(self, nan, product):
        if nan:
            self.nan = True
            return
        total = self.total + product
        wrapped = wrap(total, ACC_BITS)
        if wrapped != total:
            self.overflow = True
        self.total = wrapped

    def clear(self):
        self.total = 0
        self.nan = False
        self.overflow = False


# FP32 arithmetic

def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_is_nan(bits):
    _, exponent, fraction = fp32_fields(bits)
    return exponent == 0xFF and fraction != 0


def _fp32_pack(sign, magnitude, scale):
    """Round magnitude * 2**scale to FP32 with nearest even.

    The exponent range is unbounded while rounding, so a result that lies
    below 2**-126 after rounding is flushed to a zero of its sign, and one
    at or above 2**128 becomes infinity.
    """
    if magnitude == 0:
        return sign << 31
    length = magnitude.bit_length()
    shift = length - 24
    significand = _round_shift(magnitude, shift)
    if significand >> 24:
        significand >>= 1
        shift += 1
    exponent = scale + shift + 23
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def fix_to_fp32(total):
    """Convert a sum (times 2**18) to FP32, nearest even; zero gives +0.

    Rounding to nearest follows Zamfirescu, Floating Point Types for
    Synthesis, section Floating Point Numbers, with ties to even.
    """
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    return _fp32_pack(sign, abs(total), -FRACTION_BITS)


def fp32_mul(a_bits, b_bits):
    """FP32 product, nearest even, with the drain's special cases.

    NaN in gives NaN, infinity times zero gives NaN, infinity otherwise a
    signed infinity. Subnormal operands count as zeros of their sign, and a
    result below 2**-126 after rounding is a signed zero.
    """
    a_sign, a_exponent, a_fraction = fp32_fields(a_bits)
    b_sign, b_exponent, b_fraction = fp32_fields(b_bits)
    sign = a_sign ^ b_sign
    if fp32_is_nan(a_bits) or fp32_is_nan(b_bits):
        return FP32_NAN
    a_inf = a_exponent == 0xFF
    b_inf = b_exponent == 0xFF
    a_zero = a_exponent == 0
    b_zero = b_exponent == 0
    if a_inf or b_inf:
        if a_zero or b_zero:
            return FP32_NAN
        return (sign << 31) | 0x7F800000
    if a_zero or b_zero:
        return sign << 31
    product = ((1 << 23) | a_fraction) * ((1 << 23) | b_fraction)
    scale = (a_exponent - 150) + (b_exponent - 150)
    return _fp32_pack(sign, product, scale)


def fp32_to_e4m3(bits):
    """Convert FP32 to E4M3, nearest even, saturating at 448; NaN gives 0x7F."""
    sign, exponent, fraction = fp32_fields(bits)
    sign_bit = sign << 7
    if exponent == 0xFF:
        return E4M3_NAN if fraction else sign_bit | E4M3_MAX
    if exponent == 0:
        return sign_bit
    significand = (1 << 23) | fraction
    scale = exponent - 150
    unbiased = exponent - 127
    if unbiased >= 9 or (unbiased == 8 and significand >= (7 << 21)):
        return sign_bit | E4M3_MAX

    # Round on the subnormal grid below 2**-6
    if unbiased < -6:
        return sign_bit | _round_shift(significand, -9 - scale)

    steps = _round_shift(significand, (unbiased - 3) - scale)
    if steps == 16:
        steps = 8
        unbiased += 1
    return sign_bit | ((unbiased + 7) << 3) | (steps - 8)


def drain_channel(acc, scale_bits, relu):
    """Drain one channel's accumulator to its E4M3 result.

    The accumulator is read but not cleared: the caller clears it, as the
    drain does, after reading acc.overflow.
    """
    if acc.nan:
        return E4M3_NAN
    product = fp32_mul(fix_to_fp32(acc.total), scale_bits)
    code = fp32_to_e4m3(product)
    if relu and code & 0x80:
        return 0x00
    return code


# PE merge

def merge_tap(a_fiber, w_fiber):
    """Return (steps, matches) of one PE for one tap.

    The fibers are lists of (index, value) as the PE receives them. The
    matches are the (activation value, weight value) pairs in step order.
    """
    steps = 0
    matches = []
    a_position = 0
    w_position = 0
    while a_position < len(a_fiber) and w_position < len(w_fiber):
        steps += 1
        a_index, a_value = a_fiber[a_position]
        w_index, w_value = w_fiber[w_position]
        if a_index == w_index:
            matches.append((a_value, w_value))
            a_position += 1
            w_position += 1
        elif a_index < w_index:
            a_position += 1
        else:
            w_position += 1
    return steps, matches


# Fiber packing

def pack_stream(fibers):
    """Lay fibers out as entries (index, value, last), one fiber per tap.

    An empty fiber becomes one zero entry with its last bit set.
    """
    entries = []
    for fiber in fibers:
        if not fiber:
            entries.append((0, 0x00, True))
            continue
        for position, (index, value) in enumerate(fiber):
            entries.append((index, value, position == len(fiber) - 1))
    return entries


def pack_words(entries):
    """Pack entries six to a 128-bit word; the last word is padded with zeros."""
    words = []
    for base in range(0, len(entries), ENTRIES_PER_WORD):
        word = 0
        for slot, (index, value, last) in enumerate(entries[base:base + ENTRIES_PER_WORD]):
            word |= (index & 0xFFF) << (20 * slot + 8)
            word |= (value & 0xFF) << (20 * slot)
            if last:
                word |= 1 << (120 + slot)
        words.append(word)
    return words


# Feeder

def _feed(words, start_word, taps):
    """Feeder rules, with the stream-relative entry number of each element.

    Returns (elements, format_error, entries_read). An element's 'entry' is
    the entry that made it; the end element's is the last entry read.
    """
    elements = []
    format_error = False
    held = None
    previous_index = None
    tap = 0
    entry_number = 0
    word_address = start_word
    finished = False
    while not finished:
        if word_address >= WORDS:
            format_error = True
            break
        word = words[word_address] if word_address < len(words) else 0
        if word >> 126:
            format_error = True
            break
        for slot in range(ENTRIES_PER_WORD):
            index = (word >> (20 * slot + 8)) & 0xFFF
            value = (word >> (20 * slot)) & 0xFF
            last = (word >> (120 + slot)) & 1
            entry_number += 1
            if value & 0x7F == 0:
                makes_element = False
            elif previous_index is not None and index <= previous_index:
                makes_element = False
                format_error = True
            else:
                makes_element = True
            if makes_element:
                if held is not None:
                    elements.append(held)
                held = {"end": 0, "last": 0, "tap": tap, "index": index,
                        "value": value, "entry": entry_number - 1}
                previous_index = index
            if last:
                if held is not None:
                    held["last"] = 1
                    elements.append(held)
                    held = None
                tap += 1
                previous_index = None
                if tap == taps:
                    finished = True
                    break
        word_address += 1

    # Flush the element in hand when the stream is cut short
    if held is not None:
        held["last"] = 1
        elements.append(held)
    elements.append({"end": 1, "last": 0, "tap": 0, "index": 0, "value": 0,
                     "entry": max(entry_number - 1, 0)})
    return elements, format_error, entry_number


def feed_stream(words, start_word, taps):
    """Return (elements, format_error) of one stream under the feeder rules.

    Each element is a dict with keys end, last, tap, index and value, in
    the order sent. A stream cut by a reserved bit or by the end of word
    255 sends its element in hand with last set, then the end element.
    """
    elements, format_error, _ = _feed(words, start_word, taps)
    keys = ("end", "last", "tap", "index", "value")
    return [{key: element[key] for key in keys} for element in elements], format_error


def fibers_by_tap(elements):
    """Group a stream's elements into {tap: [(index, value), ...]}."""
    fibers = {}
    for element in elements:
        if element["end"]:
            break
        fibers.setdefault(element["tap"], []).append((element["index"], element["value"]))
    return fibers


# Layer function

@dataclass
class Settings:
    taps: int
    wstart: list
    astart: list
    scale: list
    relu: bool = False
    accumulate: bool = False


@dataclass
class LayerResult:
    settings_error: bool = False
    format_error: bool = False
    overflow: bool = False
    mac_count: int = 0
    step_count: int = 0
    beats: list = field(default_factory=list)
    weight_streams: list = field(default_factory=list)
    activation_streams: list = field(default_factory=list)


def new_accumulators():
    return [[Accumulator() for _ in range(PES)] for _ in range(TILES)]


def result_position(tile, channel):
    return PES * tile + channel


def pack_results(results):
    """Pack the layer's FP8 sequence eight to a 64-bit beat, position 8i + j in bits [8j+7:8j]."""
    beats = [0] * BEATS
    for position, code in enumerate(results):
        beats[position // BEAT_RESULTS] |= code << (8 * (position % BEAT_RESULTS))
    return beats


def beat_tiles(beat):
    """Tiles whose results lie in a beat."""
    first = beat * BEAT_RESULTS // PES
    last = (beat * BEAT_RESULTS + BEAT_RESULTS - 1) // PES
    return range(first, last + 1)


def weight_buffer(channel):
    return channel % 4


def activation_buffer(tile):
    return 4 + tile // 2


def run_streams(weight_streams, activation_streams, scales, relu, accumulate, accumulators):
    """Merge, accumulate and drain given the fourteen streams' elements.

    Returns (beats, overflow, mac_count, step_count) and updates the
    accumulators ([tile][channel]). An accumulate pass drains nothing.
    """
    weight_fibers = [fibers_by_tap(stream) for stream in weight_streams]
    mac_count = 0
    step_count = 0
    for tile in range(TILES):
        activation_fibers = fibers_by_tap(activation_streams[tile])
        for channel in range(PES):
            acc = accumulators[tile][channel]
            for tap, a_fiber in sorted(activation_fibers.items()):
                w_fiber = weight_fibers[channel].get(tap)
                if not w_fiber:
                    continue
                steps, matches = merge_tap(a_fiber, w_fiber)
                step_count += steps
                mac_count += len(matches)
                for a_value, w_value in matches:
                    acc.add(*product_fixed(a_value, w_value))

    if accumulate:
        return [], False, mac_count, step_count

    # Drain every channel into the layer's sequence
    results = []
    overflow = False
    for tile in range(TILES):
        for channel in range(PES):
            acc = accumulators[tile][channel]
            results.append(drain_channel(acc, scales[channel], relu))
            overflow |= acc.overflow
            acc.clear()
    return pack_results(results), overflow, mac_count, step_count


def run_layer(buffers, settings, accumulators):
    """Run one layer (or pass) of the array.

    buffers holds the eight buffers' words in s_axis_tdest order (weight
    buffers 0 to 3, then activation buffers 0 to 3), settings is a
    Settings, and accumulators is new_accumulators() or the state that an
    accumulate pass left. Returns a LayerResult.
    """
    result = LayerResult()
    if settings.taps == 0:
        result.settings_error = True
        return result
    for channel in range(PES):
        elements, error = feed_stream(buffers[weight_buffer(channel)],
                                      settings.wstart[channel], settings.taps)
        result.weight_streams.append(elements)
        result.format_error |= error
    for tile in range(TILES):
        elements, error = feed_stream(buffers[activation_buffer(tile)],
                                      settings.astart[tile], settings.taps)
        result.activation_streams.append(elements)
        result.format_error |= error
    beats, overflow, macs, steps = run_streams(
        result.weight_streams, result.activation_streams, settings.scale,
        settings.relu, settings.accumulate, accumulators)
    result.beats = beats
    result.overflow = overflow
    result.mac_count = macs
    result.step_count = steps
    return result


def load_packet(buffer_words, packet):
    """Write a packet into a buffer image from word 0; returns the load error."""
    for address, word in enumerate(packet[:WORDS]):
        buffer_words[address] = word
    return len(packet) > WORDS


# Layer cycle predictor
#
# A cycle-level simulation of the coupled array. Edge 0 is the copy of the
# settings, so the edge at which the end is seen equals LAYER_CYCLES. The
# values below that the documents leave open are estimates of this model.

CREDITS = 16
LINK_WIDTH = 2
FEEDER_START_EDGE = 9
SRAM_TO_SEND = 2
FEEDER_ENTRIES_PER_CYCLE = 2
FEEDER_ENTRY_SPACE = 12
FEEDER_QUEUE = 4
MULTIPLY_LATENCY = 4
DRAIN_LATENCY = PES + 4
COLLECTOR_LATENCY = 2
END_SEEN = 1
TOLERANCE_PERCENT = 10
TOLERANCE_CYCLES = 40


def cycles_tolerance(predicted):
    """Allowed distance between LAYER_CYCLES and the prediction."""
    return predicted * TOLERANCE_PERCENT // 100 + TOLERANCE_CYCLES


def weight_slices(channel, tile):
    return 1 + abs(tile // 2 - channel % 4)


def _key(element):
    return (element["end"], element["tap"], element["index"])


class _Feeder:
    def __init__(self, words, start_word, taps, consumers):
        self.elements, _, self.entries = _feed(words, start_word, taps)
        self.words_needed = (self.entries + ENTRIES_PER_WORD - 1) // ENTRIES_PER_WORD
        terminal = self.entries
        self.release = [min(element["entry"] + 2, terminal) for element in self.elements]
        self.release[-1] = terminal
        self.words_requested = 0
        self.word_ready = []
        self.words_arrived = 0
        self.unpacked = 0
        self.released = 0
        self.sent = 0
        self.credits = [CREDITS] * consumers

    def wants_word(self, edge):
        if self.words_requested >= self.words_needed or edge <= FEEDER_START_EDGE:
            return False
        buffered = self.words_requested * ENTRIES_PER_WORD - self.unpacked
        return buffered + ENTRIES_PER_WORD <= FEEDER_ENTRY_SPACE

    def unpack(self, edge):
        while self.words_arrived < len(self.word_ready) and self.word_ready[self.words_arrived] <= edge:
            self.words_arrived += 1
        if self.released - self.sent >= FEEDER_QUEUE:
            return
        available = min(self.words_arrived * ENTRIES_PER_WORD, self.entries)
        self.unpacked = min(self.unpacked + FEEDER_ENTRIES_PER_CYCLE, available)
        while self.released < len(self.elements) and self.release[self.released] <= self.unpacked:
            self.released += 1

    def sendable(self):
        return min(LINK_WIDTH, self.released - self.sent, min(self.credits))


def predict_cycles(buffers, settings):
    """Predict LAYER_CYCLES of one layer with m_axis always ready."""
    feeders = []
    for channel in range(PES):
        feeders.append(_Feeder(buffers[weight_buffer(channel)], settings.wstart[channel],
                               settings.taps, TILES))
    for tile in range(TILES):
        feeders.append(_Feeder(buffers[activation_buffer(tile)], settings.astart[tile],
                               settings.taps, 1))
    sram_users = {}
    for channel in range(PES):
        sram_users.setdefault(weight_buffer(channel), []).append(channel)
    for tile in range(TILES):
        sram_users.setdefault(activation_buffer(tile), []).append(PES + tile)
    last_served = {sram: None for sram in sram_users}

    # Edge at which each element can take part in a step, per tile
    weight_arrival = [[[None] * len(feeders[channel].elements) for _ in range(TILES)]
                      for channel in range(PES)]
    activation_arrival = [[None] * len(feeders[PES + tile].elements) for tile in range(TILES)]
    weight_head = [[0] * PES for _ in range(TILES)]
    activation_head = [[0] * PES for _ in range(TILES)]
    activation_removed = [[0] * len(feeders[PES + tile].elements) for tile in range(TILES)]
    activation_freed = [0] * TILES
    finished = [[None] * PES for _ in range(TILES)]
    last_update = [0] * TILES
    credit_returns = {}

    edge = 0
    limit = 200000
    while edge < limit:
        edge += 1

        # Return credits due at this edge
        for feeder_number, consumer, count in credit_returns.pop(edge, []):
            feeders[feeder_number].credits[consumer] += count

        # Serve word reads, the feeder not served last winning a tie
        for sram, users in sram_users.items():
            candidates = [user for user in users if feeders[user].wants_word(edge)]
            if not candidates:
                continue
            if len(candidates) > 1 and last_served[sram] in candidates:
                candidates.remove(last_served[sram])
            chosen = candidates[0]
            last_served[sram] = chosen
            feeders[chosen].words_requested += 1
            feeders[chosen].word_ready.append(edge + SRAM_TO_SEND)

        # Unpack entries and send elements
        for number, feeder in enumerate(feeders):
            feeder.unpack(edge)
            count = feeder.sendable()
            for position in range(feeder.sent, feeder.sent + count):
                if number < PES:
                    for tile in range(TILES):
                        weight_arrival[number][tile][position] = edge + weight_slices(number, tile) + 3
                else:
                    activation_arrival[number - PES][position] = edge + 1 + 3
            feeder.sent += count
            feeder.credits = [credit - count for credit in feeder.credits]

        # Step every PE
        for tile in range(TILES):
            activation = feeders[PES + tile].elements
            arrival_a = activation_arrival[tile]
            for channel in range(PES):
                if finished[tile][channel] is not None:
                    continue
                weights = feeders[channel].elements
                arrival_w = weight_arrival[channel][tile]
                w_position = weight_head[tile][channel]
                a_position = activation_head[tile][channel]
                w_ready = arrival_w[w_position] is not None and arrival_w[w_position] <= edge
                a_ready = arrival_a[a_position] is not None and arrival_a[a_position] <= edge
                if not (w_ready and a_ready):
                    continue
                w_element = weights[w_position]
                a_element = activation[a_position]
                w_removed = 0
                a_removed = 0
                if w_element["end"] and a_element["end"]:
                    finished[tile][channel] = edge
                    continue
                w_group = (w_element["end"], w_element["tap"])
                a_group = (a_element["end"], a_element["tap"])
                if w_group != a_group:
                    if w_group < a_group:
                        w_removed = 1
                        following = w_position + 1
                        if (arrival_w[following] is not None and arrival_w[following] <= edge
                                and (weights[following]["end"], weights[following]["tap"]) < a_group):
                            w_removed = 2
                    else:
                        a_removed = 1
                        following = a_position + 1
                        if (arrival_a[following] is not None and arrival_a[following] <= edge
                                and (activation[following]["end"], activation[following]["tap"]) < w_group):
                            a_removed = 2
                elif w_element["index"] == a_element["index"]:
                    w_removed = 1
                    a_removed = 1
                    last_update[tile] = max(last_update[tile], edge + MULTIPLY_LATENCY)
                elif w_element["index"] < a_element["index"]:
                    w_removed = 1
                    a_removed = 1 if w_element["last"] else 0
                else:
                    a_removed = 1
                    w_removed = 1 if a_element["last"] else 0
                if w_removed:
                    weight_head[tile][channel] += w_removed
                    due = edge + weight_slices(channel, tile) + 2
                    credit_returns.setdefault(due, []).append((channel, tile, w_removed))
                for position in range(a_position, a_position + a_removed):
                    activation_removed[tile][position] += 1
                activation_head[tile][channel] += a_removed

            # Free activation entries that every PE has removed
            freed = activation_freed[tile]
            while freed < len(activation) and activation_removed[tile][freed] == PES:
                freed += 1
            if freed > activation_freed[tile]:
                credit_returns.setdefault(edge + 3, []).append(
                    (PES + tile, 0, freed - activation_freed[tile]))
                activation_freed[tile] = freed

        if all(finished[tile][channel] is not None for tile in range(TILES) for channel in range(PES)):
            break

    # Tile done, drain and collector
    done = []
    for tile in range(TILES):
        last = max([last_update[tile]] + finished[tile])
        done.append(last + 1)
    if settings.accumulate:
        return max(done[tile] + tile // 2 + 1 for tile in range(TILES)) + END_SEEN
    captured = [done[tile] + DRAIN_LATENCY + 1 + tile // 2 + COLLECTOR_LATENCY for tile in range(TILES)]
    offered = 0
    for beat in range(BEATS):
        offered = max(max(captured[tile] for tile in beat_tiles(beat)), offered + 1)
    return offered + 1 + END_SEEN
