#!/usr/bin/env python3
# Rotary attention reference model

import argparse
import collections
import operator
import os
import sys

TAG_ACTIVATION = 0
TAG_SWAP = 1
TAG_WEIGHTS = 2
TAG_HEADER = 3

FRAMES = 8
SLOTS = 128
HEADS = 4
DIMENSIONS = 64
PAIRS = 32
CHANNELS = 256
TAPS = 15
HISTORY_FRAMES = 14
POSITIONS = 4096

RING_WORDS = SLOTS * HEADS * 4
HISTORY_WORDS = HISTORY_FRAMES * 16
SWAP_IN_WORDS = 2 * RING_WORDS + HISTORY_WORDS
WEIGHT_WORDS = 256
ACTIVATION_FRAME_WORDS = 48
CONV_FRAME_WORDS = 32
CHUNK_LAYER_WORDS = (1 + SWAP_IN_WORDS + WEIGHT_WORDS
                     + FRAMES * (ACTIVATION_FRAME_WORDS + CONV_FRAME_WORDS))

OUT0_WORDS = 2 * FRAMES * 16
OUT1_WORDS = FRAMES * 32
OUT2_WORDS = HISTORY_WORDS

DEFAULT_CONFIG = 0x703

EXPONENT_TABLE = (32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
                  23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109)


class StreamError(Exception):
    pass


# Arithmetic

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat8(value):
    return max(-128, min(127, value))


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def compose_raw(cf, sf, cc, sc):
    return round_shift(cf * cc - sf * sc, 14), round_shift(sf * cc + cf * sc, 14)


def compose(cf, sf, cc, sc):
    c, s = compose_raw(cf, sf, cc, sc)
    return sat16(c), sat16(s)


def rotate_raw(x, y, c, s):
    return round_shift(x * c - y * s, 14), round_shift(x * s + y * c, 14)


def rotate(x, y, c, s):
    xr, yr = rotate_raw(x, y, c, s)
    return sat8(xr), sat8(yr)


