#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import forests
import scenes
from fve_common import (
    JOINTS, TARGET_CONFIG, TARGET_LEAF, TARGET_NODE, Leaf, LoadBeat, Node, pack_leaf, pack_pair,
    sram_load_beats,
)
from fve_top_model import (
    REGISTERS, STATUS_FRAME, STATUS_GEOMETRY_ERROR, STATUS_IDLE, STATUS_LOAD_REFUSED,
    STATUS_POSE_PENDING, STATUS_RUNNING, TopModel, depth_beats, load_header, pack_depths,
)

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "top")

# BENCH CODES
OPS = {
    "END": 0x00, "SETUP": 0x01, "WRITE": 0x02, "READ": 0x03, "POLL": 0x04, "RANGE": 0x05,
    "FIGURE": 0x06, "WAIT_POSES": 0x07, "SOURCE_WAIT": 0x08, "SOURCE_GO": 0x09,
    "WAIT_CYCLES": 0x0A, "POSE_READY": 0x0B, "SOURCE_MODE": 0x0C, "POSE_SKIP": 0x0D,
    "WAIT_BEATS": 0x0E, "RESET": 0x0F, "RESET_SWEEP": 0x10, "MEASURE": 0x11,
    "THROUGHPUT": 0x12, "STALLS": 0x13, "WAIT_STALL": 0x14,
}
KIND_BEAT = 0x00
KIND_HOLD = 0x01
KIND_OFFER = 0x02
FIGURES = {"replacements": 0, "conflicts": 1, "cycles_per_pixel": 2,
           "votes_cycles_per_pixel": 3, "votes_conflicts": 4}
READY_ALWAYS = 0
READY_RANDOM = 1
READY_STRETCHES = 2
READY_HELD = 3
RESET_CORE = 1
RESET_APB = 2
RESET_BOTH = 3
RESET_TEST_MODE = 0x04
RESET_SKIP_FRAME = 0x10
ALL_ONES = 0xFFFFFFFF
ALL_ENGINES = 4


class Case:
    """One bench run: the register script, the depth beats and the expected pose beats."""

    def __init__(self, name, watchdog_us):
        self.name = name
        self.watchdog_us = watchdog_us
        self.model = TopModel()
        self.script = []
        self.beats = []
        self.skipped = 0
        self.staging = [None] * 4
        self.load_writes = 0

    # SCRIPT
    def op(self, name, arg=0, address=0, data=0, mask=0):
        self.script.append((OPS[name], arg, address, data & ALL_ONES, mask & ALL_ONES))

    def write(self, register, value, error=False, model=True):
        self.op("WRITE", 1 if error else 0, REGISTERS[register].offset, value)
        if model and not error:
            self.model.write(register, value)

    def read(self, register, value=None, mask=ALL_ONES):
        if value is None:
            value = self.model.read(register)
        self.op("READ", 0, REGISTERS[register].offset, value, mask)

    def read_error(self, offset):
        self.op("READ", 1, offset)

    def write_error(self, offset, value):
        self.op("WRITE", 1, offset, value)

    def poll(self, register, value, mask, limit=0):
        self.op("POLL", limit, REGISTERS[register].offset, value, mask)

    def range(self, register, low, high):
        self.op("RANGE", 0, REGISTERS[register].offset, low, high)

    def figure(self, name, register, low=0, high=ALL_ONES):
        self.op("FIGURE", FIGURES[name], REGISTERS[register].offset, low, high)

    def wait_idle(self):
        self.poll("STATUS", STATUS_IDLE, STATUS_IDLE)

    def check_status(self):
        """STATUS once idle, except the engine error bit, which the bench cannot provoke."""
        self.read("STATUS", self.model.status(), 0x5F)

    def configure(self, **values):
        for register, value in values.items():
            self.write(register.upper(), value)

    # MODEL LOADS
    def load_word(self, target, lane, address, word, engine=ALL_ENGINES, reuse=True):
        """Write one SRAM word, skipping quarters that the staging register already holds."""
        beats = sram_load_beats(target, lane, address, word)
        for beat in beats:
            if reuse and beat.quarter < 3 and self.staging[beat.quarter] == beat.data:
                continue
            self.write("LOAD_HEADER", load_header(beat, engine))
            self.write("LOAD_DATA", beat.data)
            self.staging[beat.quarter] = beat.data
            self.load_writes += 2

    def load_trees(self, trees, engine=ALL_ENGINES, reuse=True):
        for lane, tree in enumerate(trees):
            for address in sorted(tree.nodes):
                self.load_word(TARGET_NODE, lane, address, tree.nodes[address], engine, reuse)
            for address in sorted(tree.leaves):
                self.load_word(TARGET_LEAF, lane, address, tree.leaves[address], engine, reuse)

    def forget_staging(self):
        self.staging = [None] * 4

    # DEPTH SOURCE
    def hold(self, offer=False):
        self.beats.append((KIND_OFFER if offer else KIND_HOLD, 0, 0))

    def go(self):
        self.op("SOURCE_GO")

    def source_wait(self):
        self.op("SOURCE_WAIT")

    def frame(self, image, sensor=0, beats=None, model=True):
        """Queue a frame's beats; returns the index of its first beat entry."""
        first = len(self.beats)
        for depths, sof, eol, eof, beat_sensor in beats or depth_beats(image, sensor):
            flags = int(sof) | int(eol) << 1 | int(eof) << 2 | int(beat_sensor) << 3
            self.beats.append((KIND_BEAT, flags, pack_depths(depths)))
            if model:
                self.model.beat(depths, sof, eol, eof, beat_sensor)
        return first

    def raw_beat(self, depths, sof=False, eol=False, eof=False, sensor=0, model=True):
        flags = int(sof) | int(eol) << 1 | int(eof) << 2 | int(sensor) << 3
        self.beats.append((KIND_BEAT, flags, pack_depths(depths)))
        if model:
            self.model.beat(depths, sof, eol, eof, sensor)

    # POSES
    def pose_beats(self):
        return self.model.pose_beats()

    def wait_poses(self, limit=0):
        self.op("WAIT_POSES", 0, 0, len(self.pose_beats()) - self.skipped, limit)

    def skip_pose(self):
        self.op("POSE_SKIP", 0, 0, 16)
        self.skipped += 16

    def pose_ready(self, mode, limit=0):
        """Drive pose_ready in a mode; with a limit, hold it low once that many beats are taken."""
        self.op("POSE_READY", 0, 0, mode, limit)

    # FILES
    def finish(self):
        self.op("END", 0, 0, len(self.pose_beats()) - self.skipped)

    def write_files(self, folder):
        self.finish()
        poses = self.pose_beats()
        setup = (OPS["SETUP"], 0, 0, self.watchdog_us, len(poses))
        with open(os.path.join(folder, f"{self.name}.script.hex"), "w") as handle:
            for op, arg, address, data, mask in [setup] + self.script:
                handle.write(f"{op:02x}{arg:06x}{address:08x}{data:08x}{mask:08x}\n")
        with open(os.path.join(folder, f"{self.name}.beats.hex"), "w") as handle:
            for kind, flags, data in self.beats:
                handle.write(f"{kind:02x}{flags:02x}{data:016x}\n")
            handle.write(f"ff{0:018x}\n")
        with open(os.path.join(folder, f"{self.name}.poses.hex"), "w") as handle:
            for beat in poses or [0]:
                handle.write(f"{beat:016x}\n")

    def summary(self):
        frames = self.model.frames
        votes = sum(frame.votes for frame in frames)
        return (f"{self.name}: {len(self.script)} script entries, {self.load_writes} load writes, "
                f"{len(self.beats)} beat entries, {len(frames)} frames, {votes} votes, "
                f"{len(self.pose_beats())} pose beats")


