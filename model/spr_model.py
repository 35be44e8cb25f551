# Procida-SPR reference model

from dataclasses import dataclass, field

# Sizes
NEAREST = 4
PAIRS = 4
SLOTS = 32
HALF_SLOTS = 16
AXIAL_MAX = 6
STEREO_MAX = 8
CYCLE_POINTS = 6
CROSSING_POINTS = 12
TABLE_WORDS = 512
COUNT_MAX = 65535
MARGIN_MAX = 63
NARROW_MAX = 7

# Ring map
RING_BITS = 281
MARGIN_LSB = 275
CLEAR_BIT = 274
DATA_LSB = 242
ADDRESS_LSB = 233
PAIRS_LSB = 229
OP_LSB = 227
OP_NOP = 0
OP_WRITE = 1
OP_FILL = 2
STEREO_OVERFLOW_LSB = 83
AXIAL_OVERFLOW_LSB = 19
DUPLICATES_LSB = 3
DROPPED_BIT = 2
BUSY_BIT = 1
FRESH_BIT = 0


def field_mask(msb, lsb):
    return ((1 << (msb - lsb + 1)) - 1) << lsb


def enable_bit(pair):
    return 226 - 20 * pair


def narrow_lsb(pair):
    return 223 - 20 * pair


def unpaired_lsb(pair):
    return 207 - 20 * pair


def stereo_overflow_lsb(pair):
    return STEREO_OVERFLOW_LSB + 16 * pair


def axial_overflow_lsb(pair):
    return AXIAL_OVERFLOW_LSB + 16 * pair


def _config_mask():
    mask = field_mask(280, 227)
    for p in range(PAIRS):
        mask |= field_mask(enable_bit(p), narrow_lsb(p))
    return mask


CONFIG_MASK = _config_mask()
RING_MASK = (1 << RING_BITS) - 1
STATUS_MASK = RING_MASK & ~CONFIG_MASK
COUNTER_MASK = STATUS_MASK & ~field_mask(DROPPED_BIT, FRESH_BIT)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def window_word(narrow_low, narrow_high, wide_low, wide_high):
    return ((narrow_low & 0xFF)
            | (narrow_high & 0xFF) << 8
            | (wide_low & 0xFF) << 16
            | (wide_high & 0xFF) << 24)


def window_bounds(word, narrow):
    if narrow:
        return signed8(word), signed8(word >> 8)
    return signed8(word >> 16), signed8(word >> 24)


# Cluster slots
def cluster_slot(layer, width, position):
    return 1 << 15 | (layer & 1) << 14 | (width & 7) << 11 | (position & 0x7FF)


def axial_slot(position, width=0):
    return cluster_slot(0, width, position)


def stereo_slot(position, width=0):
    return cluster_slot(1, width, position)


@dataclass
class Config:
    margin: int = 0
    enable: list = field(default_factory=lambda: [0] * PAIRS)
    narrow_max: list = field(default_factory=lambda: [0] * PAIRS)

    def copy(self):
        return Config(self.margin, list(self.enable), list(self.narrow_max))


@dataclass
class Counts:
    axial_overflow: list = field(default_factory=lambda: [0] * PAIRS)
    stereo_overflow: list = field(default_factory=lambda: [0] * PAIRS)
    unpaired: list = field(default_factory=lambda: [0] * PAIRS)
    duplicates: int = 0

    def copy(self):
        return Counts(list(self.axial_overflow), list(self.stereo_overflow),
                      list(self.unpaired), self.duplicates)

    def add(self, other):
        for p in range(PAIRS):
            self.axial_overflow[p] = min(COUNT_MAX, self.axial_overflow[p] + other.axial_overflow[p])
            self.stereo_overflow[p] = min(COUNT_MAX, self.stereo_overflow[p] + other.stereo_overflow[p])
            self.unpaired[p] = min(COUNT_MAX, self.unpaired[p] + other.unpaired[p])
        self.duplicates = min(COUNT_MAX, self.duplicates + other.duplicates)

    def is_zero(self):
        return (not any(self.axial_overflow) and not any(self.stereo_overflow)
                and not any(self.unpaired) and self.duplicates == 0)


@dataclass
class Point:
    partition: int
    axial_index: int
    position: int
    offset: int
    score: int
    slot: int

    def encode(self):
        return 1 << 19 | (self.position & 0x7FF) << 8 | (self.offset & 0xFF)


