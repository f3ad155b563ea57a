#!/usr/bin/env python3
import argparse
import pathlib
import random

import forests
import scenes
from fve_common import (
    LANES, MAX_TESTS, BcastWord, Leaf, LoadBeat, Node, TARGET_CONFIG, TARGET_LEAF, TARGET_NODE, TARGET_RESERVED,
    config_beat, flush_word, pack_bcast, pack_load, pack_node, probe_offset_x, recip,
    sram_load_beats, unpack_node,
)
from fve_engine_model import EngineConfig, EngineModel

# SCRIPT OPERATIONS
OP_HEADER = 0x00
OP_WORD = 0x01
OP_LOAD = 0x02
OP_GAP = 0x03
OP_WAIT_FRAMES = 0x04
OP_WAIT_IDLE = 0x05
OP_CHECK = 0x06
OP_CREDIT_MODE = 0x07
OP_RESET = 0x08
OP_EXTRA_CREDIT = 0x09
OP_WAIT_VOTES = 0x0A
OP_BCAST_MODE = 0x0B
OP_EXPECT_FULL = 0x0C
OP_CREDITS_HELD = 0x0D
OP_WAIT_CREDITS = 0x0E
OP_END = 0x0F

CREDIT_PROMPT = 0
CREDIT_SLOW = 1
CREDIT_HOLD = 2
CREDIT_BURSTS = 3

BCAST_RANDOM_GAPS = 1

CONFLICTS_ANY = 0
CONFLICTS_ZERO = 1
CONFLICTS_SOME = 2
CONFLICTS_EXACT = 3

MEASURE_NONE = 0
MEASURE_LANE_RATE = 1
MEASURE_LATENCY = 2
MEASURE_FRAME_TIME = 3

RESET_CYCLES = 32
FRAME_END = (1 << 64) - 1


class Case:
    """A bench run: the script that drives the engine and the frames it must give."""

    def __init__(self, name, seed, lanes=LANES, cycle_limit=2_000_000):
        self.name = name
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.cycle_limit = cycle_limit
        self.script = []
        self.frames = []
        self.model = EngineModel(lanes)
        self.frame_count = 0

    # SCRIPT ENTRIES
    def op(self, code, argument=0, payload=0):
        self.script.append((code << 248) | (argument << 192) | payload)

    def load(self, beat, busy=False):
        self.op(OP_LOAD, int(busy), pack_load(beat))
        if not busy:
            self.model.load(beat)

    def configure(self, config, lane_noise=False):
        for index, value in config.beats():
            lane = self.rng.randrange(4) if lane_noise else 0
            self.load(LoadBeat(TARGET_CONFIG, lane, index, 0, value))

    def load_tree(self, lane, tree, shuffle=False):
        for target, memory in ((TARGET_NODE, tree.nodes), (TARGET_LEAF, tree.leaves)):
            for address in sorted(memory):
                order = (0, 1, 2)
                if shuffle:
                    order = tuple(self.rng.sample(order, 3))
                for beat in sram_load_beats(target, lane, address, memory[address], order):
                    self.load(beat)

    def load_forest(self, trees, shuffle=False):
        for lane, tree in enumerate(trees):
            self.load_tree(lane, tree, shuffle)

    # FRAMES
    def frame_words(self, image, sensor):
        height = len(image)
        words_per_line = len(image[0]) // 8
        words = []
        for y, line in enumerate(image):
            for w in range(words_per_line):
                eol = w == words_per_line - 1
                words.append(BcastWord(tuple(line[8 * w:8 * w + 8]), w, y, sensor,
                                       y == 0 and w == 0, eol, eol and y == height - 1, False))
        return words

    def expect(self, result, conflicts=CONFLICTS_ANY, measure=MEASURE_NONE, tag=0,
               interrupted=False, exact_conflicts=0):
        votes = sorted(result.votes.elements())
        header = (len(votes) | (int(result.flushed) << 32) | (int(interrupted) << 33)
                  | (conflicts << 34) | (measure << 36) | (tag << 40) | (exact_conflicts << 48))
        self.frames.append([header, result.pixels | (result.tests << 32)] + votes)
        self.frame_count += 1

    def frame(self, image, sensor=0, conflicts=CONFLICTS_ANY, measure=MEASURE_NONE, tag=0,
              exact_conflicts=0):
        result = None
        for word in self.frame_words(image, sensor):
            self.op(OP_WORD, 0, pack_bcast(word))
            result = self.model.broadcast(word)
        self.expect(result, conflicts, measure, tag, exact_conflicts=exact_conflicts)
        return result

    def frame_in_steps(self, image, sensor, steps):
        """Send a frame in parts: steps maps a word count to the script entries that go
        after that many words."""
        result = None
        for index, word in enumerate(self.frame_words(image, sensor)):
            for entry in steps.get(index, []):
                self.op(*entry)
            self.op(OP_WORD, 0, pack_bcast(word))
            result = self.model.broadcast(word)
        self.expect(result)
        return result

    def flushed_frame(self, image, sensor, words_sent, wait=True):
        """Send the first words_sent words, and when wait is set the votes of the lines
        that the rule releases and a pause, then the flush word."""
        for word in self.frame_words(image, sensor)[:words_sent]:
            self.op(OP_WORD, 0, pack_bcast(word))
            self.model.broadcast(word)
        released = len(self.model.released_lines(flushed=True))
        votes = sum(self.model.flush_preview().votes.values())
        if wait:
            self.op(OP_WAIT_VOTES, (self.frame_count << 32) | votes)
            self.op(OP_GAP, 300)
        elif released:
            raise ValueError("a flush without a wait must come before any line is released")
        self.op(OP_WORD, 0, pack_bcast(flush_word()))
        result = self.model.broadcast(flush_word())
        self.expect(result)
        return result

    def interrupted_frame(self, image, sensor, words_sent, votes_before_reset, reset_cycles=RESET_CYCLES):
        """Send part of a frame, wait for some of its votes, and reset the engine."""
        words = self.frame_words(image, sensor)
        for word in words[:words_sent]:
            self.op(OP_WORD, 0, pack_bcast(word))
        shadow = EngineModel(self.lanes, self.model.config, self.model.trees)
        for word in words:
            shadow.broadcast(word)
        self.expect(shadow.frames[-1], interrupted=True)
        self.op(OP_WAIT_VOTES, ((self.frame_count - 1) << 32) | votes_before_reset)
        self.reset(reset_cycles)

    def reset(self, cycles=RESET_CYCLES):
        self.op(OP_RESET, cycles)
        self.model.reset()

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.script.insert(0, (OP_HEADER << 248) | (self.cycle_limit << 192) | self.frame_count)
        self.op(OP_WAIT_IDLE)
        self.op(OP_END)
        with open(folder / "script.hex", "w") as handle:
            handle.writelines(f"{entry:064x}\n" for entry in self.script)
        with open(folder / "expected.hex", "w") as handle:
            for frame in self.frames:
                handle.writelines(f"{value:016x}\n" for value in frame)
            handle.write(f"{FRAME_END:016x}\n")