# SMALL FORESTS
# Every lane of every engine is loaded through APB at about 40 clk cycles a write, so
# the trees here take a few SRAM words a lane. Child pointers may point back to a
# pair already on the path: the walk still ends at the twelfth test.
def looped_tree(rng, pairs, offsets, threshold, leaf, exit_share=0.0):
    """The root and pairs - 1 node pairs whose children are random pairs among them."""
    builder = forests.TreeBuilder()
    inner = list(range(1, pairs))
    builder.node(0, 0, Node(*offsets(rng), threshold(rng), 1, False, False))
    for pair in inner:
        for side in (0, 1):
            flags = (rng.random() < exit_share, rng.random() < exit_share)
            builder.node(pair, side, Node(*offsets(rng), threshold(rng), rng.choice(inner),
                                          *flags))
    for pair in inner:
        for side in (0, 1):
            builder.leaf(pair, side, leaf(rng))
    return builder.tree()


def band_tree(joint, weights, bands, background, offset_x=511):
    """Twelve tests for every pixel on two identical pairs that sort the depth into bands.

    Each test reads the pixel and a probe clamped to 63 pixels to its right, which lies
    outside a frame of 32 pixels, so the difference is the depth less the background
    register. The left nodes test bands[0] and the right ones bands[1].
    Left nodes lead to pair 1 and right nodes to pair 2, so the walk settles on leaf
    (1, 0) below bands[0], (2, 0) between the bands and (2, 1) above bands[1].
    """
    builder = forests.TreeBuilder()
    builder.node(0, 0, Node(0, 0, offset_x, 0, bands[0] - background, 1, False, False))
    for pair in (1, 2):
        builder.node(pair, 0, Node(0, 0, offset_x, 0, bands[0] - background, 1, False, False))
        builder.node(pair, 1, Node(0, 0, offset_x, 0, bands[1] - background, 2, False, False))
    for index in range(4):
        builder.leaf(1 + index // 2, index % 2, Leaf(joint, False, weights[index],
                                                     10 * index, -10 * index, 0))
    return builder.tree()


def shallow_forest(rng, joints=range(JOINTS), offsets=forests.zero_offsets, tests=2,
                   background_share=0.0, spread=300):
    leaf = lambda rng, level=0: forests.random_leaf(rng, background_share, joints, spread)
    return [forests.chain_tree(tests, rng, offsets, threshold=lambda rng: rng.randint(-300, 300),
                               leaf=leaf)
            for _ in range(4)]


def moderate_offsets(reach):
    return lambda rng: tuple(rng.randint(-reach, reach) for _ in range(4))


