import random

import pytest

from fve_common import (
    BcastWord, Leaf, LoadBeat, Marker, Node, Pose, Vote, clamp, pack_bcast, pack_leaf, pack_load,
    pack_marker, pack_node, pack_pose, pack_vote, point3d, probe_offset_x, probe_offset_y, recip,
    sat16, scale_offset, sram_load_beats, unpack_bcast, unpack_leaf, unpack_load, unpack_node,
    unpack_pose, unpack_record,
)
from fve_engine_model import EngineConfig, EngineModel, FrameImage, walk
from forests import chain_tree, colliding_offsets, layered_tree, random_tree


# INTEGER RULES
def test_recip():
    assert recip(1) == 65535
    assert recip(256) == 65535
    assert recip(257) == 65280
    assert recip(2000) == 8388
    assert recip(32767) == 512


def test_offsets_floor_and_clamp():
    assert scale_offset(-1, 8388) == -1
    assert scale_offset(1, 8388) == 0
    assert scale_offset(100, 8388) == 12
    assert scale_offset(-100, 8388) == -13
    assert probe_offset_x(511, 8388) == 63
    assert probe_offset_y(511, 8388) == 23
    assert probe_offset_x(-512, 65535) == -63
    assert probe_offset_y(-183, 8388) == -23
    assert probe_offset_y(-180, 8388) == -23
    assert probe_offset_y(-179, 8388) == -23
    assert probe_offset_y(-172, 8388) == -23
    assert probe_offset_y(-171, 8388) == -22


def test_sat16_and_point():
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768
    assert sat16(-5) == -5
    assert point3d(0, 0, 1000, 256, 212, 45965, 45965) == (-702, -581, 1000)
    assert point3d(256, 212, 1000, 256, 212, 45965, 45965) == (0, 0, 1000)
    assert point3d(257, 213, 1000, 256, 212, 45965, 45965) == (2, 2, 1000)
    assert point3d(0, 0, 32767, 1023, 511, 65535, 65535)[0] == -32768
    assert clamp(5, 0, 3) == 3


# RECORDS
def test_node_packing():
    node = Node(-1, 2, -512, 511, -8192, 255, True, False)
    record = pack_node(node)
    assert record & 0x3FF == 0x3FF
    assert (record >> 10) & 0x3FF == 2
    assert (record >> 20) & 0x3FF == 0x200
    assert (record >> 30) & 0x3FF == 0x1FF
    assert (record >> 40) & 0x3FFF == 0x2000
    assert (record >> 54) & 0xFF == 255
    assert record >> 62 == 1
    assert unpack_node(record) == node


def test_leaf_and_vote_packing():
    leaf = Leaf(9, False, 2047, -1, 300, -32768)
    record = pack_leaf(leaf)
    assert record == 9 | (2047 << 5) | (0xFFFF << 16) | (300 << 32) | (0x8000 << 48)
    assert unpack_leaf(record) == leaf
    vote = pack_vote(15, 1000, -2, 3, 32767)
    assert vote == (15 << 1) | (1000 << 5) | (0xFFFE << 16) | (3 << 32) | (0x7FFF << 48)
    assert unpack_record(vote) == Vote(15, 1000, -2, 3, 32767)
    assert pack_marker(True, 5) == 0x3 | (5 << 16)
    assert unpack_record(pack_marker(False, 1 << 40)) == Marker(False, (1 << 32) - 1)


def test_bcast_and_load_packing():
    word = BcastWord((1, 0, 3, 0, 0, 0, 0, 32767), 63, 511, 1, True, True, True, False)
    value = pack_bcast(word)
    assert (value >> 128) & 0xFF == 0b10000101
    assert (value >> 136) & 0x3F == 63
    assert (value >> 142) & 0x1FF == 511
    assert (value >> 151) & 0xF == 0xF
    assert value >> 155 == 0
    assert unpack_bcast(value) == word
    assert pack_bcast(BcastWord((5,) * 8, 1, 1, 0, False, False, False, True)) == 1 << 155
    beat = LoadBeat(2, 3, 0xAB, 1, 0xDEADBEEF)
    assert pack_load(beat) == (2 << 46) | (3 << 44) | (0xAB << 36) | (1 << 34) | 0xDEADBEEF
    assert unpack_load(pack_load(beat)) == beat
    beats = sram_load_beats(0, 1, 7, (1 << 127) | 5, order=(2, 0, 1))
    assert [b.quarter for b in beats] == [2, 0, 1, 3]
    assert beats[1].data == 5 and beats[3].data == 1 << 31


def test_pose_packing():
    pose = Pose(3, False, True, 7, 64, -1, 2, 3)
    value = pack_pose(pose)
    assert value & 0xFFFF == 3 | (1 << 5) | (7 << 6) | (64 << 9)
    assert unpack_pose(value) == pose


