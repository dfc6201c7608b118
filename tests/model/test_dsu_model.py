import random

import pytest

from model import dsu_model as m


def pack_lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= value << (width * lane)
    return word


def halfwave(resources, samplers):
    return pack_lanes(resources, 20), pack_lanes(samplers, 12)


def descriptor(**fields):
    layout = {
        "base_address": (47, 0), "valid": (48, 48), "dimension": (51, 49), "format": (59, 52),
        "tiling": (61, 60), "width_minus_1": (77, 64), "height_minus_1": (91, 78),
        "depth_minus_1": (102, 92), "level_count_minus_1": (106, 103), "base_level": (110, 107),
        "swizzle": (122, 111), "srgb": (123, 123), "pitch_minus_1": (143, 128),
    }
    return build(layout, fields)


def sampler_state(**fields):
    layout = {
        "valid": (0, 0), "mag_linear": (1, 1), "min_linear": (2, 2), "mip_mode": (4, 3),
        "address_u": (7, 5), "address_v": (10, 8), "address_w": (13, 11),
        "max_aniso_log2": (17, 14), "compare_function": (20, 18), "compare_enable": (21, 21),
        "lod_bias": (34, 22), "min_lod": (46, 35), "max_lod": (58, 47), "border_type": (60, 59),
        "border_index": (72, 61), "unnormalized": (73, 73), "reduction": (75, 74),
    }
    return build(layout, fields)


def build(layout, fields):
    value = 0
    for name, item in fields.items():
        high, low = layout[name]
        value |= (item & ((1 << (high - low + 1)) - 1)) << low
    return value


def addressing(record_value, high, low):
    return m.field(record_value, high, low)


# partitioning

def test_empty_halfwave_gives_nothing():
    resource, sampler = halfwave(range(16), range(16))
    assert m.partitions(resource, sampler, 0) == []
    dsu = m.Dsu()
    assert dsu.halfwave(resource, sampler, 0, 5) == []
    assert dsu.counters["halfwaves"] == 1
    assert dsu.counters["records"] == 0


def test_all_lanes_equal_is_one_partition():
    resource, sampler = halfwave([0x12345] * 16, [0x0AB] * 16)
    assert m.partitions(resource, sampler, 0xFFFF) == [(0xFFFF, 0x12345, 0x0AB)]
    record = m.Dsu().halfwave(resource, sampler, 0xFFFF, 0x55)[0]
    assert m.field(record, 6, 0) == 0x55
    assert m.field(record, 22, 7) == 0xFFFF
    assert m.field(record, 23, 23) == 1


def test_all_distinct_pairs_in_lane_order():
    resource, sampler = halfwave([lane * 3 for lane in range(16)], [7] * 16)
    parts = m.partitions(resource, sampler, 0xFFFF)
    assert [lanes for lanes, _, _ in parts] == [1 << lane for lane in range(16)]
    records = m.Dsu().halfwave(resource, sampler, 0xFFFF, 1)
    assert [m.field(r, 23, 23) for r in records] == [0] * 15 + [1]


def test_leader_is_lowest_active_lane():
    resources = [9, 1, 9, 2, 1, 9, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1]
    resource, sampler = halfwave(resources, [0] * 16)
    parts = m.partitions(resource, sampler, 0b1111_1111_1111_1110)
    assert parts[0] == (0b1111_1111_0001_0010, 1, 0)
    assert parts[1] == (0b0000_0000_0010_0100, 9, 0)
    assert parts[2] == (0b0000_0000_1100_1000, 2, 0)


def test_sampler_handle_splits_pairs():
    resource, sampler = halfwave([4] * 16, [1, 2] * 8)
    parts = m.partitions(resource, sampler, 0xFFFF)
    assert parts == [(0x5555, 4, 1), (0xAAAA, 4, 2)]


