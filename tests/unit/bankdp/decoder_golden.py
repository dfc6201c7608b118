#!/usr/bin/env python3
"""Reference decoding of descriptors and sampler states into record bits.

Writes the decoder's test vectors, one per line, as hexadecimal words of
{2'b0, record[281:0], header[23:0], sampler[127:0], descriptor[255:0]}.
"""

import argparse
import random

VECTOR_COUNT = 4096
SEED = 7


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def clog2(value):
    result = 0
    while (1 << result) < value:
        result += 1
    return result


class Record:
    def __init__(self):
        self.value = 0

    def put(self, high, low, data):
        width = high - low + 1
        assert 0 <= data < (1 << width), (high, low, data)
        self.value |= data << low


def decode(descriptor, sampler, header):
    record = Record()

    # header and status
    record.put(23, 0, header)
    record.put(24, 24, 1 - field(descriptor, 48, 48))
    record.put(25, 25, 1 - field(sampler, 0, 0))

    # descriptor
    base_address = field(descriptor, 47, 0)
    dimension = field(descriptor, 51, 49)
    format_code = field(descriptor, 59, 52)
    tiling = field(descriptor, 61, 60)
    width = field(descriptor, 77, 64) + 1
    height = field(descriptor, 91, 78) + 1
    depth = field(descriptor, 102, 92) + 1
    level_count = field(descriptor, 106, 103) + 1
    base_level = field(descriptor, 110, 107)
    swizzle = field(descriptor, 122, 111)
    srgb = field(descriptor, 123, 123)
    pitch = field(descriptor, 143, 128) + 1

    compressed = format_code >> 7
    if compressed:
        element_log2 = 4 if format_code & 1 else 3
        columns = (width + 3) // 4
        rows = (height + 3) // 4
    else:
        element_log2 = min(format_code & 7, 4)
        columns = width
        rows = height

    if tiling == 0:
        row_pitch = pitch * 16
    else:
        row_pitch = ((columns + 7) // 8) * 8 * (1 << element_log2)
    assert row_pitch < (1 << 22)
    slice_pitch = row_pitch * rows
    assert slice_pitch < (1 << 37)

    record.put(65, 26, base_address >> 8)
    record.put(68, 66, dimension)
    record.put(69, 69, int(dimension in (5, 6, 7)))
    record.put(70, 70, int(dimension in (4, 7)))
    record.put(78, 71, format_code)
    record.put(79, 79, srgb)
    record.put(80, 80, compressed)
    record.put(83, 81, element_log2)
    record.put(95, 84, swizzle)
    record.put(97, 96, tiling)
    record.put(112, 98, width)
    record.put(127, 113, height)
    record.put(139, 128, depth)
    record.put(143, 140, clog2(width))
    record.put(147, 144, clog2(height))
    record.put(151, 148, clog2(depth))
    record.put(155, 152, base_level)
    record.put(159, 156, min(base_level + level_count - 1, 15))
    record.put(181, 160, row_pitch)
    record.put(205, 182, (slice_pitch >> 8) & 0xFFFFFF)

    # sampler state
    mag_linear = field(sampler, 1, 1)
    min_linear = field(sampler, 2, 2)
    mip_mode = field(sampler, 4, 3)
    address_modes = [field(sampler, 7, 5), field(sampler, 10, 8), field(sampler, 13, 11)]
    max_aniso_log2 = field(sampler, 17, 14)
    compare_function = field(sampler, 20, 18)
    compare_enable = field(sampler, 21, 21)
    lod_bias = field(sampler, 34, 22)
    if lod_bias >= 1 << 12:
        lod_bias -= 1 << 13
    min_lod = field(sampler, 46, 35)
    max_lod = field(sampler, 58, 47)
    border_type = field(sampler, 60, 59)
    border_index = field(sampler, 72, 61)
    unnormalized = field(sampler, 73, 73)
    reduction = field(sampler, 75, 74)

    address_modes = [2 if mode >= 5 else mode for mode in address_modes]
    if mag_linear and min_linear:
        aniso_log2 = min(max_aniso_log2, 4)
    else:
        aniso_log2 = 0
    lod_bias = max(-4096, min(lod_bias, 4095))

    record.put(206, 206, mag_linear)
    record.put(207, 207, min_linear)
    record.put(209, 208, 2 if mip_mode == 3 else mip_mode)
    record.put(212, 210, aniso_log2)
    record.put(213, 213, int(aniso_log2 != 0))
    record.put(216, 214, address_modes[0])
    record.put(219, 217, address_modes[1])
    record.put(222, 220, address_modes[2])
    record.put(223, 223, int(3 in address_modes))
    record.put(224, 224, compare_enable)
    record.put(227, 225, compare_function if compare_enable else 0)
    record.put(240, 228, lod_bias & 0x1FFF)
    record.put(252, 241, min(min_lod, max_lod))
    record.put(264, 253, max_lod)
    record.put(266, 265, border_type)
    record.put(278, 267, border_index if border_type == 3 else 0)
    record.put(279, 279, unnormalized)
    record.put(281, 280, 0 if reduction == 3 else reduction)

    return record.value


def pick(generator, width, corners):
    if generator.random() < 0.5:
        return generator.choice(corners) & ((1 << width) - 1)
    return generator.getrandbits(width)


def place(value, high, low, data):
    mask = ((1 << (high - low + 1)) - 1) << low
    return (value & ~mask) | (data << low)


def make_descriptor(generator):
    descriptor = generator.getrandbits(256)
    extent_corners = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 31, 32, 63, 0x1FFF, 0x2000, 0x3FF8, 0x3FFF]
    descriptor = place(descriptor, 77, 64, pick(generator, 14, extent_corners))
    descriptor = place(descriptor, 91, 78, pick(generator, 14, extent_corners))
    descriptor = place(descriptor, 102, 92, pick(generator, 11, [0, 1, 2, 3, 4, 0x3FF, 0x400, 0x7FF]))
    descriptor = place(descriptor, 143, 128, pick(generator, 16, [0, 1, 7, 0x7FFF, 0xFFFE, 0xFFFF]))
    descriptor = place(descriptor, 59, 52, pick(generator, 8, [0, 1, 2, 3, 4, 5, 6, 7, 0x80, 0x81, 0xFF, 0x7F]))
    return descriptor


