# ============================================================
# framing.py  Descriptor, beat and frame formats of the cluster
# ============================================================

from dataclasses import dataclass

import numpy as np

import tdec_model

SIZE_MIN      = 40
SIZE_MAX      = 6144
TRIPLES       = 8
TRIPLE_BITS   = 15
VALUE_BITS    = 5
WORD_BITS     = 64
ERROR_FLAG    = 1 << 15

# ------------------------------------------------------------
# Descriptor
# ------------------------------------------------------------


@dataclass
class Descriptor:
    size: int
    iterations: int
    tag: int
    f1: int
    f2: int


def pack_descriptor(descriptor):
    beat0 = ((descriptor.size & 0x1FFF)
             | (descriptor.iterations & 0xF) << 13
             | (descriptor.tag & 0x7FFF) << 17)
    beat1 = (descriptor.f1 & 0x1FF) | (descriptor.f2 & 0x3FF) << 9
    return [beat0, beat1]


def unpack_descriptor(beats):
    beat0 = beats[0]
    beat1 = beats[1] if len(beats) > 1 else 0
    return Descriptor(size=beat0 & 0x1FFF,
                      iterations=(beat0 >> 13) & 0xF,
                      tag=(beat0 >> 17) & 0x7FFF,
                      f1=beat1 & 0x1FF,
                      f2=(beat1 >> 9) & 0x3FF)


def descriptor_valid(beats):
    if len(beats) != 2:
        return False
    descriptor = unpack_descriptor(beats)
    return (descriptor.size % 8 == 0
            and SIZE_MIN <= descriptor.size <= SIZE_MAX
            and descriptor.iterations != 0
            and descriptor.f1 < descriptor.size
            and descriptor.f2 < descriptor.size)


def block_beats(size):
    return size // 8 + 1


# ------------------------------------------------------------
# Codeblock beats
# ------------------------------------------------------------


def pack_triples(systematic, parity1, parity2):
    beat = 0
    mask = (1 << VALUE_BITS) - 1
    for triple, values in enumerate(zip(systematic, parity1, parity2)):
        fields = ((int(values[0]) & mask)
                  | (int(values[1]) & mask) << 5
                  | (int(values[2]) & mask) << 10)
        beat |= fields << (TRIPLE_BITS * triple)
    return beat


def pack_beats(channel):
    """Data beats and the tail beat of a (3, K + 4) array of channel values."""
    size = channel.shape[1] - 4
    beats = [pack_triples(*channel[:, first:first + TRIPLES])
             for first in range(0, size, TRIPLES)]
    beats.append(pack_triples(*channel[:, size:size + 4]))
    return beats


def signed_value(field):
    return field - (1 << VALUE_BITS) if field >> (VALUE_BITS - 1) else field


def unpack_beats(beats, size):
    channel = np.zeros((3, size + 4), dtype=np.int64)
    for number, beat in enumerate(beats):
        first = number * TRIPLES
        count = 4 if number == len(beats) - 1 else TRIPLES
        for triple in range(count):
            fields = beat >> (TRIPLE_BITS * triple)
            for stream in range(3):
                value = (fields >> (VALUE_BITS * stream)) & ((1 << VALUE_BITS) - 1)
                channel[stream, first + triple] = signed_value(value)
    return channel


# ------------------------------------------------------------
# Output frames
# ------------------------------------------------------------


@dataclass
class FrameWord:
    data: int
    keep: int
    user: int
    last: int

    def packed(self):
        return self.data | self.keep << 64 | self.user << 72 | self.last << 88


def frame(tag, bits):
    size = len(bits)
    words = []
    for first in range(0, size, WORD_BITS):
        chunk = bits[first:first + WORD_BITS]
        data = sum(int(bit) << position for position, bit in enumerate(chunk))
        keep = (1 << (len(chunk) // 8)) - 1
        words.append(FrameWord(data, keep, tag & 0x7FFF, 0))
    words[-1].last = 1
    return words


def error_frame(tag):
    return [FrameWord(0, 0, (tag & 0x7FFF) | ERROR_FLAG, 1)]


def expected_frame(descriptor_beats, codeblock_beats):
    """Frame of one descriptor and its codeblock, and the decode result if decoded."""
    descriptor = unpack_descriptor(descriptor_beats)
    if not descriptor_valid(descriptor_beats):
        return error_frame(descriptor.tag), None
    if len(codeblock_beats) != block_beats(descriptor.size):
        return error_frame(descriptor.tag), None

    channel = unpack_beats(codeblock_beats, descriptor.size)
    result = tdec_model.decode(descriptor.size, descriptor.f1, descriptor.f2,
                               channel, descriptor.iterations)
    return frame(descriptor.tag, result.bits), result