def test_inactive_lanes_are_ignored():
    rng = random.Random(3)
    mask = 0x0F0F
    base_resources = [0x100] * 16
    base_samplers = [0x20] * 16
    reference = m.partitions(*halfwave(base_resources, base_samplers), mask)
    for _ in range(20):
        resources = list(base_resources)
        samplers = list(base_samplers)
        for lane in range(16):
            if not mask >> lane & 1:
                resources[lane] = rng.getrandbits(20)
                samplers[lane] = rng.getrandbits(12)
        assert m.partitions(*halfwave(resources, samplers), mask) == reference
    assert reference == [(mask, 0x100, 0x20)]


def test_random_partitions_cover_mask_once():
    rng = random.Random(11)
    for _ in range(200):
        resources = [rng.choice([1, 2, 3, 0x80001]) for _ in range(16)]
        samplers = [rng.choice([0, 5]) for _ in range(16)]
        mask = rng.getrandbits(16)
        parts = m.partitions(*halfwave(resources, samplers), mask)
        union = 0
        leaders = []
        for lanes, resource, sampler in parts:
            assert union & lanes == 0
            union |= lanes
            leader = (lanes & -lanes).bit_length() - 1
            leaders.append(leader)
            assert (resources[leader], samplers[leader]) == (resource, sampler)
        assert union == mask
        assert leaders == sorted(leaders)


# addresses and fills

def test_miss_addresses_and_ids():
    assert m.descriptor_address(0x1000, 3) == 0x1060
    assert m.sampler_line_address(0x2000, 6) == 0x2060
    assert m.sampler_line_address(0x2000, 7) == 0x2060
    assert m.descriptor_address(0xFFFF_FFFF_FFE0, 1) == 0
    assert m.miss_id(5, 2) == 0b10110
    assert m.bank_of(0xFFFFB) == 3


def test_sampler_half_of_fill():
    line = (0xAAAA << 128) | 0x5555
    assert m.sampler_from_line(line, 4) == 0x5555
    assert m.sampler_from_line(line, 5) == 0xAAAA


# descriptor decoding

def decoded(**fields):
    return m.decode_descriptor(descriptor(**fields)) << 26


def test_descriptor_sizes_at_limits():
    record = decoded(width_minus_1=0, height_minus_1=0x3FFF, depth_minus_1=0x7FF)
    assert addressing(record, 112, 98) == 1
    assert addressing(record, 127, 113) == 16384
    assert addressing(record, 139, 128) == 2048
    assert addressing(record, 143, 140) == 0
    assert addressing(record, 147, 144) == 14
    assert addressing(record, 151, 148) == 11


def test_clog2_between_powers():
    record = decoded(width_minus_1=2, height_minus_1=4, depth_minus_1=1)
    assert addressing(record, 143, 140) == 2
    assert addressing(record, 147, 144) == 3
    assert addressing(record, 151, 148) == 1


def test_dimension_flags():
    for dimension in range(8):
        record = decoded(dimension=dimension)
        assert addressing(record, 68, 66) == dimension
        assert addressing(record, 69, 69) == int(dimension >= 5)
        assert addressing(record, 70, 70) == int(dimension in (4, 7))


@pytest.mark.parametrize("format_code,expected", [
    (0x00, 0), (0x03, 3), (0x04, 4), (0x07, 4), (0x7F, 4), (0x80, 3), (0x81, 4), (0xFE, 3), (0xFF, 4),
])
def test_element_size(format_code, expected):
    record = decoded(format=format_code)
    assert addressing(record, 83, 81) == expected
    assert addressing(record, 80, 80) == format_code >> 7
    assert addressing(record, 78, 71) == format_code


def test_last_level_saturates():
    assert addressing(decoded(base_level=9, level_count_minus_1=6), 159, 156) == 15
    assert addressing(decoded(base_level=15, level_count_minus_1=15), 159, 156) == 15
    assert addressing(decoded(base_level=3, level_count_minus_1=4), 159, 156) == 7
    assert addressing(decoded(base_level=3, level_count_minus_1=4), 155, 152) == 3


def test_linear_pitch():
    record = decoded(tiling=0, pitch_minus_1=0xFFFF, height_minus_1=0x3FFF, width_minus_1=5)
    assert addressing(record, 181, 160) == 0x100000
    assert addressing(record, 205, 182) == (0x100000 * 16384 >> 8) & 0xFFFFFF


