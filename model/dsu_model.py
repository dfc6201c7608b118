"""Transaction-level reference model of the descriptor and sampler unit."""

LANES = 16
BANKS = 8
FILL_CREDITS = 4
RECORD_BITS = 282
ADDRESS_MASK = (1 << 48) - 1

ID_VALUE = 0x0D5B0100
IDCODE_VALUE = 0x1D5B0001

OKAY = 0
SLVERR = 2

MEMORIES = ("res_tag", "smp_tag", "desc", "smp_lo", "smp_hi")

COUNTERS = {
    0x040: "halfwaves",
    0x044: "partitions",
    0x048: "records",
    0x04C: "resource_misses",
    0x050: "sampler_misses",
    0x054: "fills",
    0x058: "fill_drops",
    0x05C: "stalls",
}
COUNTER_MAXIMUM = 0xFFFFFFFF


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def clog2(value):
    result = 0
    while (1 << result) < value:
        result += 1
    return result


def lane_resource(resource, lane):
    return field(resource, 20 * lane + 19, 20 * lane)


def lane_sampler(sampler, lane):
    return field(sampler, 12 * lane + 11, 12 * lane)


# partitioning

def partitions(resource, sampler, mask):
    """Return (lanes, resource handle, sampler handle) for each partition, in issue order."""
    remaining = mask & 0xFFFF
    result = []
    while remaining:
        leader = (remaining & -remaining).bit_length() - 1
        pair = (lane_resource(resource, leader), lane_sampler(sampler, leader))
        lanes = 0
        for lane in range(LANES):
            if remaining >> lane & 1:
                if (lane_resource(resource, lane), lane_sampler(sampler, lane)) == pair:
                    lanes |= 1 << lane
        result.append((lanes, pair[0], pair[1]))
        remaining &= ~lanes
    return result


def bank_of(resource_handle):
    return resource_handle & 7


# addresses and fills

def descriptor_address(resource_base, handle):
    return (resource_base + 32 * handle) & ADDRESS_MASK


def sampler_line_address(sampler_base, handle):
    return (sampler_base + 32 * (handle >> 1)) & ADDRESS_MASK


def miss_id(bank, slot):
    return (bank & 7) << 2 | (slot & 3)


def sampler_from_line(line, handle):
    return field(line, 255, 128) if handle & 1 else field(line, 127, 0)


# decoding

def element_log2(format_code):
    if format_code >> 7 & 1:
        return 4 if format_code & 1 else 3
    return min(format_code & 7, 4)