# CONFIGURATION AND LOADS
def test_config_fields():
    config = EngineConfig()
    config.apply(0, 0xFFFF)
    config.apply(2, 0xFFFF)
    config.apply(9, 0x3FF)
    config.apply(3, 1)
    config.apply(12, 1)
    assert config.frame_width == 0x3FF
    assert config.vote_threshold == 0x7FF
    assert config.cy == [212, 0x1FF]


def test_staging_register():
    model = EngineModel()
    model.load(LoadBeat(0, 1, 4, 0, 0x11))
    model.load(LoadBeat(1, 2, 9, 1, 0x22))
    model.load(LoadBeat(3, 0, 0, 2, 0x99))
    model.load(LoadBeat(0, 0, 0, 2, 0x33))
    model.load(LoadBeat(1, 3, 200, 3, 0x44))
    assert model.trees[3].leaves == {200: 0x44 << 96 | 0x33 << 64 | 0x22 << 32 | 0x11}
    assert model.trees[1].nodes == {}


# CLASSIFICATION
def image_of(lines, sensor=0):
    image = FrameImage(sensor)
    for y, line in enumerate(lines):
        for w in range(len(line) // 8):
            image.add(BcastWord(tuple(line[8 * w:8 * w + 8]), w, y, sensor, False, False, False, False))
    image.last_line = len(lines) - 1
    return image


def test_chain_makes_all_tests():
    config = EngineConfig(frame_width=16)
    image = image_of([[1000] * 16] * 3)
    for tests in (1, 5, 12):
        leaf, count = walk(chain_tree(tests), image, 3, 1, 1000, config)
        assert count == tests


def test_probe_bounds_and_background():
    config = EngineConfig(frame_width=16, background=7000)
    image = image_of([[0] * 8 + [500] * 8, [1000] * 16])
    assert image.probe(-1, 0, config) == 7000
    assert image.probe(16, 0, config) == 7000
    assert image.probe(3, 0, config) == 7000
    assert image.probe(8, 0, config) == 500
    assert image.probe(3, 2, config) == 7000
    assert image.probe(3, -1, config) == 7000


def test_hand_walk():
    # Root: u probe 8 pixels right at depth 2048 (offset 64 -> 8), v probe on the pixel.
    # At x = 0 the right probe reads 500 and the pixel 1000: diff -500 < -100, left leaf.
    from forests import TreeBuilder
    builder = TreeBuilder()
    builder.node(0, 0, Node(64, 0, 0, 0, -100, 1, True, True))
    builder.leaf(1, 0, Leaf(2, False, 10, 0, 0, 0))
    builder.leaf(1, 1, Leaf(3, False, 20, 0, 0, 0))
    tree = builder.tree()
    config = EngineConfig(frame_width=16)
    image = image_of([[2048] * 8 + [500] * 8])
    assert walk(tree, image, 0, 0, 2048, config)[0].joint == 2
    assert walk(tree, image, 8, 0, 2048, config)[0].joint == 3


def test_flush_releases_lines_23_behind():
    rng = random.Random(1)
    trees = [chain_tree(1, rng) for _ in range(2)]
    model = EngineModel(2, EngineConfig(frame_width=8), trees)
    for y in range(30):
        model.broadcast(BcastWord((1000,) * 8, 0, y, 0, y == 0, True, False, False))
    model.broadcast(BcastWord((0,) * 8, 0, 0, 0, False, False, False, True))
    assert model.frames[0].flushed
    assert model.frames[0].pixels == 8 * 7


def test_bare_flush_gives_empty_flushed_frame():
    model = EngineModel(2, EngineConfig(), [chain_tree(1), chain_tree(1)])
    result = model.broadcast(pack_bcast(BcastWord((0,) * 8, 0, 0, 0, False, False, False, True)))
    assert result.flushed and result.pixels == 0 and result.marker == 0x3


def test_tree_shapes():
    rng = random.Random(2)
    tree = random_tree(rng)
    assert len(tree.nodes) <= 256
    tree = layered_tree(rng)
    config = EngineConfig(frame_width=64)
    image = image_of([[rng.randint(500, 4000) for _ in range(64)] for _ in range(30)])
    assert all(walk(tree, image, x, 15, 2000, config)[1] == 12 for x in range(64))
    with pytest.raises(ValueError):
        pack_node(Node(512, 0, 0, 0, 0, 0, False, False))
    assert colliding_offsets(2048)[0] == (0, 0, 132, 20)


# COMMITTED CASES
def test_engine_cases_match_generator(tmp_path):
    import pathlib
    import gen_engine_cases
    committed = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "engine"
    for name, build in gen_engine_cases.CASES.items():
        build(1).write(tmp_path / name)
        for file_name in ("script.hex", "expected.hex"):
            fresh = (tmp_path / name / file_name).read_text()
            assert fresh == (committed / name / file_name).read_text(), f"{name}/{file_name} is stale"