def test_tiled_pitch_compressed():
    record = decoded(tiling=2, format=0x81, width_minus_1=0x3FFF, height_minus_1=12, pitch_minus_1=7)
    columns = 4096
    assert addressing(record, 181, 160) == columns * 16
    assert addressing(record, 205, 182) == (columns * 16 * 4) >> 8


def test_tiled_pitch_rounds_columns():
    record = decoded(tiling=1, format=0x02, width_minus_1=8, height_minus_1=0)
    assert addressing(record, 181, 160) == 16 * 4
    assert addressing(record, 205, 182) == 0


def test_base_swizzle_srgb():
    record = decoded(base_address=0xFEDCBA987654, swizzle=0xABC, srgb=1, tiling=3)
    assert addressing(record, 65, 26) == 0xFEDCBA9876
    assert addressing(record, 95, 84) == 0xABC
    assert addressing(record, 79, 79) == 1
    assert addressing(record, 97, 96) == 3


# sampler decoding

def filtered(**fields):
    return m.decode_sampler(sampler_state(**fields)) << 206


def test_mip_and_reduction_reserved_codes():
    assert m.field(filtered(mip_mode=3), 209, 208) == 2
    assert m.field(filtered(mip_mode=1), 209, 208) == 1
    assert m.field(filtered(reduction=3), 281, 280) == 0
    assert m.field(filtered(reduction=2), 281, 280) == 2


def test_address_modes():
    record = filtered(address_u=7, address_v=3, address_w=4)
    assert m.field(record, 216, 214) == 2
    assert m.field(record, 219, 217) == 3
    assert m.field(record, 222, 220) == 4
    assert m.field(record, 223, 223) == 1
    assert m.field(filtered(address_u=5, address_v=6, address_w=0), 223, 223) == 0


def test_aniso_needs_both_linear():
    assert m.field(filtered(max_aniso_log2=9, mag_linear=1, min_linear=1), 213, 210) == 0b1100
    assert m.field(filtered(max_aniso_log2=3, mag_linear=1, min_linear=1), 213, 210) == 0b1011
    assert m.field(filtered(max_aniso_log2=9, mag_linear=1, min_linear=0), 213, 210) == 0
    assert m.field(filtered(max_aniso_log2=0, mag_linear=1, min_linear=1), 213, 210) == 0


def test_compare_function_masked():
    assert m.field(filtered(compare_function=5, compare_enable=0), 227, 224) == 0
    assert m.field(filtered(compare_function=5, compare_enable=1), 227, 224) == 0b1011


def test_lod_fields():
    assert m.field(filtered(lod_bias=-4096), 240, 228) == 0x1000
    assert m.field(filtered(lod_bias=4095), 240, 228) == 0x0FFF
    assert m.field(filtered(lod_bias=-1), 240, 228) == 0x1FFF
    record = filtered(min_lod=0xFFF, max_lod=0x100)
    assert m.field(record, 252, 241) == 0x100
    assert m.field(record, 264, 253) == 0x100
    assert m.field(filtered(min_lod=3, max_lod=0xFFF), 252, 241) == 3


def test_border_index_only_for_table():
    assert m.field(filtered(border_type=3, border_index=0xABC), 278, 265) == 0xABC << 2 | 3
    assert m.field(filtered(border_type=2, border_index=0xABC), 278, 265) == 2


def test_record_status_bits():
    record = m.make_record(0x7F, 0x8001, True, descriptor(valid=0), sampler_state(valid=1, unnormalized=1))
    assert m.field(record, 25, 0) == 0b01_1_1000000000000001_1111111
    assert m.field(record, 279, 279) == 1
    record = m.make_record(0, 1, False, descriptor(valid=1), sampler_state(valid=0))
    assert m.field(record, 25, 23) == 0b100
    assert record >> m.RECORD_BITS == 0


