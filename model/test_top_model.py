import random

from forests import depth1_tree
from fve_common import LoadBeat, Pose, Vote, pack_pose, unpack_bcast
from fve_top_model import (
    STATUS_GEOMETRY_ERROR, MeanShiftSettings, TopModel, depth_beats, frame_pose,
    keep_strongest, load_header, mean_shift, pack_depths, replacement_limit,
)


def vote(weight, x, y=0, z=1000, joint=0):
    return Vote(joint, weight, x, y, z)


# STRONGEST VOTES
def test_kept_set_ignores_arrival_order():
    rng = random.Random(3)
    votes = [vote(rng.choice([5, 6]), rng.randint(-3, 3), rng.randint(-2, 2)) for _ in range(300)]
    kept = sorted(keep_strongest(votes))
    for _ in range(5):
        rng.shuffle(votes)
        assert sorted(keep_strongest(votes)) == kept
    assert len(kept) == 64


def test_ties_break_on_x_then_y_then_z():
    votes = [vote(7, 1, 0, 5)] * 70 + [vote(7, 1, 1, 0), vote(7, 2, -9, 0), vote(8, -30, 0, 0)]
    kept = keep_strongest(votes)
    assert kept[:3] == [vote(8, -30, 0, 0), vote(7, 2, -9, 0), vote(7, 1, 1, 0)]
    assert kept[3:] == [vote(7, 1, 0, 5)] * 61


def test_replacement_limit():
    assert replacement_limit([vote(1, 0)] * 64) == 0
    assert replacement_limit([vote(1, 0)] * 100) == 36


# MEAN-SHIFT
def test_no_votes_gives_an_invalid_beat():
    assert mean_shift(3, [], MeanShiftSettings()) == Pose(3, True, False, 0, 0, 0, 0, 0)


def test_zero_weight_gives_an_invalid_beat_with_its_count():
    assert mean_shift(4, [vote(0, 50)] * 3, MeanShiftSettings()) == Pose(4, True, False, 0, 3, 0, 0, 0)


def test_weighted_mean_floors_toward_minus_infinity():
    # (1 x -1 + 1 x 0) / 2 = -0.5 -> -1; (1 x 7 + 3 x 8) / 4 = 7.75 -> 7
    kept = [vote(1, -1, 7, 10), vote(1, 0, 8, 11)]
    pose = mean_shift(0, kept, MeanShiftSettings(100, 1, 2))
    assert (pose.x, pose.y, pose.z) == (-1, 7, 10)
    kept = [vote(1, 0, 7, 0), vote(3, 0, 8, 0)]
    assert mean_shift(0, kept, MeanShiftSettings(100, 1, 2)).y == 7


def test_single_iteration_never_converges():
    pose = mean_shift(1, [vote(5, 10)], MeanShiftSettings(100, 0, 2))
    assert pose == Pose(1, False, False, 0, 1, 10, 0, 1000)


def test_second_iteration_converges_on_one_cluster():
    pose = mean_shift(1, [vote(5, 10), vote(5, 12)], MeanShiftSettings(100, 8, 2))
    assert pose == Pose(1, False, True, 1, 2, 11, 0, 1000)


def test_kernel_drops_the_outlier():
    # Iteration 1: (0 + 2 + 300) / 3 = 100.67, floored to 100.
    # Iteration 2 with h = 150: 300 lies 200 away, so the mean of 0 and 2 is 1, a shift of 99.
    # Iteration 3: the same two votes, shift 0, converged after three iterations.
    kept = [vote(1, 0), vote(1, 2), vote(1, 300)]
    pose = mean_shift(2, kept, MeanShiftSettings(150, 8, 0))
    assert pose == Pose(2, False, True, 2, 3, 1, 0, 1000)


def test_empty_kernel_keeps_the_last_mean():
    # Two clusters 400 apart: the first mean lies between them, with nothing within 50.
    kept = [vote(2, -200)] * 4 + [vote(2, 200)] * 4
    pose = mean_shift(5, kept, MeanShiftSettings(50, 8, 2))
    assert pose == Pose(5, True, False, 1, 8, 0, 0, 1000)


def test_iteration_limit_over_eight_acts_as_eight():
    # A set whose mean keeps moving, so only the limit stops it.
    pairs = [(9, 350), (17, 177), (17, 334), (18, 143), (19, 347), (22, 188), (31, 273),
             (41, 301), (46, 37), (49, 62)]
    kept = [vote(weight, x) for weight, x in pairs]
    eight = mean_shift(0, kept, MeanShiftSettings(100, 8, 0))
    assert eight == mean_shift(0, kept, MeanShiftSettings(100, 15, 0))
    assert (eight.iterations, eight.converged, eight.invalid) == (7, False, False)
    assert mean_shift(0, kept, MeanShiftSettings(100, 3, 0)).iterations == 2