@dataclass
class Result:
    points: list
    counts: Counts
    partition_points: list

    def encode(self):
        # Points 0 to 5 in the low 120 bits (first output cycle), 6 to 11 above
        value = 0
        for rank, point in enumerate(self.points):
            value |= point.encode() << (20 * rank)
        return value


# Routing
def route(slots, margin):
    axial = [[] for _ in range(PAIRS)]
    stereo = [[] for _ in range(PAIRS)]
    counts = Counts()
    for number, word in enumerate(slots):
        if not word >> 15 & 1:
            continue
        layer = word >> 14 & 1
        width = word >> 11 & 7
        position = word & 0x7FF
        segment = position >> 9
        local = position & 0x1FF
        if layer == 0:
            if len(axial[segment]) < AXIAL_MAX:
                axial[segment].append((number, width, position))
            else:
                counts.axial_overflow[segment] += 1
            continue
        targets = [segment]
        if segment > 0 and local < margin:
            targets.append(segment - 1)
        if segment < PAIRS - 1 and 511 - local < margin:
            targets.append(segment + 1)
        for p in targets:
            if len(stereo[p]) < STEREO_MAX:
                stereo[p].append((number, position))
            else:
                counts.stereo_overflow[p] += 1
    return axial, stereo, counts


# Partition
def candidates(position, stereo):
    order = sorted(range(len(stereo)), key=lambda s: (abs(stereo[s][1] - position), s))
    return order[:NEAREST]


def pair_partition(p, axial, stereo, table, narrow_max, enable):
    if not enable:
        return [], 0
    inside = []
    for a, (slot, width, x) in enumerate(axial):
        word = table[x & 0x1FF]
        low, high = window_bounds(word, width <= narrow_max)
        ranked = []
        for s in candidates(x, stereo):
            d = stereo[s][1] - x
            if low <= d <= high:
                ranked.append((abs(2 * d - low - high), s, d))
        ranked.sort(key=lambda c: (c[0], c[1]))
        inside.append(ranked)

    # Round one
    won = {}
    winners = {}
    claims = {}
    for a, ranked in enumerate(inside):
        if ranked:
            score, s, d = ranked[0]
            claims.setdefault(s, []).append((score, a, d))
    for s, claimants in claims.items():
        score, a, d = min(claimants)
        won[s] = a
        winners[a] = (score, s, d)
    losers = [a for a, ranked in enumerate(inside) if ranked and a not in winners]

    # Round two
    claims = {}
    for a in losers:
        for score, s, d in inside[a]:
            if s not in won:
                claims.setdefault(s, []).append((score, a, d))
                break
    for s, claimants in claims.items():
        score, a, d = min(claimants)
        winners[a] = (score, s, d)

    points = []
    for a, (score, s, d) in winners.items():
        points.append(Point(p, a, axial[a][2], d, score, stereo[s][0]))
    points.sort(key=lambda pt: (pt.score, pt.axial_index))
    unpaired = len(axial) - len(points)
    return points, unpaired


# Boundary settlement
def settle(partition_points):
    kept = [list(points) for points in partition_points]
    duplicates = 0
    for p in range(PAIRS - 1):
        upper_slots = {pt.slot: pt for pt in kept[p + 1]}
        drop_lower = []
        drop_upper = []
        for pt in kept[p]:
            other = upper_slots.get(pt.slot)
            if other is None:
                continue
            if other.score < pt.score:
                drop_lower.append(pt)
            else:
                drop_upper.append(other)
            duplicates += 1
        kept[p] = [pt for pt in kept[p] if pt not in drop_lower]
        kept[p + 1] = [pt for pt in kept[p + 1] if pt not in drop_upper]
    return kept, duplicates


# Merging
def merge(partition_points):
    ordered = []
    for p, points in enumerate(partition_points):
        for order, pt in enumerate(points):
            ordered.append((pt.score, p, order, pt))
    ordered.sort(key=lambda entry: entry[:3])
    return [entry[3] for entry in ordered[:CROSSING_POINTS]]


def crossing(slots, config, tables):
    """Space points and counts of one crossing of 32 slot words."""
    axial, stereo, counts = route(slots, config.margin)
    partition_points = []
    for p in range(PAIRS):
        points, unpaired = pair_partition(p, axial[p], stereo[p], tables[p],
                                          config.narrow_max[p], config.enable[p])
        partition_points.append(points)
        counts.unpaired[p] = unpaired
    kept, counts.duplicates = settle(partition_points)
    return Result(merge(kept), counts, partition_points)