def decode_descriptor(descriptor):
    base_address = field(descriptor, 47, 0)
    dimension = field(descriptor, 51, 49)
    format_code = field(descriptor, 59, 52)
    tiling = field(descriptor, 61, 60)
    width = field(descriptor, 77, 64) + 1
    height = field(descriptor, 91, 78) + 1
    depth = field(descriptor, 102, 92) + 1
    level_count_minus_1 = field(descriptor, 106, 103)
    base_level = field(descriptor, 110, 107)
    swizzle = field(descriptor, 122, 111)
    srgb = field(descriptor, 123, 123)
    pitch_minus_1 = field(descriptor, 143, 128)

    compressed = format_code >> 7 & 1
    texel_log2 = element_log2(format_code)
    columns = (width + 3) // 4 if compressed else width
    rows = (height + 3) // 4 if compressed else height
    if tiling == 0:
        row_pitch = (pitch_minus_1 + 1) * 16
    else:
        row_pitch = ((columns + 7) // 8 * 8) << texel_log2
    slice_pitch_256 = field(row_pitch * rows, 31, 8)

    fields = [
        (base_address >> 8, 40),
        (dimension, 3),
        (int(dimension in (5, 6, 7)), 1),
        (int(dimension in (4, 7)), 1),
        (format_code, 8),
        (srgb, 1),
        (compressed, 1),
        (texel_log2, 3),
        (swizzle, 12),
        (tiling, 2),
        (width, 15),
        (height, 15),
        (depth, 12),
        (clog2(width), 4),
        (clog2(height), 4),
        (clog2(depth), 4),
        (base_level, 4),
        (min(base_level + level_count_minus_1, 15), 4),
        (row_pitch, 22),
        (slice_pitch_256, 24),
    ]
    return pack(fields, 180)


def address_mode(code):
    return 2 if code > 4 else code


def decode_sampler(state):
    mag_linear = field(state, 1, 1)
    min_linear = field(state, 2, 2)
    mip_mode = field(state, 4, 3)
    modes = [address_mode(field(state, 7, 5)), address_mode(field(state, 10, 8)),
             address_mode(field(state, 13, 11))]
    max_aniso_log2 = field(state, 17, 14)
    compare_function = field(state, 20, 18)
    compare_enable = field(state, 21, 21)
    lod_bias = field(state, 34, 22)
    if lod_bias >= 1 << 12:
        lod_bias -= 1 << 13
    min_lod = field(state, 46, 35)
    max_lod = field(state, 58, 47)
    border_type = field(state, 60, 59)
    border_index = field(state, 72, 61)
    unnormalized = field(state, 73, 73)
    reduction = field(state, 75, 74)

    aniso_log2 = min(max_aniso_log2, 4) if mag_linear and min_linear else 0
    lod_bias = max(-4096, min(4095, lod_bias))

    fields = [
        (mag_linear, 1),
        (min_linear, 1),
        (2 if mip_mode == 3 else mip_mode, 2),
        (aniso_log2, 3),
        (int(aniso_log2 != 0), 1),
        (modes[0], 3),
        (modes[1], 3),
        (modes[2], 3),
        (int(3 in modes), 1),
        (compare_enable, 1),
        (compare_function if compare_enable else 0, 3),
        (lod_bias & 0x1FFF, 13),
        (min(min_lod, max_lod), 12),
        (max_lod, 12),
        (border_type, 2),
        (border_index if border_type == 3 else 0, 12),
        (unnormalized, 1),
        (0 if reduction == 3 else reduction, 2),
    ]
    return pack(fields, 76)


def pack(fields, width):
    value = 0
    position = 0
    for item, bits in fields:
        assert 0 <= item < 1 << bits, (item, bits)
        value |= item << position
        position += bits
    assert position == width
    return value


def make_record(tag, lanes, last, descriptor, state):
    record = tag & 0x7F
    record |= (lanes & 0xFFFF) << 7
    record |= (1 if last else 0) << 23
    record |= (0 if descriptor >> 48 & 1 else 1) << 24
    record |= (0 if state & 1 else 1) << 25
    record |= decode_descriptor(descriptor) << 26
    record |= decode_sampler(state) << 206
    return record


# heap memory

class Heap:
    """Byte-addressed memory read as aligned 32-byte lines."""

    def __init__(self, lines=None, default=None):
        self.lines = dict(lines or {})
        self.default = default or (lambda address: 0)

    def line(self, address):
        address &= ADDRESS_MASK
        assert address % 32 == 0
        if address in self.lines:
            return self.lines[address]
        return self.default(address)

    def descriptor(self, resource_base, handle):
        return self.line(descriptor_address(resource_base, handle))

    def sampler(self, sampler_base, handle):
        return sampler_from_line(self.line(sampler_line_address(sampler_base, handle)), handle)


def hashed_word(address):
    """Bench heap content: a 32-bit word for each aligned 4-byte address."""
    mask = (1 << 64) - 1
    value = (address * 0x9E3779B97F4A7C15) & mask
    value ^= value >> 29
    value = (value * 0xBF58476D1CE4E5B9) & mask
    value ^= value >> 32
    return value & 0xFFFFFFFF


def hashed_line(address):
    line = 0
    for word in range(8):
        line |= hashed_word((address + 4 * word) & ADDRESS_MASK) << (32 * word)
    return line


# bank cache

class BankCache:
    """Two-way, 32-set caches of one bank, with LRU replacement.

    The set index (resource[7:3], sampler[4:0]) is the model's own choice, since the
    interface leaves it open. Only hit and miss counts depend on it, never records.
    """

    SETS = 32

    def __init__(self):
        self.clear()

    def clear(self):
        self.resource = [[] for _ in range(self.SETS)]
        self.sampler = [[] for _ in range(self.SETS)]

    @staticmethod
    def _touch(ways, key):
        if key in ways:
            ways.remove(key)
            ways.append(key)
            return True
        if len(ways) == 2:
            ways.pop(0)
        ways.append(key)
        return False

    def lookup_resource(self, handle):
        return self._touch(self.resource[handle >> 3 & 31], handle)

    def lookup_sampler(self, handle):
        return self._touch(self.sampler[handle & 31], handle)

    def holds_resource(self, handle):
        return handle in self.resource[handle >> 3 & 31]

    def holds_sampler(self, handle):
        return handle in self.sampler[handle & 31]


# the block

class Dsu:
    """The DSU as seen at its ports and registers, one transaction at a time.

    Lookups complete before the next starts, so line requests are those of a block
    with no overlap between partitions. Records do not depend on that.
    """

    def __init__(self, heap=None):
        self.heap = heap or Heap(default=hashed_line)
        self.reset()

    def reset(self):
        self.shadow_resource_base = 0
        self.shadow_sampler_base = 0
        self.resource_base = 0
        self.sampler_base = 0
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.banks = [BankCache() for _ in range(BANKS)]
        self.line_requests = []
        self.invalidate_pending = False
        self.bist_busy = False
        self.bist_pending = False
        self.bist_done = False
        self.bist_result = 0
        self.stuck = None

    # traffic

    @property
    def input_open(self):
        return not (self.invalidate_pending or self.bist_busy or self.bist_pending)

    def halfwave(self, resource, sampler, mask, tag):
        """Accept one half-wave and return its records in order."""
        assert self.input_open, "half-wave offered while the input is closed"
        self._count("halfwaves")
        parts = partitions(resource, sampler, mask)
        records = []
        for number, (lanes, resource_handle, sampler_handle) in enumerate(parts):
            self._count("partitions")
            bank = bank_of(resource_handle)
            cache = self.banks[bank]
            if not cache.lookup_resource(resource_handle):
                self._request(bank, descriptor_address(self.resource_base, resource_handle), False)
            if not cache.lookup_sampler(sampler_handle):
                self._request(bank, sampler_line_address(self.sampler_base, sampler_handle), True)
            descriptor = self.heap.descriptor(self.resource_base, resource_handle)
            state = self.heap.sampler(self.sampler_base, sampler_handle)
            last = number == len(parts) - 1
            records.append(make_record(tag, lanes, last, descriptor, state))
            self._count("records")
        return records

    def _request(self, bank, address, is_sampler):
        self.line_requests.append((bank, address, is_sampler))
        self._count("sampler_misses" if is_sampler else "resource_misses")
        self._count("fills")

    def fill_unknown(self):
        """A fill whose ID names no outstanding request: dropped, counted, credit returned."""
        self._count("fills")
        self._count("fill_drops")
        return 1

    def stall(self, cycles=1):
        self._count("stalls", cycles)

    def _count(self, name, events=1):
        """Counters saturate: one at COUNTER_MAXIMUM stays there until cleared."""
        self.counters[name] = min(self.counters[name] + events, COUNTER_MAXIMUM)

    # register interface

    def _status(self):
        failed = int(self.bist_result != 0)
        busy = self.bist_busy or self.bist_pending
        return (int(self.invalidate_pending) | int(busy) << 1 | int(self.bist_done) << 2
                | failed << 3 | int(self.input_open) << 4)

    def read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE, OKAY
        if address == 0x004:
            return self._status(), OKAY
        if address == 0x008:
            return 0, OKAY
        bases = {
            0x010: self.shadow_resource_base, 0x018: self.shadow_sampler_base,
            0x020: self.resource_base, 0x028: self.sampler_base,
        }
        if address in bases:
            return bases[address] & 0xFFFFFFE0, OKAY
        if address - 4 in bases:
            return bases[address - 4] >> 32 & 0xFFFF, OKAY
        if address == 0x030:
            return self.bist_result & 0xFFFFFFFF, OKAY
        if address == 0x034:
            return self.bist_result >> 32 & 0xFF, OKAY
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], OKAY
        return 0, SLVERR

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        strobe_mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                strobe_mask |= 0xFF << (8 * lane)
        if address == 0x008:
            starts = bool(strobe & 1 and data & 1)
            clears = bool(strobe & 1 and data & 2)
            if starts and self.invalidate_pending:
                return SLVERR
            if clears:
                for name in self.counters:
                    self.counters[name] = 0
            if starts:
                self.invalidate_pending = True
            return OKAY
        if address in (0x010, 0x014, 0x018, 0x01C):
            if self.invalidate_pending:
                return SLVERR
            name = "shadow_resource_base" if address < 0x018 else "shadow_sampler_base"
            base = getattr(self, name)
            if address & 4:
                word = (base >> 32 & 0xFFFF)
                word = (word & ~strobe_mask | data & strobe_mask) & 0xFFFF
                base = (base & 0xFFFFFFFF) | word << 32
            else:
                word = base & 0xFFFFFFFF
                word = (word & ~strobe_mask | data & strobe_mask) & 0xFFFFFFE0
                base = (base & ~0xFFFFFFFF) | word
            setattr(self, name, base)
            return OKAY
        return SLVERR

    # invalidate and BIST

    def _finish_invalidate(self):
        self.resource_base = self.shadow_resource_base
        self.sampler_base = self.shadow_sampler_base
        for cache in self.banks:
            cache.clear()
        self.invalidate_pending = False

    def run_bist(self):
        """RUN_BIST entering Run-Test/Idle."""
        if self.bist_busy or self.bist_pending:
            return False
        if self.invalidate_pending:
            self.bist_pending = True
        else:
            self._start_bist()
        return True

    def _start_bist(self):
        self.bist_pending = False
        self.bist_busy = True
        self.bist_done = False
        self.bist_result = 0

    def step(self):
        """Finish the operation in progress: an invalidate first, then BIST, then an invalidate queued behind BIST."""
        if self.bist_busy:
            if self.stuck is not None:
                bank, memory = self.stuck
                self.bist_result = 1 << (5 * bank + MEMORIES.index(memory))
            for cache in self.banks:
                cache.clear()
            self.bist_busy = False
            self.bist_done = True
        elif self.invalidate_pending:
            self._finish_invalidate()
            if self.bist_pending:
                self._start_bist()

    def settle(self):
        """Run every requested invalidate and BIST to its end."""
        while not self.input_open:
            self.step()

    def bist_result_register(self):
        """41-bit BIST_RESULT capture: {result bits 39 to 0, done}."""
        return self.bist_result << 1 | int(self.bist_done)