def exponent(distance):
    if distance >= 256:
        return 0
    return EXPONENT_TABLE[distance % 16] >> (distance // 16)


def reciprocal(total):
    return (1 << 30) // total


def hard_sigmoid(value):
    return min(max(32 + value, 0), 64)


def glu(a, b):
    return sat8((a * hard_sigmoid(b) + 32) >> 6)


def swish(z):
    return sat8((z * hard_sigmoid(z) + 32) >> 6)


# Word packing

def unpack_int8(word):
    return [signed(word >> (8 * i), 8) for i in range(16)]


def pack_int8(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def pack_header(layer, utterance_start, valid_count, position, ring_pointer, reserved=0):
    fields = 0xFF | (1 << 8) | (0xFF << 16) | (0xFFF << 32) | (0x7F << 48)
    word = reserved & ((1 << 128) - 1) & ~fields
    word |= layer & 0xFF
    word |= (1 << 8) if utterance_start else 0
    word |= (valid_count & 0xFF) << 16
    word |= (position & 0xFFF) << 32
    word |= (ring_pointer & 0x7F) << 48
    return word


Header = collections.namedtuple(
    "Header", "layer utterance_start valid_count position ring_pointer")


def unpack_header(word):
    return Header(layer=word & 0xFF,
                  utterance_start=(word >> 8) & 1,
                  valid_count=(word >> 16) & 0xFF,
                  position=(word >> 32) & 0xFFF,
                  ring_pointer=(word >> 48) & 0x7F)


# Hex files

def encode_input(tag, last, data):
    return "%033x" % ((last << 130) | (tag << 128) | data)


def decode_input(line):
    value = int(line, 16)
    return (value >> 128) & 3, (value >> 130) & 1, value & ((1 << 128) - 1)


def encode_output(last, data):
    return "%033x" % ((last << 128) | data)


def decode_output(line):
    value = int(line, 16)
    return (value >> 128) & 1, value & ((1 << 128) - 1)


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(line)
    return values


# Angle tables

class AngleTables:

    def __init__(self, words, events=None):
        if len(words) != 4 * 256:
            raise ValueError("angle tables need 1024 words, got %d" % len(words))
        self.words = list(words)
        self.events = events if events is not None else collections.Counter()
        self.cache = {}

    def entry(self, table, index, frequency):
        group = (frequency % 16) // 4
        lane = frequency % 4
        word = self.words[256 * table + 4 * index + group]
        pair = word >> (32 * lane)
        return signed(pair, 16), signed(pair >> 16, 16)

    def fine(self, position, frequency):
        return self.entry(frequency // 16, position % 64, frequency)

    def coarse(self, position, frequency):
        return self.entry(2 + frequency // 16, position // 64, frequency)

    def pairs(self, position):
        if position not in self.cache:
            pairs = []
            for frequency in range(PAIRS):
                cf, sf = self.fine(position, frequency)
                cc, sc = self.coarse(position, frequency)
                c, s = compose_raw(cf, sf, cc, sc)
                if c != sat16(c) or s != sat16(s):
                    self.events["composition saturated"] += 1
                pairs.append((sat16(c), sat16(s)))
            self.cache[position] = pairs
        return self.cache[position]


# Engine

class Result:

    def __init__(self):
        self.out = {0: [], 1: [], 2: []}
        self.chunk_layers = []

    def emit(self, tag, words):
        for i, word in enumerate(words):
            self.out[tag].append((1 if i == len(words) - 1 else 0, word))


class Engine:

    def __init__(self, tables, config=DEFAULT_CONFIG):
        self.events = collections.Counter()
        self.tables = AngleTables(tables, self.events)
        self.score_shift = config & 0xF
        self.conv_shift = (config >> 8) & 0xF

    def run(self, stream):
        result = Result()
        index = 0
        while index < len(stream):
            index = self.chunk_layer(stream, index, result)
        return result

    def take_group(self, stream, index, tag, words, name):
        if index + words > len(stream):
            raise StreamError("word %d: stream ends inside the %s" % (index, name))
        data = []
        for i in range(words):
            word_tag, last, word = stream[index + i]
            if word_tag != tag:
                raise StreamError("word %d: tag %d in the %s, expected %d"
                                  % (index + i, word_tag, name, tag))
            if last != (1 if i == words - 1 else 0):
                raise StreamError("word %d: last %d at word %d of the %s"
                                  % (index + i, last, i, name))
            data.append(word)
        return data

    def chunk_layer(self, stream, index, result):
        record = {
            "header_index": index,
            "out_index": tuple(len(result.out[tag]) for tag in range(3)),
        }

        # Decode header
        header = unpack_header(self.take_group(stream, index, TAG_HEADER, 1, "header")[0])
        index += 1
        count = 0 if header.utterance_start else min(header.valid_count, SLOTS)
        record.update(header._asdict())
        record["count"] = count

        # Load swap-in
        swap = self.take_group(stream, index, TAG_SWAP, SWAP_IN_WORDS, "swap-in")
        index += SWAP_IN_WORDS
        key_ring = self.load_ring(swap[:RING_WORDS])
        value_ring = self.load_ring(swap[RING_WORDS:2 * RING_WORDS])
        if header.utterance_start:
            history = [[0] * CHANNELS for _ in range(HISTORY_FRAMES)]
            self.events["history zeroed"] += 1
        else:
            history = self.load_history(swap[2 * RING_WORDS:])

        # Load weight set
        weight_words = self.take_group(stream, index, TAG_WEIGHTS, WEIGHT_WORDS, "weight set")
        index += WEIGHT_WORDS
        taps = [sum((unpack_int8(weight_words[16 * k + group]) for group in range(16)), [])
                for k in range(TAPS)]
        bias = sum((unpack_int8(weight_words[240 + group]) for group in range(16)), [])

        # Attend over the ring frame by frame
        attention = []
        swap_out = []
        for frame in range(FRAMES):
            words = self.take_group(stream, index, TAG_ACTIVATION, ACTIVATION_FRAME_WORDS,
                                    "activation frame %d" % frame)
            index += ACTIVATION_FRAME_WORDS
            position = (header.position + frame) % POSITIONS
            slot = (header.ring_pointer + frame) % SLOTS
            pairs = self.tables.pairs(position)
            query = [self.rotate_word(words[i], i % 4, pairs) for i in range(16)]
            key = [self.rotate_word(words[16 + i], i % 4, pairs) for i in range(16)]
            value = words[32:48]
            key_ring[slot] = self.word_heads(key)
            value_ring[slot] = self.word_heads(value)
            result.emit(1, key)
            result.emit(1, value)
            swap_out.append((key, value))
            valid = min(SLOTS, count + frame + 1)
            query_heads = self.word_heads(query)
            heads = [self.attend(query_heads[h], key_ring, value_ring, h, slot, valid)
                     for h in range(HEADS)]
            attention.append([pack_int8(heads[w // 4][16 * (w % 4):16 * (w % 4) + 16])
                              for w in range(16)])

        # Gate and convolve
        conv_out = []
        for frame in range(FRAMES):
            words = self.take_group(stream, index, TAG_ACTIVATION, CONV_FRAME_WORDS,
                                    "convolution frame %d" % frame)
            index += CONV_FRAME_WORDS
            a = sum((unpack_int8(words[group]) for group in range(16)), [])
            b = sum((unpack_int8(words[16 + group]) for group in range(16)), [])
            history.append(self.gate(a, b))
            window = history[frame:frame + TAPS]
            outputs = [self.convolve(window, taps, bias, channel) for channel in range(CHANNELS)]
            conv_out.append([pack_int8(outputs[16 * group:16 * group + 16])
                             for group in range(16)])

        # Emit results per tag
        for words in attention + conv_out:
            result.emit(0, words)
        history_out = [pack_int8(frame[16 * group:16 * group + 16])
                       for frame in history[FRAMES:] for group in range(16)]
        result.emit(2, history_out)

        result.chunk_layers.append(record)
        return index

    def load_ring(self, words):
        ring = [[[0] * DIMENSIONS for _ in range(HEADS)] for _ in range(SLOTS)]
        for i, word in enumerate(words):
            slot, head, part = i // 16, (i // 4) % 4, i % 4
            ring[slot][head][16 * part:16 * part + 16] = unpack_int8(word)
        return ring

    def load_history(self, words):
        frames = [[0] * CHANNELS for _ in range(HISTORY_FRAMES)]
        for i, word in enumerate(words):
            frame, group = i // 16, i % 16
            frames[frame][16 * group:16 * group + 16] = unpack_int8(word)
        return frames

    def word_heads(self, words):
        return [sum((unpack_int8(words[4 * h + part]) for part in range(4)), [])
                for h in range(HEADS)]

    def rotate_word(self, word, part, pairs):
        values = unpack_int8(word)
        rotated = []
        for m in range(8):
            c, s = pairs[8 * part + m]
            xr, yr = rotate_raw(values[2 * m], values[2 * m + 1], c, s)
            if xr != sat8(xr) or yr != sat8(yr):
                self.events["rotation saturated"] += 1
            rotated += [sat8(xr), sat8(yr)]
        return pack_int8(rotated)

    def attend(self, query, key_ring, value_ring, head, newest, valid):
        # Score the valid slots, oldest first
        scores = []
        for order in range(SLOTS - valid, SLOTS):
            slot = (newest + 1 + order) % SLOTS
            dot = sum(map(operator.mul, query, key_ring[slot][head]))
            raw = round_shift(dot, self.score_shift)
            if raw != sat16(raw):
                self.events["score saturated"] += 1
            scores.append((slot, sat16(raw)))
        self.events["slot masked"] += SLOTS - valid
        maximum = max(score for _, score in scores)

        # Weight the values
        total = 0
        accumulators = [0] * DIMENSIONS
        for slot, score in scores:
            weight = exponent(maximum - score)
            if maximum - score >= 256:
                self.events["exponent beyond table"] += 1
            elif weight == 0:
                self.events["exponent shifted out"] += 1
            total += weight
            values = value_ring[slot][head]
            for k in range(DIMENSIONS):
                accumulators[k] += weight * values[k]

        # Normalize
        factor = reciprocal(total)
        return [sat8(round_shift(acc * factor, 30)) for acc in accumulators]

    def gate(self, a, b):
        for value in b:
            if hard_sigmoid(value) == 0:
                self.events["gate closed"] += 1
            elif hard_sigmoid(value) == 64:
                self.events["gate open"] += 1
        return [glu(a[c], b[c]) for c in range(CHANNELS)]

    def convolve(self, window, taps, bias, channel):
        total = 0
        for k in range(TAPS):
            total += taps[k][channel] * window[k][channel]
        z = round_shift(total, self.conv_shift) + bias[channel]
        if z != sat8(z):
            self.events["convolution saturated"] += 1
        z = sat8(z)
        if hard_sigmoid(z) == 0:
            self.events["swish zero"] += 1
        elif hard_sigmoid(z) == 64:
            self.events["swish linear"] += 1
        return swish(z)


# Self test

def attention_example():
    # Score 64 against 0 gives weights 32768 and 2048 on the values 100 and -50
    engine = Engine([0] * 1024, config=0x700)
    key_ring = [[[0] * DIMENSIONS for _ in range(HEADS)] for _ in range(SLOTS)]
    value_ring = [[[0] * DIMENSIONS for _ in range(HEADS)] for _ in range(SLOTS)]
    key_ring[5][1] = [1] * DIMENSIONS
    value_ring[5][1] = [100] * DIMENSIONS
    value_ring[4][1] = [-50] * DIMENSIONS
    return engine.attend([1] * DIMENSIONS, key_ring, value_ring, 1, 5, 2)


def selftest():
    checks = [
        ("round_shift(5, 1)", round_shift(5, 1), 3),
        ("round_shift(-5, 1)", round_shift(-5, 1), -2),
        ("round_shift(-6, 2)", round_shift(-6, 2), -1),
        ("compose 22.5 + 22.5 degrees", compose(15137, 6270, 15137, 6270), (11585, 11586)),
        ("compose -1 x -1 saturates", compose(-32768, 0, -32768, 0), (32767, 0)),
        ("rotate (127, -127) by 45 degrees", rotate(127, -127, 11585, 11585), (127, 0)),
        ("rotate (-100, 90) by 45 degrees", rotate(-100, 90, 11585, 11585), (-128, -7)),
        ("exponent d = 0", exponent(0), 32768),
        ("exponent d = 37", exponent(37), 6596),
        ("exponent d = 255", exponent(255), 0),
        ("exponent d = 65535", exponent(65535), 0),
        ("reciprocal 32768", reciprocal(32768), 32768),
        ("reciprocal 98304", reciprocal(98304), 10922),
        ("reciprocal 4194304", reciprocal(4194304), 256),
        ("glu(40, 16)", glu(40, 16), 30),
        ("glu(-128, 100)", glu(-128, 100), -128),
        ("glu(-3, -1)", glu(-3, -1), -1),
        ("glu(77, -40)", glu(77, -40), 0),
        ("swish(10)", swish(10), 7),
        ("swish(-20)", swish(-20), -4),
        ("swish(127)", swish(127), 127),
    ]
    checks.append(("attention over two slots", attention_example(), [91] * DIMENSIONS))
    for k in range(16):
        checks.append(("exponent table entry %d" % k, EXPONENT_TABLE[k],
                       int(32768 * 2 ** (-k / 16) + 0.5)))

    misses = 0
    for name, got, expected in checks:
        status = "ok" if got == expected else "MISS"
        if got != expected:
            misses += 1
        print("selftest %-36s %-4s got %s expected %s" % (name, status, got, expected))
    print("selftest: %d checks, %d misses" % (len(checks), misses))
    return 1 if misses else 0


# Case check

def check_case(folder):
    tables = [int(line, 16) for line in read_hex(os.path.join(folder, "tables.hex"))]
    stream = [decode_input(line) for line in read_hex(os.path.join(folder, "input.hex"))]
    meta = [int(line, 16) for line in read_hex(os.path.join(folder, "meta.hex"))]
    print("case %s: %d input words, CONFIG 0x%x" % (folder, len(stream), meta[0]))

    result = Engine(tables, meta[0]).run(stream)

    failures = 0
    for tag in range(3):
        expected = [decode_output(line)
                    for line in read_hex(os.path.join(folder, "out%d.hex" % tag))]
        misses = sum(1 for got, want in zip(result.out[tag], expected) if got != want)
        if len(expected) != len(result.out[tag]):
            misses += 1
        print("case %s: out%d %d words, %d differ"
              % (folder, tag, len(result.out[tag]), misses))
        failures += misses
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Rotary attention reference model")
    parser.add_argument("--selftest", action="store_true", help="check hand-computed values")
    parser.add_argument("--case", action="append", default=[],
                        help="recompute the outputs of a case folder and compare")
    options = parser.parse_args()

    status = 0
    if options.selftest:
        status |= selftest()
    for folder in options.case:
        status |= check_case(folder)
    if not options.selftest and not options.case:
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