def table_reads(slots):
    """Table words (pair, address) that a crossing reads."""
    axial, _, _ = route(slots, 0)
    return {(p, x & 0x1FF) for p in range(PAIRS) for _, _, x in axial[p]}


# Ring vectors
def ring_config(config, op=OP_NOP, pairs=0, address=0, data=0, clear=0):
    value = (config.margin & 0x3F) << MARGIN_LSB
    value |= (clear & 1) << CLEAR_BIT
    value |= (data & 0xFFFFFFFF) << DATA_LSB
    value |= (address & 0x1FF) << ADDRESS_LSB
    value |= (pairs & 0xF) << PAIRS_LSB
    value |= (op & 3) << OP_LSB
    for p in range(PAIRS):
        value |= (config.enable[p] & 1) << enable_bit(p)
        value |= (config.narrow_max[p] & 7) << narrow_lsb(p)
    return value


def ring_status(counts, dropped, busy, fresh=1):
    value = 0
    for p in range(PAIRS):
        value |= (counts.unpaired[p] & 0xFFFF) << unpaired_lsb(p)
        value |= (counts.stereo_overflow[p] & 0xFFFF) << stereo_overflow_lsb(p)
        value |= (counts.axial_overflow[p] & 0xFFFF) << axial_overflow_lsb(p)
    value |= (counts.duplicates & 0xFFFF) << DUPLICATES_LSB
    value |= (dropped & 1) << DROPPED_BIT
    value |= (busy & 1) << BUSY_BIT
    value |= (fresh & 1) << FRESH_BIT
    return value


def decode_ring(value):
    config = Config(value >> MARGIN_LSB & 0x3F,
                    [value >> enable_bit(p) & 1 for p in range(PAIRS)],
                    [value >> narrow_lsb(p) & 7 for p in range(PAIRS)])
    counts = Counts([value >> axial_overflow_lsb(p) & 0xFFFF for p in range(PAIRS)],
                    [value >> stereo_overflow_lsb(p) & 0xFFFF for p in range(PAIRS)],
                    [value >> unpaired_lsb(p) & 0xFFFF for p in range(PAIRS)],
                    value >> DUPLICATES_LSB & 0xFFFF)
    return {
        "config": config,
        "clear": value >> CLEAR_BIT & 1,
        "data": value >> DATA_LSB & 0xFFFFFFFF,
        "address": value >> ADDRESS_LSB & 0x1FF,
        "pairs": value >> PAIRS_LSB & 0xF,
        "op": value >> OP_LSB & 3,
        "counts": counts,
        "dropped": value >> DROPPED_BIT & 1,
        "busy": value >> BUSY_BIT & 1,
        "fresh": value >> FRESH_BIT & 1,
    }


def ring_update(ring, snapshot):
    """Shift register after an update that loads snapshot (None: not ready)."""
    status = 0 if snapshot is None else snapshot
    return (ring & CONFIG_MASK) | (status & STATUS_MASK)


def self_check():
    assert bin(CONFIG_MASK).count("1") == 54 + 4 * 4
    assert bin(STATUS_MASK).count("1") == 4 * 16 + 3 + 16 + 2 * 4 * 16
    assert field_mask(146, 83) == sum(field_mask(stereo_overflow_lsb(p) + 15, stereo_overflow_lsb(p)) for p in range(PAIRS))
    table = [[window_word(-8, 8, -20, 20)] * TABLE_WORDS for _ in range(PAIRS)]
    config = Config(16, [1] * PAIRS, [0] * PAIRS)
    slots = [0] * SLOTS
    slots[0] = stereo_slot(515)
    slots[1] = axial_slot(509)
    slots[2] = axial_slot(520)
    result = crossing(slots, config, table)
    assert len(result.points) == 1 and result.points[0].position == 520
    assert result.counts.duplicates == 1
    slots = [0] * SLOTS
    slots[0] = axial_slot(100)
    slots[1] = stereo_slot(107)
    slots[2] = stereo_slot(103)
    table = [[window_word(0, 10, 0, 10)] * TABLE_WORDS for _ in range(PAIRS)]
    result = crossing(slots, config, table)
    assert [(pt.offset, pt.score) for pt in result.points] == [(7, 4)]


if __name__ == "__main__":
    self_check()
    print("model self-check passed")