def make_sampler(generator):
    sampler = generator.getrandbits(128)
    lod_corners = [0, 1, 0x7FF, 0x800, 0xFFE, 0xFFF]
    sampler = place(sampler, 46, 35, pick(generator, 12, lod_corners))
    sampler = place(sampler, 58, 47, pick(generator, 12, lod_corners))
    sampler = place(sampler, 34, 22, pick(generator, 13, [0, 1, 0xFFF, 0x1000, 0x1FFF]))
    sampler = place(sampler, 17, 14, pick(generator, 4, [0, 3, 4, 5, 15]))
    return sampler


def directed_vectors():
    # every level pair, every extent around a power of two, every address mode
    descriptors = []
    for base_level in range(16):
        for level_count_minus_1 in range(16):
            value = place(0, 110, 107, base_level)
            descriptors.append(place(value, 106, 103, level_count_minus_1))
    for extent_minus_1 in range(64):
        for format_code in (0x00, 0x04, 0x80, 0x81):
            for tiling in (0, 1):
                value = place(0, 77, 64, extent_minus_1)
                value = place(value, 91, 78, 0x3FFF - extent_minus_1)
                value = place(value, 59, 52, format_code)
                descriptors.append(place(value, 61, 60, tiling))
    samplers = []
    for mode in range(512):
        samplers.append(place(0x3 << 1, 13, 5, mode))
    return descriptors, samplers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    generator = random.Random(SEED)
    descriptors, samplers = directed_vectors()
    lines = []
    for index in range(VECTOR_COUNT):
        if index < len(descriptors):
            descriptor = descriptors[index]
        else:
            descriptor = make_descriptor(generator)
        if index < len(samplers):
            sampler = samplers[index]
        else:
            sampler = make_sampler(generator)
        header = generator.getrandbits(24)
        record = decode(descriptor, sampler, header)
        word = (record << 408) | (header << 384) | (sampler << 256) | descriptor
        lines.append(f"{word:0173x}")

    with open(arguments.output, "w") as output:
        output.write("// generated by tests/unit/bankdp/decoder_golden.py; do not edit\n")
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
