from collections import namedtuple

# SIZES
LANES = 4
SRAM_WORDS = 256
WORD_PIXELS = 8
MAX_TESTS = 12
REACH_X = 63
REACH_Y = 23
JOINTS = 16
KEPT_VOTES = 64
BCAST_DEPTH = 8
LEAF_DEPTH = 8

# LOAD TARGETS
TARGET_NODE = 0
TARGET_LEAF = 1
TARGET_CONFIG = 2
TARGET_RESERVED = 3


# INTEGER RULES
def floor_div(numerator, denominator):
    return numerator // denominator


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    if value < -(1 << (bits - 1)) or value >= (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def recip(depth):
    if depth <= 0:
        raise ValueError("the reciprocal is defined for valid depths only")
    return min(65535, floor_div(1 << 24, depth))


def scale_offset(offset, reciprocal):
    return floor_div(offset * reciprocal, 1 << 16)


def probe_offset_x(offset, reciprocal):
    return clamp(scale_offset(offset, reciprocal), -REACH_X, REACH_X)


def probe_offset_y(offset, reciprocal):
    return clamp(scale_offset(offset, reciprocal), -REACH_Y, REACH_Y)


def point_axis(position, centre, depth, inverse_focal):
    return sat16(floor_div((position - centre) * depth * inverse_focal, 1 << 24))


def point3d(x, y, depth, cx, cy, inv_fx, inv_fy):
    return (point_axis(x, cx, depth, inv_fx), point_axis(y, cy, depth, inv_fy), depth)


def vote_position(point, leaf):
    return (sat16(point[0] + leaf.x), sat16(point[1] + leaf.y), sat16(point[2] + leaf.z))


# BIT FIELDS
def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_field(word, low, width):
    return to_signed(field(word, low, width), width)


def put(value, low, width, signed=False):
    if signed:
        if value < -(1 << (width - 1)) or value >= (1 << (width - 1)):
            raise ValueError(f"{value} does not fit in {width} signed bits")
        value &= (1 << width) - 1
    elif value < 0 or value >= (1 << width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value << low


# NODE RECORD
Node = namedtuple("Node", "ux uy vx vy threshold child leaf_left leaf_right")


def pack_node(node):
    return (put(node.ux, 0, 10, True) | put(node.uy, 10, 10, True)
            | put(node.vx, 20, 10, True) | put(node.vy, 30, 10, True)
            | put(node.threshold, 40, 14, True) | put(node.child, 54, 8)
            | put(int(node.leaf_left), 62, 1) | put(int(node.leaf_right), 63, 1))


def unpack_node(record):
    return Node(signed_field(record, 0, 10), signed_field(record, 10, 10),
                signed_field(record, 20, 10), signed_field(record, 30, 10),
                signed_field(record, 40, 14), field(record, 54, 8),
                bool(field(record, 62, 1)), bool(field(record, 63, 1)))


def node_is_leaf(node, side):
    return node.leaf_right if side else node.leaf_left


# LEAF RECORD
Leaf = namedtuple("Leaf", "joint background confidence x y z")


def pack_leaf(leaf):
    return (put(leaf.joint, 0, 4) | put(int(leaf.background), 4, 1)
            | put(leaf.confidence, 5, 11) | put(leaf.x, 16, 16, True)
            | put(leaf.y, 32, 16, True) | put(leaf.z, 48, 16, True))


def unpack_leaf(record):
    return Leaf(field(record, 0, 4), bool(field(record, 4, 1)), field(record, 5, 11),
                signed_field(record, 16, 16), signed_field(record, 32, 16),
                signed_field(record, 48, 16))


# SRAM WORDS OF TWO RECORDS
def pack_pair(left, right):
    return (right << 64) | left


def unpack_pair(word):
    return word & ((1 << 64) - 1), word >> 64


# BROADCAST WORD
BcastWord = namedtuple("BcastWord", "depths word line sensor first eol eof flush")


def pack_bcast(word):
    if word.flush:
        return put(1, 155, 1)
    value = 0
    for index, depth in enumerate(word.depths):
        value |= put(depth, 16 * index, 16)
        if depth:
            value |= 1 << (128 + index)
    return (value | put(word.word, 136, 6) | put(word.line, 142, 9)
            | put(int(word.sensor), 151, 1) | put(int(word.first), 152, 1)
            | put(int(word.eol), 153, 1) | put(int(word.eof), 154, 1))


def unpack_bcast(value):
    depths = tuple(field(value, 16 * index, 16) for index in range(WORD_PIXELS))
    return BcastWord(depths, field(value, 136, 6), field(value, 142, 9),
                     field(value, 151, 1), bool(field(value, 152, 1)),
                     bool(field(value, 153, 1)), bool(field(value, 154, 1)),
                     bool(field(value, 155, 1)))


def bcast_valid_flags(value):
    return field(value, 128, 8)


def flush_word():
    return BcastWord((0,) * WORD_PIXELS, 0, 0, 0, False, False, False, True)


# MODEL-LOAD BEAT
LoadBeat = namedtuple("LoadBeat", "target lane address quarter data")


def pack_load(beat):
    return (put(beat.target, 46, 2) | put(beat.lane, 44, 2) | put(beat.address, 36, 8)
            | put(beat.quarter, 34, 2) | put(beat.data, 0, 32))


def unpack_load(value):
    return LoadBeat(field(value, 46, 2), field(value, 44, 2), field(value, 36, 8),
                    field(value, 34, 2), field(value, 0, 32))


def sram_load_beats(target, lane, address, word, order=(0, 1, 2)):
    """Beats that write one 128-bit SRAM word; quarter 3 goes last."""
    beats = [LoadBeat(target, lane, address, quarter, field(word, 32 * quarter, 32))
             for quarter in order]
    beats.append(LoadBeat(target, lane, address, 3, field(word, 96, 32)))
    return beats


def config_beat(index, value):
    return LoadBeat(TARGET_CONFIG, 0, index, 0, value)


# LEAF PORT RECORD
def pack_vote(joint, weight, x, y, z):
    return (put(joint, 1, 4) | put(weight, 5, 11) | put(x, 16, 16, True)
            | put(y, 32, 16, True) | put(z, 48, 16, True))


def pack_marker(flushed, conflicts):
    return 1 | put(int(flushed), 1, 1) | put(min(conflicts, (1 << 32) - 1), 16, 32)


Vote = namedtuple("Vote", "joint weight x y z")
Marker = namedtuple("Marker", "flushed conflicts")


def unpack_record(value):
    if value & 1:
        return Marker(bool(field(value, 1, 1)), field(value, 16, 32))
    return Vote(field(value, 1, 4), field(value, 5, 11), signed_field(value, 16, 16),
                signed_field(value, 32, 16), signed_field(value, 48, 16))


def vote_record(vote):
    return pack_vote(vote.joint, vote.weight, vote.x, vote.y, vote.z)


def vote_key(vote):
    return (vote.weight, vote.x, vote.y, vote.z)


# POSE BEAT
Pose = namedtuple("Pose", "joint invalid converged iterations count x y z")


def pack_pose(pose):
    """iterations holds the field itself: the iterations run minus one, 0 for none."""
    return (put(pose.joint, 0, 4) | put(int(pose.invalid), 4, 1)
            | put(int(pose.converged), 5, 1) | put(pose.iterations, 6, 3)
            | put(pose.count, 9, 7) | put(pose.x, 16, 16, True)
            | put(pose.y, 32, 16, True) | put(pose.z, 48, 16, True))


def unpack_pose(value):
    return Pose(field(value, 0, 4), bool(field(value, 4, 1)), bool(field(value, 5, 1)),
                field(value, 6, 3), field(value, 9, 7), signed_field(value, 16, 16),
                signed_field(value, 32, 16), signed_field(value, 48, 16))