def test_reserved_bits_ignored():
    plain = descriptor(width_minus_1=77, valid=1)
    assert m.decode_descriptor(plain) == m.decode_descriptor(plain | 0xFFFF << 144 | 0xF << 124 | 3 << 62)
    state = sampler_state(valid=1, max_lod=5)
    assert m.decode_sampler(state) == m.decode_sampler(state | ((1 << 52) - 1) << 76)


# misses and cache

def test_two_partitions_on_one_missing_line():
    dsu = m.Dsu()
    resource, sampler = halfwave([0x11] * 8 + [0x11] * 8, [1] * 8 + [2] * 8)
    dsu.halfwave(resource, sampler, 0xFFFF, 0)
    descriptors = [request for request in dsu.line_requests if not request[2]]
    assert descriptors == [(1, m.descriptor_address(0, 0x11), False)]
    assert dsu.counters["resource_misses"] == 1
    assert dsu.counters["sampler_misses"] == 2


def test_lru_eviction_in_one_set():
    dsu = m.Dsu()
    for handle in (0x000, 0x100, 0x000, 0x200, 0x000, 0x100):
        dsu.halfwave(*halfwave([handle] * 16, [0] * 16), 1, 0)
    requested = [address >> 5 for bank, address, kind in dsu.line_requests if not kind]
    assert requested == [0x000, 0x100, 0x200, 0x100]


def test_invalidate_applies_bases_and_clears():
    dsu = m.Dsu()
    dsu.halfwave(*halfwave([3] * 16, [4] * 16), 1, 0)
    assert dsu.write(0x010, 0x1234_5678) == m.OKAY
    assert dsu.write(0x014, 0xFFFF_0042) == m.OKAY
    assert dsu.read(0x010) == (0x1234_5660, m.OKAY)
    assert dsu.read(0x014) == (0x0042, m.OKAY)
    assert dsu.read(0x020) == (0, m.OKAY)
    assert dsu.write(0x008, 1) == m.OKAY
    assert dsu.read(0x004)[0] & 0b10001 == 0b00001
    assert dsu.write(0x010, 0) == m.SLVERR
    assert dsu.write(0x01C, 0) == m.SLVERR
    assert dsu.write(0x008, 3) == m.SLVERR
    dsu.stall(4)
    assert dsu.write(0x008, 2) == m.OKAY
    assert dsu.counters["stalls"] == 0
    dsu.settle()
    assert dsu.read(0x020) == (0x1234_5660, m.OKAY)
    assert dsu.read(0x024) == (0x0042, m.OKAY)
    assert dsu.resource_base == 0x42_1234_5660
    dsu.halfwave(*halfwave([3] * 16, [4] * 16), 1, 0)
    assert dsu.line_requests[-2][1] == m.descriptor_address(0x42_1234_5660, 3)


# registers

def test_register_map():
    dsu = m.Dsu()
    assert dsu.read(0x000) == (0x0D5B0100, m.OKAY)
    assert dsu.read(0x003) == (0x0D5B0100, m.OKAY)
    assert dsu.read(0x004) == (0x10, m.OKAY)
    assert dsu.read(0x00C) == (0, m.SLVERR)
    assert dsu.read(0xFFC) == (0, m.SLVERR)
    assert dsu.write(0x000, 1) == m.SLVERR
    assert dsu.write(0x020, 1) == m.SLVERR
    assert dsu.write(0x040, 1) == m.SLVERR
    assert dsu.write(0x060, 1) == m.SLVERR
    assert dsu.read(0x008) == (0, m.OKAY)


def test_write_strobes():
    dsu = m.Dsu()
    dsu.write(0x018, 0xFFFF_FFFF)
    dsu.write(0x018, 0x0000_0000, strobe=0b0101)
    assert dsu.read(0x018)[0] == 0xFF00_FF00
    dsu.write(0x01C, 0xAAAA_5555, strobe=0b0010)
    assert dsu.read(0x01C)[0] == 0x5500
    dsu.write(0x008, 1, strobe=0b0010)
    assert not dsu.invalidate_pending