def test_frame_pose_orders_joints():
    votes = [vote(3, 5, joint=2), vote(3, 7, joint=2)]
    poses, limit = frame_pose(votes, MeanShiftSettings())
    assert [pose.joint for pose in poses] == list(range(16))
    assert poses[2] == Pose(2, False, True, 1, 2, 6, 0, 1000)
    assert poses[0].invalid and poses[0].count == 0
    assert limit == 0


def test_pose_packing():
    beat = pack_pose(Pose(2, False, True, 1, 2, 6, -1, 1000))
    assert beat == 0x03E8FFFF00060462


# REGISTERS AND LOADS
def test_load_header():
    beat = LoadBeat(1, 2, 0x35, 3, 0)
    assert load_header(beat) == 0x4635C
    assert load_header(beat, 1) == 0x1635C


def test_load_data_reaches_the_selected_engine_only():
    model = TopModel()
    model.write("LOAD_HEADER", load_header(LoadBeat(2, 0, 0, 0, 0), 2))
    model.write("LOAD_DATA", 96)
    assert [engine.config.frame_width for engine in model.engines] == [512, 512, 96, 512]


def test_reset_keeps_the_model_and_clears_registers():
    model = TopModel()
    model.write("MS_BANDWIDTH", 7)
    model.write("LOAD_HEADER", load_header(LoadBeat(0, 1, 4, 3, 0)))
    model.write("LOAD_DATA", 0xABCD0000)
    model.reset_core()
    assert model.read("MS_BANDWIDTH") == 100
    assert model.engines[0].trees[1].nodes[4] >> 96 == 0xABCD0000


# INGEST
def plain_model():
    model = TopModel()
    tree = depth1_tree()
    for engine in model.engines:
        engine.trees = [tree] * len(engine.trees)
    return model


def ingest(model, image, sensor=0):
    for depths, sof, eol, eof, beat_sensor in depth_beats(image, sensor):
        model.beat(depths, sof, eol, eof, beat_sensor)


def test_two_beats_make_one_word_with_invalid_depths_cleared():
    model = plain_model()
    model.write("FRAME_WIDTH", 8)
    model.write("FRAME_HEIGHT", 1)
    model.write("DEPTH_MIN", 100)
    model.write("DEPTH_MAX", 5000)
    ingest(model, [[99, 100, 5000, 5001, 0, 40000, 300, 400]], sensor=1)
    (word,) = model.words
    assert word.depths == (0, 100, 5000, 0, 0, 0, 300, 400)
    assert (word.word, word.line, word.sensor, word.first, word.eol, word.eof) == (0, 0, 1, True, True, True)
    assert not model.geometry_error
    assert model.pixels == 8


def test_line_ending_on_the_first_beat_of_a_word():
    model = plain_model()
    model.write("FRAME_WIDTH", 16)
    model.write("FRAME_HEIGHT", 1)
    ingest(model, [[1000] * 12])
    assert [word.depths for word in model.words] == [(1000,) * 8, (1000,) * 4 + (0,) * 4]
    assert model.words[1].eol and model.words[1].word == 1
    assert model.geometry_error


def test_geometry_errors():
    model = plain_model()
    model.write("FRAME_WIDTH", 8)
    model.write("FRAME_HEIGHT", 3)
    ingest(model, [[1000] * 8] * 3)
    assert model.status() & STATUS_GEOMETRY_ERROR == 0
    ingest(model, [[1000] * 8] * 2)
    assert model.status() & STATUS_GEOMETRY_ERROR
    model.write("STATUS", STATUS_GEOMETRY_ERROR)
    assert model.status() & STATUS_GEOMETRY_ERROR == 0
    model.beat((1000,) * 4)
    assert model.status() & STATUS_GEOMETRY_ERROR


def test_over_long_line_keeps_word_63_for_the_line_end():
    model = plain_model()
    model.write("FRAME_WIDTH", 8)
    model.write("FRAME_HEIGHT", 1)
    for index in range(260):
        depths = (index + 1,) * 4
        model.beat(depths, sof=index == 0, eol=index == 259, eof=index == 259)
    assert len(model.words) == 64
    last = model.words[-1]
    assert (last.word, last.eol, last.eof) == (63, True, True)
    assert last.depths == (127,) * 4 + (128,) * 4
    assert not any(word.eol for word in model.words[:-1])
    assert model.geometry_error and model.pixels == 1040


def test_flush_discards_the_frame():
    model = plain_model()
    model.write("FRAME_WIDTH", 8)
    model.write("FRAME_HEIGHT", 2)
    beats = depth_beats([[1000] * 8] * 2, 0)
    for depths, sof, eol, eof, sensor in beats[:3]:
        model.beat(depths, sof, eol, eof, sensor)
    model.flush()
    assert model.words[-1].flush
    assert model.frames[-1].flushed and model.pose_beats() == []


def test_pack_depths():
    assert pack_depths((1, 2, 3, 0xFFFF)) == 0xFFFF000300020001
    assert unpack_bcast(0).depths == (0,) * 8