def small_camera(width, height, inv_fx=45965, inv_fy=45965):
    return scenes.Camera(width, height, width // 2, height // 2, inv_fx, inv_fy)


def config_for(camera, background=20000, vote_threshold=0, sensor1=None):
    sensor1 = sensor1 or camera
    return EngineConfig(camera.width, background, vote_threshold,
                        [camera.cx, sensor1.cx], [camera.cy, sensor1.cy],
                        [camera.inv_fx, sensor1.inv_fx], [camera.inv_fy, sensor1.inv_fy])


def lane_leaf(lane):
    """Leaves that name the lane as their joint, so the bench can follow each lane."""
    return lambda rng, *_: Leaf(lane, False, rng.randint(0, 2047), rng.randint(-300, 300),
                                rng.randint(-300, 300), rng.randint(-300, 300))


# RUNS
def case_ideal(seed):
    case = Case("ideal", seed, cycle_limit=400_000)
    camera = small_camera(64, 40)
    case.configure(config_for(camera))
    rng = case.rng
    case.load_forest([forests.chain_tree(12, rng, threshold=lambda rng: -rng.randint(0, 40),
                                         leaf=lane_leaf(lane)) for lane in range(LANES)])
    for frame in range(2):
        image = scenes.body_before_wall(camera, distance=2200 + 300 * frame, holes=0.0, seed=frame)
        case.frame(image, frame % 2, CONFLICTS_ZERO, MEASURE_LANE_RATE)
    return case


def case_loop(seed):
    case = Case("loop", seed, cycle_limit=100_000)
    camera = small_camera(64, 1)
    case.configure(config_for(camera))
    rng = case.rng
    for depth in (1, 12):
        case.load_forest([forests.chain_tree(depth, rng, leaf=lane_leaf(lane))
                          for lane in range(LANES)])
        for column in (3, 30, 61):
            image = [[0] * 64]
            image[0][column] = 1500 + 100 * column
            case.frame(image, 0, CONFLICTS_ZERO, MEASURE_LATENCY, depth)
            case.op(OP_WAIT_IDLE)
    return case


def case_workload(seed):
    case = Case("workload", seed, cycle_limit=1_500_000)
    camera = small_camera(256, 32)
    case.configure(config_for(camera, background=10000, vote_threshold=1000))
    rng = case.rng
    leaf = lambda rng: forests.random_leaf(rng, background_share=0.25)
    case.load_forest([forests.layered_tree(rng, leaf=leaf) for _ in range(LANES)])
    # The first frame is short and only fills the window for the measured ones.
    case.frame(scenes.two_subjects(small_camera(256, 8), seed=9), 1)
    for frame in range(2):
        image = scenes.two_subjects(camera, near=1800 + 200 * frame, far=7000, wall=8000, seed=frame)
        case.frame(image, frame % 2, CONFLICTS_ANY, MEASURE_FRAME_TIME)
    return case


def case_collide(seed):
    case = Case("collide", seed, cycle_limit=600_000)
    camera = small_camera(64, 30)
    case.configure(config_for(camera, background=2048, vote_threshold=800))
    rng = case.rng
    options = forests.colliding_offsets(2048)
    trees = [forests.layered_tree(rng, width=8, offsets=lambda rng: rng.choice(options),
                                  threshold=lambda rng: rng.randint(-10, 10))
             for _ in range(LANES)]
    case.load_forest(trees)
    for frame in range(2):
        image = scenes.textured(camera, 2048, 8, seed=frame, holes=0.02 * frame)
        case.frame(image, frame, CONFLICTS_SOME, MEASURE_FRAME_TIME if frame else MEASURE_NONE)
    return case


def case_apart(seed):
    case = Case("apart", seed, cycle_limit=800_000)
    camera = small_camera(64, 60)
    case.configure(config_for(camera, background=3000, vote_threshold=800))
    rng = case.rng
    tall = lambda rng: (rng.randint(-300, 300), rng.choice([-512, 511, rng.randint(-512, 511)]),
                        rng.randint(-300, 300), rng.choice([-512, 511, rng.randint(-512, 511)]))
    trees = [forests.layered_tree(rng, threshold=lambda rng: rng.randint(-400, 400))]
    trees += [forests.random_tree(rng, split_share=0.15, offsets=tall,
                                  threshold=lambda rng: rng.randint(-400, 400))
              for _ in range(LANES - 1)]
    case.load_forest(trees)
    for frame in range(2):
        image = scenes.noise(camera, 1200, 2400, seed=frame, holes=0.05)
        case.frame(image, frame)
    return case


def case_short(seed):
    case = Case("short", seed, cycle_limit=600_000)
    camera = small_camera(64, 40)
    case.configure(config_for(camera, background=9000, vote_threshold=800))
    rng = case.rng
    short = lambda rng: forests.short_offsets(rng, 64)
    trees = [forests.layered_tree(rng, offsets=short, threshold=lambda rng: rng.randint(-60, 60))
             for _ in range(LANES)]
    case.load_forest(trees)
    for frame in range(2):
        image = scenes.far_subject(camera, distance=7500 + 500 * frame, wall=9000, seed=frame)
        case.frame(image, frame, CONFLICTS_ANY, MEASURE_FRAME_TIME if frame else MEASURE_NONE)
    return case


def case_frames(seed):
    case = Case("frames", seed, cycle_limit=1_500_000)
    rng = case.rng
    wide = small_camera(64, 50)
    other = scenes.Camera(64, 50, 20, 40, 30000, 52000)
    case.configure(config_for(wide, background=5000, vote_threshold=1400, sensor1=other))
    leaf = lambda rng: forests.random_leaf(rng, vote_threshold=1400)
    case.load_forest([forests.random_tree(rng, split_share=0.85, leaf=leaf) for _ in range(LANES)],
                     shuffle=True)
    plan = [(37, 0, "body"), (50, 1, "occluded"), (1, 0, "noise"), (24, 1, "body"),
            (61, 0, "far"), (23, 1, "empty"), (49, 0, "noise")]
    for index, (height, sensor, kind) in enumerate(plan):
        camera = small_camera(64, height) if sensor == 0 else scenes.Camera(64, height, 20, 40, 30000, 52000)
        image = {
            "body": lambda: scenes.body_before_wall(camera, 1900, 3500, seed=index),
            "occluded": lambda: scenes.occluded_joint(camera, 2400, 4200, seed=index),
            "noise": lambda: scenes.noise(camera, 1, 600, seed=index, holes=0.2),
            "far": lambda: scenes.far_subject(camera, 6500, 8000, seed=index),
            "empty": lambda: scenes.empty_scene(camera),
        }[kind]()
        case.frame(image, sensor)

    # Narrow frames, and intrinsics at the ends of their fields so that points saturate.
    narrow = small_camera(40, 25)
    extreme = scenes.Camera(40, 25, 1023, 511, 65535, 65535)
    case.op(OP_WAIT_IDLE)
    case.configure(config_for(narrow, background=65535, vote_threshold=0, sensor1=extreme))
    case.frame(scenes.noise(narrow, 3000, 32767, seed=20, holes=0.1), 1)
    case.frame(scenes.body_before_wall(small_camera(40, 49), 1500, 2500, seed=21), 0)

    # Points past +32767 need a column or line 256 or more past the principal point.
    tall = scenes.Camera(8, 260, 0, 0, 65535, 65535)
    case.op(OP_WAIT_IDLE)
    case.configure(config_for(tall, background=0, vote_threshold=1400, sensor1=extreme))
    case.frame(scenes.noise(tall, 15000, 32767, seed=22, holes=0.1), 0)
    wide = scenes.Camera(512, 2, 0, 0, 65535, 65535)
    case.op(OP_WAIT_IDLE)
    case.configure(config_for(wide, background=1, vote_threshold=1400, sensor1=extreme))
    case.frame(scenes.noise(wide, 15000, 32767, seed=23, holes=0.1), 0)
    return case


def case_loads(seed):
    case = Case("loads", seed, cycle_limit=1_000_000)
    rng = case.rng
    camera = small_camera(64, 30)
    case.configure(config_for(camera, background=6000, vote_threshold=1200), lane_noise=True)
    leaf = lambda rng: forests.random_leaf(rng, vote_threshold=1200)
    trees = [forests.random_tree(rng, split_share=0.8, leaf=leaf) for _ in range(LANES)]
    case.load_forest(trees, shuffle=True)
    scene = lambda index: scenes.body_before_wall(camera, 2000 + 150 * index, 3800, seed=index)
    case.frame(scene(0), 0)
    case.op(OP_WAIT_IDLE)

    # Three quarters of a new root for lane 1 now, the last one after a busy spell.
    old_root = unpack_node(trees[1].nodes[0] & ((1 << 64) - 1))
    new_root = pack_node(old_root._replace(ux=rng.randint(-512, 511), uy=rng.randint(-512, 511),
                                           threshold=rng.randint(-800, 800)))
    staged = sram_load_beats(TARGET_NODE, 1, 0, new_root)
    for beat in staged[:3]:
        case.load(beat)

    # Busy: lines are written and wait for release, so nothing may load.
    words = case.frame_words(scene(1), 1)
    for word in words[:8 * 12]:
        case.op(OP_WORD, 0, pack_bcast(word))
        case.model.broadcast(word)
    case.op(OP_GAP, 2000)
    case.op(OP_CHECK, 0b0101)
    garbage = forests.random_tree(random.Random(seed + 9)).nodes[0]
    for beat in sram_load_beats(TARGET_NODE, 1, 0, garbage) + sram_load_beats(TARGET_LEAF, 2, 1, garbage):
        case.load(beat, busy=True)
    case.load(config_beat(2, 2047), busy=True)
    case.load(config_beat(0, 8), busy=True)
    case.op(OP_CHECK, 0b1101)
    for word in words[8 * 12:]:
        case.op(OP_WORD, 0, pack_bcast(word))
        result = case.model.broadcast(word)
    case.expect(result)
    case.op(OP_WAIT_IDLE)
    case.op(OP_CHECK, 0b1111)
    case.load(staged[3])

    # Ignored beats: the reserved target and unlisted configuration indices.
    for index in (3, 12, 13, 255):
        case.load(config_beat(index, rng.getrandbits(32)))
    for quarter in range(4):
        case.load(LoadBeat(TARGET_RESERVED, 1, 0, quarter, rng.getrandbits(32)))

    # Leaf credits held at zero for a long time, so the broadcast FIFO fills.
    case.op(OP_CREDIT_MODE, CREDIT_HOLD | (30000 << 8))
    case.frame(scene(2), 0)
    case.op(OP_EXPECT_FULL)

    # A credit pulse at a full counter is ignored.
    case.op(OP_WAIT_IDLE)
    case.op(OP_EXTRA_CREDIT)
    case.op(OP_CREDIT_MODE, CREDIT_HOLD | (8000 << 8))
    case.frame(scene(3), 1)
    case.op(OP_CREDIT_MODE, CREDIT_BURSTS)
    case.op(OP_BCAST_MODE, BCAST_RANDOM_GAPS)
    case.frame(scene(4), 0)
    case.op(OP_CREDIT_MODE, CREDIT_SLOW)
    case.frame(scene(5), 1)
    return case


def case_flush(seed):
    case = Case("flush", seed, cycle_limit=1_000_000)
    rng = case.rng
    camera = small_camera(64, 50)
    short = small_camera(64, 26)
    case.configure(config_for(camera, background=7000, vote_threshold=1200))
    case.load_forest([forests.random_tree(rng, split_share=0.8) for _ in range(LANES)])
    scene = lambda index, view=camera: scenes.body_before_wall(view, 1800 + 100 * index, 3000, seed=index)
    case.frame(scene(0, short), 0)
    case.flushed_frame(scene(1), 1, 8 * 35)
    case.frame(scene(2, short), 0)
    case.flushed_frame(scene(3), 1, 8 * 12 + 4, wait=False)
    case.flushed_frame(scene(4), 0, 0, wait=False)
    case.flushed_frame(scene(5), 0, 8 * 47 + 3)
    case.frame(scene(6, short), 1)
    case.frame(scene(7, short), 0)
    case.flushed_frame(scene(8), 1, 8 * 30)
    case.frame(scene(9, short), 0)
    return case


def case_reset(seed):
    case = Case("reset", seed, cycle_limit=1_000_000)
    rng = case.rng
    camera = small_camera(64, 32)
    case.configure(config_for(camera, background=4000, vote_threshold=1200))
    case.load_forest([forests.random_tree(rng, split_share=0.8) for _ in range(LANES)])
    scene = lambda index: scenes.body_before_wall(camera, 2000 + 100 * index, 3500, seed=index)
    case.frame(scene(0), 0)
    case.op(OP_WAIT_FRAMES, 1)

    # A refused load sets the error flag, and the reset must clear it. The reset comes
    # with the leaf credits used up and line 25 waiting in a full broadcast FIFO.
    words = case.frame_words(scene(1), 1)
    shadow = EngineModel(LANES, case.model.config, case.model.trees)
    for word in words:
        shadow.broadcast(word)
    case.expect(shadow.frames[-1], interrupted=True)
    for word in words[:8 * 10]:
        case.op(OP_WORD, 0, pack_bcast(word))
    case.op(OP_GAP, 1000)
    case.load(config_beat(1, 1234), busy=True)
    case.op(OP_GAP, 6)
    case.op(OP_CHECK, 0b1100)
    case.op(OP_CREDIT_MODE, CREDIT_HOLD)
    for word in words[8 * 10:8 * 26]:
        case.op(OP_WORD, 0, pack_bcast(word))
    case.op(OP_WAIT_VOTES, ((case.frame_count - 1) << 32) | 8)
    case.reset()
    case.op(OP_CREDIT_MODE, CREDIT_PROMPT)

    # First word in the first cycle after the reset, with the reset configuration.
    default = scenes.Camera(512, 3, 256, 212)
    case.frame(scenes.body_before_wall(default, 2000, 3000, seed=5), 0)
    case.op(OP_CHECK, 0b0100)
    case.op(OP_WAIT_IDLE)
    case.configure(config_for(camera, background=4000, vote_threshold=1200))
    case.frame(scene(2), 1)

    # A reset in mid-frame with the broadcast FIFO full and votes flowing.
    case.interrupted_frame(scene(3), 0, 8 * 26, 40)
    case.frame(scenes.body_before_wall(default, 2100, 3000, seed=6), 1)
    case.op(OP_WAIT_IDLE)
    case.reset()
    case.op(OP_GAP, 2)
    case.op(OP_CHECK, 0b0111)
    case.configure(config_for(camera, background=4000, vote_threshold=1200))
    case.frame(scene(4), 0)
    return case


# PROTOCOL CASES
# The window keeps a line counter that runs across frames, and some cases below aim
# probes at chosen banks, so the generator follows that counter.
def bank_of(line, word):
    return (line + 5 * word) % 12


def bank_address(line, word):
    return 64 * ((line // 12) % 4) + word


def nested(first, second):
    return (first | second) in (first, second)


def depth_for_shift(offset, shift):
    """The largest depth whose reciprocal scales an x offset to exactly shift pixels."""
    for depth in range(32767, 0, -1):
        if probe_offset_x(offset, recip(depth)) == shift:
            return depth
    raise ValueError(f"no depth scales {offset} to {shift}")


def fixed_chain(tests, offsets, threshold, lane):
    """A chain of tests with the same probes at every level, voting with the lane as joint."""
    rng = random.Random(100 + lane)
    return forests.chain_tree(tests, rng, lambda rng: offsets, lambda rng: threshold,
                              leaf=lambda rng, level: lane_leaf(lane)(rng))


def probe_plan(rng, first_line, groups, width=32):
    """Probe offsets (ux, uy, vx, vy) for each lane of a chain whose pixels fill the last
    word of the last of 24 lines. Ports in one group (port 2k is lane k's first probe,
    2k + 1 its second) meet on one bank at addresses that do not contain each other's
    bits, and every group and every other port has a bank of its own. Offsets are whole
    words and lines, so all eight pixels of the word probe the same banks."""
    last_word = width // 8 - 1
    while True:
        targets = {}
        banks = set()
        for group in groups + [[port] for port in range(2 * LANES) if not any(port in g for g in groups)]:
            bank = None
            addresses = []
            for port in group:
                for _ in range(200):
                    word, line = rng.randrange(0, last_word + 1), rng.randrange(0, 24)
                    if (word, line) == (last_word, 23):
                        continue
                    here = bank_of(first_line + line, word)
                    address = bank_address(first_line + line, word)
                    if bank is None and here in banks:
                        continue
                    if bank is not None and (here != bank or any(nested(address, other) for other in addresses)):
                        continue
                    bank = here
                    addresses.append(address)
                    targets[port] = (8 * (word - last_word), line - 23)
                    break
            banks.add(bank)
        if len(targets) == 2 * LANES:
            return [targets[2 * lane] + targets[2 * lane + 1] for lane in range(LANES)]


def band_chain(lane, low, high):
    """Twelve tests of the pixel against the pixel 23 lines up, which go on only while
    their difference lies from low to high. Even levels test the lower bound and odd
    levels, with the probes swapped, the upper one."""
    builder = forests.TreeBuilder()
    rng = random.Random(200 + lane)
    for level in range(MAX_TESTS):
        pair, side = (0, 0) if level == 0 else (level, 1)
        if level % 2 == 0:
            node = Node(0, 0, 0, -512, low, level + 1, True, False)
        else:
            node = Node(0, -512, 0, 0, -high, level + 1, True, False)
        builder.node(pair, side, node)
        builder.leaf(level + 1, 0, lane_leaf(lane)(rng))
    builder.leaf(MAX_TESTS, 1, lane_leaf(lane + 4)(rng))
    return builder.tree()


def holder_frame(height, seed):
    """Lines of eight pixels. The first seven are flat and end every walk at once, and a
    random share of them is invalid, so the last pixel starts at varying times. From line
    23 on, the last pixel lies above the line 23 up by 250 + 200 (line mod 4), so only lane
    (line mod 4) walks all its tests on it and holds the line alone."""
    rng = random.Random(seed)
    last = [2000 + rng.randint(0, 100) for _ in range(min(height, 23))]
    for line in range(23, height):
        last.append(last[line - 23] + 250 + 200 * (line % 4))
    return [[2000 + 10 * x if rng.random() < 0.6 else 0 for x in range(7)] + [last[line]]
            for line in range(height)]


def case_protocol(seed):
    case = Case("protocol", seed, cycle_limit=400_000)
    rng = case.rng
    camera = small_camera(32, 40)
    wide = small_camera(64, 32)
    case.configure(config_for(camera, background=30000))
    line = 0

    # Write limit. Leaf credits are held from the start, so the lanes stop inside line 0
    # and the window may take lines 0 to 24. With those and a full FIFO sent, at most one
    # credit may come back, for a first word of line 25 that waits in the write register.
    chains = [fixed_chain(12, (0, 0, 0, 0), 0, lane) for lane in range(LANES)]
    case.load_forest(chains)
    limit = 4 * 25 + 8
    full = scenes.textured(camera, 2000, 300, seed=1)
    sparse = [full[0]] + [[0] * 32 for _ in range(39)]
    for image in (sparse, full):
        case.op(OP_WAIT_IDLE)
        case.op(OP_CREDIT_MODE, CREDIT_HOLD)
        case.frame_in_steps(image, 0, {limit: [(OP_GAP, 3000), (OP_CREDITS_HELD, 1),
                                                (OP_EXPECT_FULL,), (OP_CREDIT_MODE, CREDIT_PROMPT)]})
        line += len(image)

    # Probes past the last line of a short frame read the background, also for its first
    # line, which the frame end releases while the dispatcher has waited with nothing to do.
    # The window slots below hold lines of the full frame above, which would flip the test.
    case.op(OP_WAIT_IDLE)
    case.load_forest([forests.chain_tree(1, rng, lambda rng: (0, 511, 0, 0), lambda rng: 8000,
                                         leaf=lambda rng, level: lane_leaf(lane)(rng),
                                         final_leaf=lane_leaf(lane + 4))
                      for lane in range(LANES)])
    case.frame(scenes.textured(small_camera(32, 10), 2200, 600, seed=2), 1)
    line += 10

    # Marker after the last vote: every lane votes on the last pixel of a one-line frame in
    # the same cycle, while the leaf credits run out in the second frame.
    case.op(OP_WAIT_IDLE)
    case.load_forest(chains)
    single = [[0] * 31 + [1700]]
    case.op(OP_CREDIT_MODE, CREDIT_HOLD)
    case.frame(single, 0)
    case.frame(single, 1)
    case.op(OP_GAP, 400)
    case.op(OP_CREDIT_MODE, CREDIT_PROMPT)
    line += 2

    # Window access under load. Every probe of line 0 goes to word 0 of that line, whose
    # bank then has a request in every cycle. The first word of line 24 falls on the same
    # bank, and it must be written within a turn even so.
    case.op(OP_WAIT_IDLE)
    case.configure(config_for(wide, background=30000))
    hammer = [[0] * 64 for _ in range(30)]
    for x in range(8, 64):
        hammer[0][x] = depth_for_shift(-512, -8 * (x // 8))
    case.load_forest([fixed_chain(12, (-512, 0, -512, 0), 0, lane) for lane in range(LANES)])
    case.frame_in_steps(hammer, 0, {8 * 24: [(OP_GAP, 500)], 8 * 24 + 2: [(OP_WAIT_CREDITS, 40)]})
    line += 30

    # Resets in mid-traffic, with probes colliding and votes flowing. The frames after them
    # count their bank conflicts exactly, so a request left over from before a reset shows.
    case.op(OP_WAIT_IDLE)
    collide_camera = small_camera(64, 30)
    options = forests.colliding_offsets(2048)
    case.load_forest([forests.chain_tree(12, rng, lambda rng: rng.choice(options),
                                         lambda rng: rng.randint(-10, 2),
                                         leaf=lambda rng, level: forests.random_leaf(rng))
                      for _ in range(LANES)])
    case.configure(config_for(collide_camera, background=2048, vote_threshold=800))
    for votes in (40, 150):
        case.interrupted_frame(scenes.textured(collide_camera, 2048, 8, seed=votes), 0,
                               8 * 26, votes)
        line = 0
        case.op(OP_WAIT_IDLE)
        case.configure(config_for(collide_camera, background=2048, vote_threshold=800))

    # Lost probes. The eight pixels of the frame's last word each walk twelve tests, and
    # no centre read or window write meets their probes. Where both probes of each lane
    # share a bank, exactly one loses once a test. Where one probe of one lane meets one
    # of another lane, the two lanes take turns on the bank, and the pair's tests lose 23
    # times in all, whichever lane wins first.
    case.op(OP_WAIT_IDLE)
    case.configure(config_for(small_camera(32, 24), background=30000, vote_threshold=0))
    pair_camera = small_camera(32, 24)
    # The pointer stands on the value that decides a pair in only some turns, so each
    # pairing of lanes runs twice, after gaps of random length.
    plans = [([[0, 1], [2, 3], [4, 5], [6, 7]], 12 * LANES)]
    for pairing in ([[2, 5], [0, 7]], [[0, 3], [5, 6]], [[1, 6], [2, 4]], [[4, 7], [1, 2]]):
        plans += [(pairing, 23 * len(pairing))] * 2
    for frame, (groups, losses) in enumerate(plans):
        case.op(OP_WAIT_IDLE)
        case.op(OP_GAP, rng.randrange(1, 80))
        offsets = probe_plan(rng, line, groups)
        case.load_forest([fixed_chain(12, offsets[lane], 0, lane) for lane in range(LANES)])
        image = scenes.empty_scene(pair_camera)
        image[23][24:32] = [200] * 8
        case.frame(image, frame % 2, CONFLICTS_EXACT, exact_conflicts=8 * losses)
        line += 24

    # A lane that keeps one depth while its other probe waits, with a second lane on the
    # same bank. The targets are valid, so a wrong depth ends the walk early.
    case.op(OP_WAIT_IDLE)
    offsets = probe_plan(rng, line, [[0, 1, 2]])
    image = scenes.empty_scene(pair_camera)
    image[23][28] = 200
    targets = [(28 + offsets[lane][2 * side], 23 + offsets[lane][2 * side + 1])
               for lane, side in ((0, 0), (0, 1), (1, 0))]
    for (x, y), depth in zip(targets, (5100, 5000, 8000)):
        image[y][x] = depth
    trees = [fixed_chain(12, offsets[0], 50, 0),
             fixed_chain(12, offsets[1][:2] + (0, 0), 7750, 1)]
    trees += [fixed_chain(12, offsets[lane], 0, lane) for lane in (2, 3)]
    case.load_forest(trees)
    case.frame(image, 0, CONFLICTS_SOME)
    line += 24

    # Release limit: probes 23 lines up and down while the broadcast comes with gaps
    case.op(OP_WAIT_IDLE)
    tall = lambda rng: (rng.randint(-200, 200), rng.choice([-512, 511]),
                        rng.randint(-200, 200), rng.choice([-512, 511, 0]))
    case.load_forest([forests.chain_tree(12, rng, tall, lambda rng: rng.randint(-600, 100),
                                         leaf=lambda rng, level: forests.random_leaf(rng))
                      for _ in range(LANES)])
    case.configure(config_for(wide, background=30000))
    case.op(OP_BCAST_MODE, BCAST_RANDOM_GAPS)
    case.frame(scenes.noise(wide, 1200, 2600, seed=40, holes=0.05), 1)
    line += 32
    case.op(OP_BCAST_MODE, 0)

    # Oldest line held by one lane alone. In each line only the last pixel walks twelve
    # tests, in lane (line mod 4), while the broadcast waits on the write rule. Its tests
    # read the line 23 up, whose window slot line + 25 takes, so a line written too early
    # ends the walk. Each frame follows the one before at once, so its lines take those
    # slots too.
    case.op(OP_WAIT_IDLE)
    case.load_forest([band_chain(lane, 200 + 200 * lane, 300 + 200 * lane) for lane in range(LANES)])
    case.configure(config_for(small_camera(8, 60), background=30000))
    for frame in range(3):
        case.frame(holder_frame(60, 80 + frame), frame % 2)
        line += 60

    # Flushes that leave the line counter at 11 past a multiple of 12, with the next
    # frame's words right behind them: once between lines and once inside a line.
    case.op(OP_WAIT_IDLE)
    case.load_forest([forests.chain_tree(3, rng, forests.realistic_offsets,
                                         lambda rng: rng.randint(-400, 400),
                                         leaf=lambda rng, level: lane_leaf(lane)(rng))
                      for lane in range(LANES)])
    case.configure(config_for(camera, background=7000))
    flush_camera = small_camera(32, 50)
    for partial in (0, 3):
        lines = 24 + (11 - (line + 24 + (1 if partial else 0))) % 12
        case.flushed_frame(scenes.body_before_wall(flush_camera, 1900, 3000, seed=50 + partial), 1,
                           4 * lines + partial)
        line += lines + (1 if partial else 0)
        assert line % 12 == 11
        case.frame(scenes.body_before_wall(small_camera(32, 26), 2000, 3200, seed=60 + partial), 0)
        line += 26

    # Last lines: a frame followed at once by a flush word, which meets no frame. The
    # frame end still releases the frame's last 23 lines, and an empty flushed frame follows.
    case.frame(scenes.body_before_wall(small_camera(32, 30), 2100, 3300, seed=70), 1)
    case.flushed_frame([[0] * 32], 0, 0, wait=False)

    # Oldest line moving 16 lines at once. With the leaf credits held, lane 0 votes on the
    # pixels of lines 0 to 2 until its credits, vote queue and ten slots are used up, and
    # keeps the last two in its pixel queue. The dispatcher meanwhile reads the empty lines
    # 3 to 17 and gives the pixels of line 18 to every lane, and lane 2 walks twelve tests
    # on each. Once lane 0 has voted on line 2, the oldest line in flight is line 18, so
    # every word of the next frame that waited on the write rule must go in.
    case.op(OP_WAIT_IDLE)
    jump_rng = random.Random(300)
    own_then_outside = lambda rng: (0, 0, 511, 0)
    outside_then_own = lambda rng: (511, 0, 0, 0)
    no_vote = lambda rng, level: forests.NO_LEAF
    jump_trees = [
        forests.chain_tree(1, jump_rng, own_then_outside, lambda rng: -2000, leaf=no_vote,
                           final_leaf=lane_leaf(0)),
        forests.chain_tree(1, jump_rng, own_then_outside, lambda rng: 0, leaf=no_vote),
        forests.chain_tree(MAX_TESTS, jump_rng, outside_then_own, lambda rng: 2000, leaf=no_vote),
        forests.chain_tree(1, jump_rng, own_then_outside, lambda rng: 0, leaf=no_vote),
    ]
    case.load_forest(jump_trees)
    case.configure(config_for(small_camera(8, 19), background=5000))
    held = [[3900 + 20 * x for x in range(8)] for _ in range(3)]
    walked = [[1900 + 20 * x for x in range(8)]]
    before = held + [[0] * 8 for _ in range(15)] + walked
    after = [[0] * 8 for _ in range(23)] + [[4100] + [0] * 7]
    case.op(OP_CREDIT_MODE, CREDIT_HOLD | (2000 << 8))
    result = case.frame(before, 0)
    votes = sum(result.votes.values())
    assert votes == 24
    case.frame_in_steps(after, 1, {16: [(OP_GAP, 1200), (OP_CREDITS_HELD, 0),
                                        (OP_WAIT_VOTES, ((case.frame_count - 1) << 32) | votes),
                                        (OP_WAIT_CREDITS, 60)]})
    return case


CASES = {
    "ideal": case_ideal, "loop": case_loop, "workload": case_workload, "collide": case_collide,
    "apart": case_apart, "short": case_short, "frames": case_frames, "loads": case_loads,
    "flush": case_flush, "reset": case_reset, "protocol": case_protocol,
}


def main():
    parser = argparse.ArgumentParser(description="Write the engine bench's scripts and expected frames.")
    parser.add_argument("--out", default="tests/cases/engine")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("runs", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.runs:
        case = CASES[name](args.seed)
        case.write(pathlib.Path(args.out) / name)
        votes = sum(len(frame) - 2 for frame in case.frames)
        print(f"{name}: {len(case.script)} script entries, {len(case.frames)} frames, {votes} votes")


if __name__ == "__main__":
    main()