def test_counters_count_and_clear():
    dsu = m.Dsu()
    dsu.halfwave(*halfwave(list(range(16)), [0] * 16), 0x00FF, 0)
    assert dsu.read(0x040)[0] == 1
    assert dsu.read(0x044)[0] == 8
    assert dsu.read(0x048)[0] == 8
    assert dsu.read(0x04C)[0] == 8
    assert dsu.read(0x050)[0] == 8
    assert dsu.fill_unknown() == 1
    assert dsu.read(0x058)[0] == 1
    assert dsu.read(0x054)[0] == 17
    dsu.write(0x008, 2)
    assert all(dsu.read(address)[0] == 0 for address in m.COUNTERS)


def test_counters_saturate_until_cleared():
    dsu = m.Dsu()
    dsu.stall(0xFFFF_FFFD)
    assert dsu.read(0x05C)[0] == 0xFFFF_FFFD
    dsu.stall()
    assert dsu.read(0x05C)[0] == 0xFFFF_FFFE
    dsu.stall(2)
    assert dsu.read(0x05C)[0] == 0xFFFF_FFFF
    dsu.stall(1000)
    assert dsu.read(0x05C)[0] == 0xFFFF_FFFF

    # one event short of the maximum, then a half-wave of eight missing partitions
    for name in ("halfwaves", "partitions", "records", "resource_misses", "sampler_misses", "fills"):
        dsu.counters[name] = 0xFFFF_FFFE
    dsu.halfwave(*halfwave(list(range(16)), [0] * 16), 0x00FF, 0)
    assert all(dsu.read(address)[0] == 0xFFFF_FFFF for address in (0x040, 0x044, 0x048, 0x04C, 0x050, 0x054))
    assert dsu.fill_unknown() == 1
    assert dsu.read(0x054)[0] == 0xFFFF_FFFF
    assert dsu.read(0x058)[0] == 1

    dsu.write(0x008, 2)
    assert all(dsu.read(address)[0] == 0 for address in m.COUNTERS)
    dsu.stall()
    assert dsu.read(0x05C)[0] == 1


# invalidate and BIST sequencing

def test_invalidate_during_bist_waits():
    dsu = m.Dsu()
    assert dsu.run_bist()
    assert dsu.read(0x004)[0] == 0b00010
    assert dsu.write(0x008, 1) == m.OKAY
    assert dsu.read(0x004)[0] == 0b00011
    assert not dsu.run_bist()
    dsu.step()
    assert dsu.read(0x004)[0] == 0b00101
    dsu.step()
    assert dsu.read(0x004)[0] == 0b10100


def test_bist_during_invalidate_waits():
    dsu = m.Dsu()
    dsu.write(0x008, 1)
    assert dsu.run_bist()
    assert dsu.read(0x004)[0] == 0b00011
    dsu.step()
    assert dsu.read(0x004)[0] == 0b00010
    dsu.step()
    assert dsu.read(0x004)[0] == 0b10100
    assert dsu.bist_result_register() == 1


def test_bist_clears_cache_and_reports_stuck_macro():
    dsu = m.Dsu()
    dsu.halfwave(*halfwave([6] * 16, [1] * 16), 1, 0)
    dsu.stuck = (6, "smp_lo")
    dsu.run_bist()
    dsu.settle()
    assert dsu.read(0x030) == (0, m.OKAY)
    assert dsu.read(0x034) == (1 << 1, m.OKAY)
    assert dsu.read(0x004)[0] & 0b1100 == 0b1100
    assert dsu.bist_result_register() == (1 << 33) << 1 | 1
    assert not dsu.banks[6].holds_resource(6)


def test_reset_clears_everything():
    dsu = m.Dsu()
    dsu.write(0x010, 0xFFFF_FFFF)
    dsu.write(0x008, 1)
    dsu.settle()
    dsu.halfwave(*halfwave([2] * 16, [2] * 16), 1, 0)
    dsu.reset()
    assert dsu.read(0x020) == (0, m.OKAY)
    assert all(dsu.read(address)[0] == 0 for address in m.COUNTERS)
    assert not dsu.banks[2].holds_resource(2)
    assert dsu.bist_result_register() == 0