# CAMERAS AND COMMON SETTINGS
def small_camera(width, height):
    return scenes.Camera(width, height, width // 2, height // 2, 65535, 65535)


def camera_registers(camera, sensor):
    return {f"cx{sensor}": camera.cx, f"cy{sensor}": camera.cy,
            f"inv_fx{sensor}": camera.inv_fx, f"inv_fy{sensor}": camera.inv_fy}


def start(case, width, height, cameras=(), **registers):
    """Configure the frame and the cameras after reset; the source waits at its first hold."""
    case.hold()
    case.wait_idle()
    values = {"frame_width": width, "frame_height": height}
    for sensor, camera in enumerate(cameras):
        values.update(camera_registers(camera, sensor))
    values.update(registers)
    case.configure(**values)


def run(case):
    """Release the source, then set run: an offered beat must wait for run, not for the hold."""
    case.go()
    case.write("CONTROL", 1)


def register_sweep(case):
    """Write every read-write register with its unused bits set, read it back, restore it."""
    values = {
        "FRAME_WIDTH": 0xFFFFFC00 | 504, "FRAME_HEIGHT": 0xFFFFFE00 | 0x155,
        "DEPTH_MIN": 0xFFFF2AAA, "DEPTH_MAX": 0xFFFF5555, "BACKGROUND": 0x1234ABCD,
        "VOTE_THRESHOLD": 0xFFFFF555, "CX0": 0xFFFFFD5A, "CY0": 0xFFFFFEA5, "INV_FX0": 0xFFFF5A5A,
        "INV_FY0": 0xFFFFA5A5, "CX1": 0xFFFFFEA5, "CY1": 0xFFFFFD5A, "INV_FX1": 0x0000C3C3,
        "INV_FY1": 0x00003C3C, "MS_BANDWIDTH": 0xFFFF6996, "MS_ITERATIONS": 0xFFFFFFF6,
        "MS_STOP": 0xFFFF9669, "LOAD_HEADER": 0xFFFDABCD,
    }
    saved = {name: case.model.read(name) for name in values}
    for name, value in values.items():
        case.write(name, value)
    for name in values:
        case.read(name)
    for name, value in saved.items():
        case.write(name, value)
    case.write("CONTROL", 0)
    case.read("CONTROL", 0)


def end_checks(case, pixels=True):
    case.wait_poses()
    case.wait_idle()
    case.check_status()
    case.read("POSES")
    if pixels:
        case.read("PIXELS")
    case.range("REPLACEMENTS", 0, case.model.replacement_limit)


# RUNS
BACKPRESSURE_FRAMES = 8


def case_workload(rng):
    case = Case("workload", 250)
    width, height = 64, 16
    camera = small_camera(width, height)
    start(case, width, height, (camera, camera), background=9000, ms_bandwidth=150)
    trees = [looped_tree(rng, 4, forests.realistic_offsets, lambda rng: rng.randint(-600, 600),
                         lambda rng: forests.random_leaf(rng, 0.1, spread=250), exit_share=0.1)
             for _ in range(4)]
    case.load_trees(trees)
    case.op("SOURCE_MODE", 0, 0, 0)
    run(case)
    pair = scenes.body_parts(-450, 0, 4000) + scenes.body_parts(900, 0, 10000, scale=0.9)
    images = [scenes.body_before_wall(camera, 4500, 7000, holes=0.0, seed=1),
              scenes.far_subject(camera, 11000, 14000),
              scenes.render(camera, pair, 12000)]
    assert all(depth for image in images for line in image for depth in line)
    starts = [case.frame(image, sensor % 2) for sensor, image in enumerate(images)]

    # The first 24 lines are taken at once, as the window fills; from line 30 on, a line
    # is taken only once the line 25 above it is classified.
    line_beats = width // 4
    case.op("MEASURE", 0, 0, starts[0] + 30 * line_beats, len(case.beats) - 1)
    end_checks(case)
    case.op("THROUGHPUT", FIGURES["cycles_per_pixel"])
    case.figure("replacements", "REPLACEMENTS", 0, case.model.replacement_limit)
    case.figure("conflicts", "CONFLICTS", 1, ALL_ONES)

    # Any write clears a counter
    for name in ("PIXELS", "CONFLICTS", "POSES", "REPLACEMENTS"):
        case.write(name, ALL_ONES)
        case.read(name, 0)
    return case


def case_votes(rng):
    case = Case("votes", 100)
    width, height = 32, 16
    rising = scenes.Camera(width, height, 0, 0, 45965, 45965)
    falling = scenes.Camera(width, height, 0, 0, 0, 0)
    background = 3000
    start(case, width, height, (rising, falling), background=background)
    trees = [band_tree(lane, (300 + lane, 0, 800 + lane, 1500 + lane), (1250, 1500), background)
             for lane in range(4)]
    case.load_trees(trees)
    run(case)

    # Falling weights: sensor 1 puts every vote at X = Y = 0, so once a joint is full the
    # filter or the key drops every later vote, and the engines run at their own rate.
    first_falling = [[1800 - 30 * y] * width for y in range(height)]
    second_falling = [[1700 - 25 * y] * width for y in range(height)]
    case.frame(first_falling, 1)
    second = case.frame(second_falling, 1)

    # Rising weights and keys: each line beats the one before, so most votes replace one.
    rising_ramp = [[1000 + 40 * y + (x % 3) for x in range(width)] for y in range(height)]
    case.frame(rising_ramp, 0)

    # Line 30 is taken once line 5 is classified, so the window from there to the last
    # beat covers the classification of lines 5 to 22, all with falling weights.
    line_beats = width // 4
    case.op("MEASURE", 0, 0, second + (30 - height) * line_beats, len(case.beats) - 1)
    end_checks(case)
    case.op("THROUGHPUT", FIGURES["votes_cycles_per_pixel"], 0, 12500)
    case.range("REPLACEMENTS", 1, case.model.replacement_limit)
    case.figure("votes_conflicts", "CONFLICTS")
    return case


def case_frames(rng):
    case = Case("frames", 110)
    width, height = 32, 16
    near = small_camera(width, height)
    other = scenes.Camera(width, height, 10, 9, 60000, 62000)
    start(case, width, height, (near, other), background=8000, vote_threshold=1500,
          ms_iterations=5, ms_stop=4, ms_bandwidth=200)
    trees = [looped_tree(rng, 3, moderate_offsets(80), lambda rng: rng.randint(-500, 500),
                         lambda rng: forests.random_leaf(rng, 0.15, spread=300), exit_share=0.15)
             for _ in range(4)]
    case.load_trees(trees)
    case.op("SOURCE_MODE", 0, 0, 0)
    case.pose_ready(READY_RANDOM)
    run(case)
    case.frame(scenes.far_subject(other, 12000, 13000), 1)
    case.frame(scenes.noise(near, 300, 9000, seed=5, holes=0.2), 0)
    end_checks(case)
    case.read("STATUS", STATUS_RUNNING | STATUS_IDLE, ALL_ONES & ~0x20)
    return case


def case_backpressure(rng):
    case = Case("backpressure", 150)
    width, height = 8, 8
    camera = small_camera(width, height)
    start(case, width, height, (camera, camera), ms_iterations=3, vote_threshold=1500)
    case.load_trees(shallow_forest(rng, tests=3, offsets=moderate_offsets(100)))
    case.op("SOURCE_MODE", 0, 0, 1)
    case.pose_ready(READY_HELD)
    run(case)
    for index in range(BACKPRESSURE_FRAMES):
        image = scenes.body_before_wall(camera, 4000 + 300 * (index % 4), 7000,
                                        offset_x=100 * (index % 4), seed=10 + index)
        case.frame(image, index % 2)

    # With the first pose held at the port, the stall passes mean-shift, the swap of the
    # vote halves, the leaf FIFOs and the lanes, and the window then holds the source.
    # With pose_ready high the write rule held a beat for 305 cycles at most.
    case.op("WAIT_STALL", 0, 0, 1000, 60000)
    case.read("STATUS", STATUS_POSE_PENDING, STATUS_POSE_PENDING)

    # Then stretches of 300 to 1200 cycles with pose_ready low for the first pose
    case.pose_ready(READY_STRETCHES, 16)
    case.op("WAIT_POSES", 0, 0, 16)
    case.pose_ready(READY_RANDOM)
    end_checks(case)
    case.op("STALLS", 0, 0, 200)
    return case


def case_ties(rng):
    case = Case("ties", 70)
    width, height = 32, 8
    coarse = scenes.Camera(width, height, 16, 8, 3000, 2000)
    flat_out = scenes.Camera(width, height, 16, 8, 0, 0)
    start(case, width, height, (coarse, flat_out), ms_bandwidth=30, ms_stop=0, ms_iterations=12)

    # A coarse focal scale gives many votes one X, so equal weights tie on X and are
    # ranked by Y and Z. Sensor 1 puts every vote at X = Y = 0, and joint 5 then sits
    # exactly at the origin, where the first mean equals the kernel's starting point.
    leaves = [Leaf(1, False, 900, 5, 0, -3), Leaf(5, False, 900, 0, 0, -3000),
              Leaf(2, False, 900, 0, 0, 0), Leaf(2, False, 1200, 0, 0, -3)]
    trees = [forests.chain_tree(1, rng, forests.zero_offsets,
                                leaf=lambda rng, level=0, fixed=fixed: fixed)
             for fixed in leaves]
    case.load_trees(trees)
    run(case)
    case.frame(scenes.flat(coarse, 3000), 0)
    case.frame(scenes.flat(flat_out, 3000), 1)
    end_checks(case)
    origin = case.model.frames[1].poses[5]
    assert (origin.x, origin.y, origin.z, origin.converged, origin.iterations) == (0, 0, 0, True, 1)
    return case


CLAMP_BORDER_X = 20
CLAMP_BORDER_Y = 4


def case_clamp(rng):
    case = Case("clamp", 70)
    width, height = 80, 26
    camera = small_camera(width, height)
    start(case, width, height, (camera, camera), background=1500, ms_iterations=0,
          vote_threshold=1500)
    extreme = lambda rng: tuple(rng.choice([-512, 511, rng.randint(-512, 511)]) for _ in range(4))
    trees = [forests.chain_tree(2, rng, extreme, threshold=lambda rng: rng.randint(-200, 200),
                                leaf=lambda rng, level=0: forests.random_leaf(rng, 0.0,
                                                                              spread=200))
             for _ in range(4)]
    case.load_trees(trees)
    run(case)
    image = scenes.noise(camera, 250, 700, seed=8, holes=0.05)
    case.frame(clear_centre(image, CLAMP_BORDER_X, CLAMP_BORDER_Y), 0)
    end_checks(case)
    return case


def clear_centre(image, border_x, border_y):
    """Keep only the bands along the edges. A clamped probe of a pixel in the centre
    leaves the frame whatever its sign, so centre pixels test no clamp."""
    height, width = len(image), len(image[0])
    return [[0 if border_x <= x < width - border_x and border_y <= y < height - border_y
             else depth for x, depth in enumerate(line)] for y, line in enumerate(image)]


def case_empty(rng):
    case = Case("empty", 100)
    width, height = 32, 12
    camera = small_camera(width, height)
    start(case, width, height, (camera, camera), ms_bandwidth=40, ms_stop=1)
    case.load_trees(sparse_joint_forest(rng))
    run(case)
    case.frame(scenes.occluded_joint(camera, 5000, 7000), 0)
    case.frame(scenes.empty_scene(camera), 1)
    case.frame(two_blobs(camera, 5000), 0)
    end_checks(case)

    poses = [frame.poses for frame in case.model.frames]
    assert all(pose.invalid and pose.count == 0 for pose in poses[0] if pose.joint == 15)
    assert all(pose.invalid and pose.count == 0 for pose in poses[1])
    assert poses[0][14].invalid and poses[0][14].count > 0 and poses[0][14].iterations == 0
    blob_joint = poses[2][13]
    assert blob_joint.invalid and blob_joint.count == 64 and blob_joint.iterations == 1
    return case


def sparse_joint_forest(rng):
    """Lanes 0 and 1 vote joints 0 to 12 by depth edges, lane 2 adds weightless votes for
    joint 14, and lane 3 votes joint 13 for every pixel. No leaf names joint 15."""
    leaf = lambda rng, level=0: forests.random_leaf(rng, 0.1, range(13), 300)
    trees = [forests.chain_tree(3, rng, moderate_offsets(120),
                                threshold=lambda rng: rng.randint(-400, 400), leaf=leaf)
             for _ in range(2)]
    weightless = Leaf(14, False, 0, 0, 0, 0)
    trees.append(forests.chain_tree(2, rng, moderate_offsets(120),
                                    threshold=lambda rng: rng.randint(-300, 0),
                                    leaf=lambda rng, level=0: weightless if level else leaf(rng)))
    everywhere = Leaf(13, False, 900, 0, 0, 0)
    trees.append(forests.chain_tree(1, rng, forests.zero_offsets,
                                    leaf=lambda rng, level=0: everywhere))
    return trees


def two_blobs(camera, depth):
    """Two patches of eight valid pixels, far apart on one line pair, in an empty frame.

    Lane 3 of each engine votes joint 13 for every one of them, which gives exactly 64
    votes in two clusters, so the first mean falls between them with no vote in reach.
    """
    image = scenes.empty_scene(camera)
    for x0 in (camera.width // 8, camera.width * 3 // 4):
        for y in (10, 11):
            for x in range(x0, x0 + 4):
                image[y][x] = depth
    return image


IGNORED_CONFIG_INDICES = (3, 12)


def case_stopload(rng):
    case = Case("stopload", 120)
    width, height = 32, 12
    camera = small_camera(width, height)
    start(case, width, height, (camera, camera), ms_iterations=3, vote_threshold=1500)
    first_model = shallow_forest(rng, tests=2, offsets=moderate_offsets(80), background_share=0.2)
    second_model = shallow_forest(rng, tests=3, offsets=moderate_offsets(150),
                                  background_share=0.2)
    case.load_trees(first_model)
    run(case)

    # Stop in mid-frame: the frame still runs to its end
    beats = depth_beats(scenes.body_before_wall(camera, 4500, 7000, seed=20), 0)
    middle = len(beats) // 2
    case.frame(None, beats=beats[:middle])
    case.hold()
    case.frame(None, beats=beats[middle:])
    case.hold(offer=True)
    case.source_wait()
    case.write("CONTROL", 0)
    case.read("STATUS", STATUS_FRAME, STATUS_FRAME)

    # Run is clear but the frame is still open, so a load is refused. Had it been taken,
    # it would overwrite the root word of lane 0 and change the poses that follow.
    case.write("LOAD_HEADER", load_header(LoadBeat(TARGET_NODE, 0, 0, 3, 0)))
    case.write("LOAD_DATA", 0x0BADF00D, error=True)
    case.read("STATUS", STATUS_LOAD_REFUSED, STATUS_LOAD_REFUSED)
    case.write("STATUS", STATUS_LOAD_REFUSED)
    case.go()
    case.source_wait()
    case.wait_poses()
    case.wait_idle()
    case.op("WAIT_CYCLES", 0, 0, 300)
    case.check_status()

    # Refused loads while running
    run(case)
    case.frame(scenes.far_subject(camera, 9000, 12000), 1)
    case.hold()
    case.op("WAIT_BEATS", 0, 0, len(case.beats) - 40)
    case.write("LOAD_DATA", 0x12345678, error=True)
    case.write("FRAME_WIDTH", 128, error=True)
    case.read("STATUS", STATUS_LOAD_REFUSED, STATUS_LOAD_REFUSED)
    case.read("FRAME_WIDTH", width)
    case.source_wait()
    case.wait_poses()
    case.write("CONTROL", 0)
    case.wait_idle()
    case.write("STATUS", STATUS_LOAD_REFUSED)
    case.check_status()

    # New model, then restart. Each engine then gets its own root exit leaf in lane 0
    # through its own engine select, so every engine votes other joints.
    case.forget_staging()
    case.load_trees(second_model, reuse=False)
    for engine in range(4):
        exits = pack_pair(pack_leaf(Leaf(8 + engine, False, 1800 + 10 * engine, 0, 0, 0)),
                          pack_leaf(Leaf(12, False, 1900 + engine, 0, 0, 0)))
        case.load_word(TARGET_LEAF, 0, 1, exits, engine=engine)
    for index in IGNORED_CONFIG_INDICES:
        case.write("LOAD_HEADER", load_header(LoadBeat(TARGET_CONFIG, 0, index, 0, 0)))
        case.write("LOAD_DATA", ALL_ONES)
    case.write("VOTE_THRESHOLD", 1700)
    run(case)
    case.frame(scenes.body_before_wall(camera, 4800, 6800, offset_x=150, seed=21), 0)

    # Flush a partial frame: the source pauses mid-frame
    image = scenes.two_subjects(camera, 4200, 9000, 11000, seed=22)
    beats = depth_beats(image, 1)
    cut = len(beats) // 2 + 3
    case.frame(None, beats=beats[:cut])
    case.hold()
    case.source_wait()
    case.op("WAIT_CYCLES", 0, 0, 400)
    case.write("CONTROL", 3)
    case.model.flush()
    case.go()
    case.frame(scenes.body_before_wall(camera, 4300, 7000, offset_x=-100, seed=23), 0)
    end_checks(case)
    case.read("CONTROL", 1)
    return case


def case_geometry(rng):
    case = Case("geometry", 60)
    width, height = 32, 8
    camera = small_camera(width, height)
    start(case, width, height, (camera, camera), depth_min=3000, depth_max=6000, ms_iterations=2,
          vote_threshold=1500)
    register_sweep(case)
    case.load_trees(shallow_forest(rng, tests=2))
    run(case)
    image = scenes.body_before_wall(camera, 4000, 6500, seed=30)
    case.pose_ready(READY_ALWAYS, 15)
    case.frame(image, 0)
    case.hold()
    case.source_wait()

    # Only the sixteenth beat waits, at the port itself: the pose is still pending
    case.op("WAIT_POSES", 0, 0, 15)
    case.op("WAIT_CYCLES", 0, 0, 200)
    case.read("STATUS", STATUS_POSE_PENDING, STATUS_POSE_PENDING | STATUS_IDLE)
    case.pose_ready(READY_ALWAYS)
    case.wait_poses()
    case.wait_idle()
    case.check_status()

    # A frame short of FRAME_HEIGHT
    case.go()
    case.frame(image[:height - 3], 1)
    case.hold()
    case.source_wait()
    case.wait_poses()
    case.wait_idle()
    case.read("STATUS", STATUS_GEOMETRY_ERROR | STATUS_IDLE | STATUS_RUNNING, 0x5F)
    case.write("STATUS", STATUS_GEOMETRY_ERROR)
    case.check_status()

    # A stray beat between frames
    case.go()
    case.raw_beat((4000, 4000, 4000, 4000))
    case.hold()
    case.source_wait()
    case.op("WAIT_CYCLES", 0, 0, 100)
    case.read("STATUS", STATUS_GEOMETRY_ERROR, STATUS_GEOMETRY_ERROR)
    case.write("STATUS", STATUS_GEOMETRY_ERROR)
    case.check_status()

    # A line that ends on the first beat of a word
    case.go()
    beats = depth_beats(image, 0)
    line = width // 4
    short = beats[:5 * line] + beats[5 * line:6 * line - 1]
    last = short[-1]
    short[-1] = (last[0], last[1], True, False, last[4])
    case.frame(None, beats=short + beats[6 * line:])
    case.hold()
    end_checks(case, pixels=False)
    case.read("STATUS", STATUS_GEOMETRY_ERROR, STATUS_GEOMETRY_ERROR)

    # A line of 260 beats. Word 63 waits for the beat that ends the line, and the valid
    # depths past the 128th beat must be dropped.
    case.write("STATUS", STATUS_GEOMETRY_ERROR)
    case.go()
    case.frame(None, beats=over_long_frame(image[:3], 1, 260))
    end_checks(case)
    case.read("STATUS", STATUS_GEOMETRY_ERROR, STATUS_GEOMETRY_ERROR)
    return case


def over_long_frame(image, long_line, beat_count):
    """The beats of image with line long_line stretched to beat_count beats. Past the
    line's own beats it holds invalid depths up to word 63, which gets two valid beats,
    and then valid depths that the ingest must drop."""
    beats = depth_beats(image, 0)
    line_beats = len(image[0]) // 4
    first = long_line * line_beats
    own = beats[first:first + line_beats]
    stretched = [(depths, sof, False, False, sensor) for depths, sof, _, _, sensor in own]
    for index in range(line_beats, beat_count):
        if index in (126, 127):
            depths = (4500 + index, 4600, 4700, 4800 + index)
        elif index >= 128:
            depths = (5000 + index,) * 4
        else:
            depths = (0,) * 4
        stretched.append((depths, False, index == beat_count - 1, False, 0))
    return beats[:first] + stretched + beats[first + line_beats:]


def case_resets(rng):
    case = Case("resets", 150)
    width, height = 32, 8
    camera = small_camera(width, height)
    trees = shallow_forest(rng, tests=2, offsets=moderate_offsets(60), background_share=0.3)
    setup = dict(frame_width=width, frame_height=height, ms_bandwidth=180, ms_iterations=3,
                 vote_threshold=1500, **camera_registers(camera, 0))

    def reconfigure():
        case.wait_idle()
        case.configure(**setup)

    def image(index):
        return scenes.body_before_wall(camera, 4000 + 150 * index, 6500, offset_x=40 * index,
                                       seed=40 + index)

    start(case, width, height, (camera,), ms_bandwidth=180, ms_iterations=3, vote_threshold=1500)
    case.load_trees(trees)
    case.read("CYCLES", 0, 0)
    case.write("CYCLES", 0)
    case.op("WAIT_CYCLES", 0, 0, 1000)
    case.range("CYCLES", 1000, 1400)
    case.op("SOURCE_MODE", 0, 0, 1)
    run(case)

    # presetn alone in mid-frame: the core goes on
    first = case.frame(image(0), 0)
    case.hold()
    case.op("WAIT_BEATS", 0, 0, first + 30)
    case.op("RESET", RESET_APB)
    case.read("MS_BANDWIDTH")
    case.source_wait()
    case.wait_poses()
    case.read("POSES")

    # rst_n alone in mid-frame: frame lost, registers back to reset values, model kept
    case.go()
    first = case.frame(image(1), 0, model=False)
    case.hold(offer=True)
    case.op("WAIT_BEATS", 0, 0, first + 30)
    case.op("RESET", RESET_CORE | RESET_SKIP_FRAME)
    case.model.reset_core()
    case.op("WAIT_CYCLES", 0, 0, 40)
    case.read("FRAME_WIDTH", 512)
    case.read("MS_BANDWIDTH", 100)
    case.read("POSES", 0)
    case.read("PIXELS", 0)
    case.read("CONTROL", 0)
    reconfigure()
    run(case)
    case.frame(image(2), 0)
    case.hold()
    case.source_wait()
    case.wait_poses()
    case.read("POSES", 1)

    # rst_n while a pose waits at the output
    case.pose_ready(READY_HELD)
    case.go()
    case.frame(image(3), 0)
    case.hold()
    case.source_wait()
    case.poll("STATUS", STATUS_POSE_PENDING, STATUS_POSE_PENDING)
    case.op("RESET", RESET_CORE)
    case.model.reset_core()
    case.skip_pose()
    case.pose_ready(READY_ALWAYS)
    case.op("WAIT_CYCLES", 0, 0, 200)
    case.read("STATUS", 0, STATUS_POSE_PENDING | STATUS_RUNNING | STATUS_FRAME)

    # Both resets in mid-frame
    reconfigure()
    run(case)
    first = case.frame(image(4), 0, model=False)
    case.hold(offer=True)
    case.op("WAIT_BEATS", 0, 0, first + 30)
    case.op("RESET", RESET_BOTH | RESET_SKIP_FRAME)
    case.model.reset_core()
    reconfigure()
    run(case)
    case.frame(image(5), 0)
    case.hold()
    case.source_wait()
    case.wait_poses()

    # Each reset against every cycle of an APB write, then an access in the first cycle after
    for kind in (RESET_CORE, RESET_APB, RESET_BOTH):
        case.op("RESET_SWEEP", kind, REGISTERS["MS_BANDWIDTH"].offset)
    case.model.reset_core()

    # The model survives all of it
    case.op("WAIT_CYCLES", 0, 0, 100)
    reconfigure()
    case.read("ID", 0x46560001)
    case.write("ID", 0)
    case.read("ID", 0x46560001)
    case.read_error(0x0FC)
    case.write_error(0x0FC, 1)
    run(case)
    case.frame(image(6), 0)
    end_checks(case)

    # Both resets with test_mode set, which bypasses the synchronizers, so the ports must
    # show the reset after the first clk edge
    case.op("RESET", RESET_BOTH | RESET_TEST_MODE)
    case.model.reset_core()
    case.read("FRAME_WIDTH", 512)
    case.read("POSES", 0)
    case.read("CONTROL", 0)
    return case


def probe_forest():
    """Lane 0 compares the pixel with the background register through a probe past the
    frame's right edge, lane 1 walks twelve tests against the pixel 23 lines up, lane 2
    compares the pixel 23 lines down with the pixel, and lane 3 votes for every pixel."""
    band = 14000
    background = REGISTERS["BACKGROUND"].reset
    lanes = []
    lanes.append(forests.chain_tree(
        1, None, lambda rng: (0, 0, 511, 0), lambda rng: band - background,
        leaf=lambda rng, level: Leaf(3, False, 1200, 0, 0, 0),
        final_leaf=lambda rng: Leaf(4, False, 1200, 0, 0, 0)))
    lanes.append(forests.chain_tree(
        12, None, lambda rng: (0, 0, 0, -512), lambda rng: 1,
        leaf=lambda rng, level: Leaf(6, False, 1000 + 50 * level, 0, 0, 0),
        final_leaf=lambda rng: Leaf(5, False, 1500, 0, 0, 0)))
    lanes.append(forests.chain_tree(
        1, None, lambda rng: (0, 511, 0, 0), lambda rng: 8000,
        leaf=lambda rng, level: Leaf(8, False, 1300, 0, 0, 0),
        final_leaf=lambda rng: Leaf(7, False, 1300, 0, 0, 0)))
    lanes.append(forests.chain_tree(
        1, None, forests.zero_offsets, lambda rng: 0,
        leaf=lambda rng, level: Leaf(10, False, 900, 0, 0, 0),
        final_leaf=lambda rng: Leaf(9, False, 900, 0, 0, 0)))
    return lanes


def column_strip(width, height, depth, step=40, columns=8):
    """Valid pixels in the first columns only, deeper by step on each line."""
    return [[depth + step * y + x if x < columns else 0 for x in range(width)]
            for y in range(height)]


def holder_strip(width, height, depth, step=40):
    """Valid pixels in the first and the last word of each line. Only the last pixel
    deepens from line to line, so it alone walks all of lane 1's tests, and it holds its
    line alone once the dispatcher has moved on to the next line."""
    def pixel(x, y):
        if x == width - 1:
            return depth + step * y
        if x < 8 or x >= width - 8:
            return depth + 10 * (x % 8)
        return 0
    return [[pixel(x, y) for x in range(width)] for y in range(height)]


def case_protocol(rng):
    case = Case("protocol", 80)
    width = 8
    camera = small_camera(width, 8)
    start(case, width, 8, (camera, camera), ms_iterations=2)
    case.load_trees(probe_forest())
    run(case)

    # Depths just under lane 0's band edge, which a wrong reset value of the background
    # register would move across. The frame is followed at once by a flush, which meets
    # no frame and changes nothing.
    case.frame(scenes.noise(camera, 12000, 13900, seed=70, holes=0.0), 0)
    case.hold()
    case.source_wait()
    case.write("CONTROL", 3)
    case.model.flush()
    case.wait_poses()
    case.read("STATUS", STATUS_RUNNING, STATUS_RUNNING | STATUS_GEOMETRY_ERROR)

    # A read leaves FRAME_HEIGHT as it is
    case.read("FRAME_HEIGHT")
    case.read("FRAME_HEIGHT")
    case.write("FRAME_HEIGHT", 60)
    case.read("FRAME_HEIGHT")
    case.read("FRAME_HEIGHT")

    # A tall strip at full speed. One pixel of lane 1 holds the oldest line alone while
    # the broadcast waits on the write rule, and its tests read the line 23 above, whose
    # window slot the next line to be written would take.
    case.op("SOURCE_MODE", 0, 0, 0)
    case.go()
    case.frame(holder_strip(width, 60, 2000), 1)
    case.hold()
    case.source_wait()
    case.wait_poses()
    case.wait_idle()

    # A short frame after the engines have gone idle. The frame end releases its first
    # line, whose probes below the last line must read the background and not the strip.
    case.write("FRAME_HEIGHT", 10)
    case.go()
    case.frame(column_strip(width, 10, 2500, step=10), 0)
    case.hold()
    case.source_wait()
    case.wait_poses()

    # Bare flush: CONTROL.flush between the first and second beat of a frame. The rest
    # of that frame is dropped, no pose is sent, and the next frame is complete.
    beats = depth_beats(column_strip(width, 10, 3000, step=20), 1)
    case.go()
    case.frame(None, beats=beats[:1])
    case.hold()
    case.source_wait()
    case.write("CONTROL", 3)
    case.model.flush()
    case.go()
    case.frame(None, beats=beats[1:])
    case.frame(column_strip(width, 10, 2600, step=30), 0)
    case.hold()
    end_checks(case)
    case.read("STATUS", STATUS_GEOMETRY_ERROR | STATUS_RUNNING | STATUS_IDLE, 0x5F)

    # Flush after twenty lines, none of them released. The dispatcher steps its line
    # counter over all of them, across a multiple of twelve, and the frame after the
    # flush must still find its lines in the window.
    beats = depth_beats(column_strip(width, 21, 2700, step=15), 0)
    case.go()
    case.frame(None, beats=beats[:20 * (width // 4)])
    case.hold()
    case.source_wait()
    case.op("WAIT_CYCLES", 0, 0, 300)
    case.write("CONTROL", 3)
    case.model.flush()
    case.go()
    case.frame(column_strip(width, 10, 2800, step=25), 1)
    end_checks(case)
    return case


SWAP_DELAYS = (62, 101, 128)
# Bad input of the swap probe check: every light vote has passed the filter before its swap.
SWAP_MISSED_DELAYS = (300, 300, 300)
SWAP_BACKGROUND = 3000
SWAP_BANDS = (1250, 1500)


def swap_full(width):
    """Two lines between the bands, where every lane votes joint 0 at weight 1500."""
    return [[1400 - 10 * x - 40 * y if y < 2 else 0 for x in range(width)] for y in range(8)]


def swap_trickle(width):
    """Line 0 below the lower band, where lane 0 alone votes joint 0 at weight 300."""
    return [[1000 + 20 * x if y == 0 else 0 for x in range(width)] for y in range(8)]


def case_swap(rng, name="swap", delays=SWAP_DELAYS):
    case = Case(name, 60)
    width, height = 8, 8
    camera = small_camera(width, height)
    start(case, width, height, (camera, camera), background=SWAP_BACKGROUND, vote_threshold=100,
          ms_iterations=2)
    weights = [(300 if lane == 0 else 0, 0, 1500, 0) for lane in range(4)]
    case.load_trees([band_tree(0, weights[lane], SWAP_BANDS, SWAP_BACKGROUND) for lane in range(4)])
    run(case)

    # Two trickle frames first, whose poses are then held: one at the port and one in
    # mean-shift, which the next swap waits for
    case.pose_ready(READY_HELD)
    case.go()
    case.frame(swap_trickle(width), 0)
    case.frame(swap_trickle(width), 1)
    case.hold()
    case.source_wait()

    # Each pair: a frame that fills joint 0 at weight 1500, whose swap waits on the held
    # poses, then a frame whose few votes for joint 0 at weight 300 reach the filter while
    # the held poses are let go. The delay after the second frame is released sets where
    # the swap falls among those votes. The delays were found with the probe wrapper
    # tb/probes/swap_probe.sv and hold only for this timing of the design: the first two
    # pairs put a vote in the compare stage, and the third keeps the second's timing.
    for delay in delays:
        case.go()
        case.frame(swap_full(width), 1)
        case.hold()
        case.source_wait()
        case.op("WAIT_CYCLES", 0, 0, 1500)
        case.go()
        case.frame(swap_trickle(width), 0)
        case.hold()
        case.op("WAIT_CYCLES", 0, 0, delay)
        case.pose_ready(READY_ALWAYS, len(case.pose_beats()) - 32)
        case.source_wait()
    case.pose_ready(READY_ALWAYS)
    end_checks(case)
    return case


CASES = {
    "workload": case_workload,
    "votes": case_votes,
    "resets": case_resets,
    "empty": case_empty,
    "stopload": case_stopload,
    "backpressure": case_backpressure,
    "frames": case_frames,
    "ties": case_ties,
    "clamp": case_clamp,
    "geometry": case_geometry,
    "protocol": case_protocol,
    "swap": case_swap,
    "swap_missed": lambda rng: case_swap(rng, "swap_missed", SWAP_MISSED_DELAYS),
}


def main():
    parser = argparse.ArgumentParser(description="Write the top-level bench cases.")
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--seed", type=int, default=2026)
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)
    for name in options.names:
        case = CASES[name](random.Random(f"{options.seed}-{name}"))
        case.write_files(options.output)
        print(case.summary())


if __name__ == "__main__":
    main()
