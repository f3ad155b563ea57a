from dataclasses import dataclass, field as dataclass_field

from fve_common import (
    JOINTS, KEPT_VOTES, LANES, BcastWord, Pose, config_beat, field, flush_word, pack_pose,
    unpack_load, unpack_record, vote_key,
)
from fve_engine_model import EngineModel

ENGINES = 4
BEATS_PER_LINE_LIMIT = 128
DEPTHS_PER_BEAT = 4
MS_MAX_ITERATIONS = 8


# REGISTERS
@dataclass(frozen=True)
class Register:
    offset: int
    reset: int
    mask: int
    kind: str
    config_index: int = None       # engine configuration index of an RWL register


REGISTERS = {
    "ID": Register(0x000, 0x46560001, 0xFFFFFFFF, "RO"),
    "CONTROL": Register(0x004, 0, 0x1, "RW"),
    "STATUS": Register(0x008, 0, 0x7F, "MIX"),
    "FRAME_WIDTH": Register(0x010, 512, 0x3FF, "RWL", 0),
    "FRAME_HEIGHT": Register(0x014, 424, 0x1FF, "RW"),
    "DEPTH_MIN": Register(0x018, 1, 0x7FFF, "RW"),
    "DEPTH_MAX": Register(0x01C, 32767, 0x7FFF, "RW"),
    "BACKGROUND": Register(0x020, 20000, 0xFFFF, "RWL", 1),
    "VOTE_THRESHOLD": Register(0x024, 0, 0x7FF, "RWL", 2),
    "CX0": Register(0x030, 256, 0x3FF, "RWL", 4),
    "CY0": Register(0x034, 212, 0x1FF, "RWL", 5),
    "INV_FX0": Register(0x038, 45965, 0xFFFF, "RWL", 6),
    "INV_FY0": Register(0x03C, 45965, 0xFFFF, "RWL", 7),
    "CX1": Register(0x040, 256, 0x3FF, "RWL", 8),
    "CY1": Register(0x044, 212, 0x1FF, "RWL", 9),
    "INV_FX1": Register(0x048, 45965, 0xFFFF, "RWL", 10),
    "INV_FY1": Register(0x04C, 45965, 0xFFFF, "RWL", 11),
    "MS_BANDWIDTH": Register(0x050, 100, 0xFFFF, "RW"),
    "MS_ITERATIONS": Register(0x054, 8, 0xF, "RW"),
    "MS_STOP": Register(0x058, 2, 0xFFFF, "RW"),
    "CYCLES": Register(0x060, 0, 0xFFFFFFFF, "RC"),
    "PIXELS": Register(0x064, 0, 0xFFFFFFFF, "RC"),
    "CONFLICTS": Register(0x068, 0, 0xFFFFFFFF, "RC"),
    "POSES": Register(0x06C, 0, 0xFFFFFFFF, "RC"),
    "REPLACEMENTS": Register(0x070, 0, 0xFFFFFFFF, "RC"),
    "LOAD_HEADER": Register(0x080, 0, 0x7FFFF, "RW"),
    "LOAD_DATA": Register(0x084, 0, 0xFFFFFFFF, "WO"),
}

CONTROL_RUN = 1 << 0
CONTROL_FLUSH = 1 << 1

STATUS_RUNNING = 1 << 0
STATUS_FRAME = 1 << 1
STATUS_IDLE = 1 << 2
STATUS_LOAD_REFUSED = 1 << 3
STATUS_GEOMETRY_ERROR = 1 << 4
STATUS_ENGINE_ERROR = 1 << 5
STATUS_POSE_PENDING = 1 << 6

ENGINE_SELECT_ALL = 4


def load_header(beat, engine=ENGINE_SELECT_ALL):
    """LOAD_HEADER value for a beat: bits 47:32 of the beat and the engine select."""
    header = (beat.target << 14) | (beat.lane << 12) | (beat.address << 4) | (beat.quarter << 2)
    return header | (engine << 16)


# STRONGEST VOTES
def keep_strongest(votes):
    """The kept set of one joint: the 64 largest keys, independent of arrival order."""
    return sorted(votes, key=vote_key, reverse=True)[:KEPT_VOTES]


def replacement_limit(votes):
    """The most replacements that one joint's votes of a frame can cause."""
    return max(0, len(votes) - KEPT_VOTES)


# MEAN-SHIFT
@dataclass
class MeanShiftSettings:
    bandwidth: int = 100
    iterations: int = 8
    stop: int = 2

    def limit(self):
        return min(MS_MAX_ITERATIONS, max(1, self.iterations))


def weighted_mean(votes):
    total = sum(vote.weight for vote in votes)
    if total == 0:
        return None
    return (sum(vote.weight * vote.x for vote in votes) // total,
            sum(vote.weight * vote.y for vote in votes) // total,
            sum(vote.weight * vote.z for vote in votes) // total)


def mean_shift(joint, kept, settings):
    """The pose beat of one joint from its kept votes."""
    count = len(kept)
    if count == 0:
        return Pose(joint, True, False, 0, 0, 0, 0, 0)
    mean = weighted_mean(kept)
    if mean is None:
        return Pose(joint, True, False, 0, count, 0, 0, 0)
    iterations = 1
    converged = False
    invalid = False
    for iteration in range(2, settings.limit() + 1):
        iterations = iteration
        window = [vote for vote in kept
                  if abs(vote.x - mean[0]) <= settings.bandwidth
                  and abs(vote.y - mean[1]) <= settings.bandwidth
                  and abs(vote.z - mean[2]) <= settings.bandwidth]
        new_mean = weighted_mean(window)
        if new_mean is None:
            invalid = True
            break
        shift = max(abs(new_mean[index] - mean[index]) for index in range(3))
        mean = new_mean
        if shift <= settings.stop:
            converged = True
            break
    return Pose(joint, invalid, converged, iterations - 1, count, *mean)


def frame_pose(votes, settings):
    """Sixteen pose beats from a frame's votes (Vote tuples with multiplicity)."""
    by_joint = [[] for _ in range(JOINTS)]
    for vote in votes:
        by_joint[vote.joint].append(vote)
    poses = [mean_shift(joint, keep_strongest(by_joint[joint]), settings)
             for joint in range(JOINTS)]
    limit = sum(replacement_limit(joint_votes) for joint_votes in by_joint)
    return poses, limit


# INGEST
@dataclass
class IngestState:
    in_frame: bool = False
    sensor: int = 0
    line: int = 0
    beats: int = 0
    first_pending: bool = False
    low_half: tuple = ()
    held: tuple = ()               # word 63 of an over-long line, waiting for the line end


@dataclass
class FrameOutcome:
    poses: list                    # sixteen Pose tuples, or None for a flushed frame
    flushed: bool
    votes: int
    replacement_limit: int
    sensor: int
    lines: int
    pixels: int
    undetermined: int
    kept_counts: list = dataclass_field(default_factory=list)


class TopModel:
    """The top level as seen at its ports, beat by beat and register write by write."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.engines = [EngineModel(lanes) for _ in range(ENGINES)]
        self.registers = {name: register.reset for name, register in REGISTERS.items()}
        self.ingest = IngestState()
        self.pending = [[] for _ in range(ENGINES)]
        self.frames = []
        self.geometry_error = False
        self.pixels = 0
        self.poses = 0
        self.replacement_limit = 0
        self.words = []

    # REGISTER WRITES
    def write(self, name, value):
        register = REGISTERS[name]
        if name == "LOAD_DATA":
            self._load_data(value)
            return
        if register.kind in ("RO", "MIX", "RC"):
            if name == "STATUS" and value & STATUS_GEOMETRY_ERROR:
                self.geometry_error = False
            if register.kind == "RC":
                self._clear_counter(name)
            return
        value &= register.mask
        if name == "CONTROL":
            self.registers[name] = value & CONTROL_RUN
            return
        self.registers[name] = value
        if register.kind == "RWL":
            for engine in self.engines:
                engine.load(config_beat(register.config_index, value))

    def _clear_counter(self, name):
        if name == "PIXELS":
            self.pixels = 0
        elif name == "POSES":
            self.poses = 0

    def _load_data(self, value):
        header = self.registers["LOAD_HEADER"]
        beat = unpack_load((field(header, 0, 16) << 32) | value)
        select = field(header, 16, 3)
        targets = range(ENGINES) if select >= ENGINE_SELECT_ALL else [select]
        for index in targets:
            self.engines[index].load(beat)

    def read(self, name):
        if name == "STATUS":
            return self.status()
        if name == "PIXELS":
            return self.pixels
        if name == "POSES":
            return self.poses
        if name == "LOAD_DATA":
            return 0
        return self.registers[name]

    def status(self):
        """STATUS once every unit is idle, as the bench reads it after a poll."""
        value = STATUS_IDLE
        if self.registers["CONTROL"] & CONTROL_RUN:
            value |= STATUS_RUNNING
        if self.ingest.in_frame:
            value |= STATUS_FRAME
            value &= ~STATUS_IDLE
        if self.geometry_error:
            value |= STATUS_GEOMETRY_ERROR
        return value

    def settings(self):
        return MeanShiftSettings(self.registers["MS_BANDWIDTH"], self.registers["MS_ITERATIONS"],
                                 self.registers["MS_STOP"])

    # DEPTH PORT
    def valid_depth(self, depth):
        return depth if self.registers["DEPTH_MIN"] <= depth <= self.registers["DEPTH_MAX"] else 0

    def beat(self, depths, sof=False, eol=False, eof=False, sensor=0):
        """One beat accepted at the depth port."""
        state = self.ingest
        self.pixels += DEPTHS_PER_BEAT
        if sof:
            if state.in_frame:
                raise ValueError("start of a frame inside a frame")
            self.ingest = state = IngestState(True, sensor, 0, 0, True, ())
        if not state.in_frame:
            self.geometry_error = True
            return
        depths = tuple(self.valid_depth(depth) for depth in depths)
        if state.beats < BEATS_PER_LINE_LIMIT:
            if state.beats % 2 == 0:
                state.low_half = depths
                if eol:
                    self._send_word(state.low_half + (0,) * DEPTHS_PER_BEAT, eol, eof)
            elif state.beats == BEATS_PER_LINE_LIMIT - 1 and not eol:
                state.held = state.low_half + depths
            else:
                self._send_word(state.low_half + depths, eol, eof)
        elif eol:
            # Beats past the 128th are dropped, and the line end goes out with word 63
            self._send_word(state.held, eol, eof, BEATS_PER_LINE_LIMIT // 2 - 1)
        state.beats += 1
        if eol:
            if state.beats != self.registers["FRAME_WIDTH"] // DEPTHS_PER_BEAT:
                self.geometry_error = True
            state.line += 1
            state.beats = 0
            if eof:
                if state.line != self.registers["FRAME_HEIGHT"]:
                    self.geometry_error = True
                state.in_frame = False
        elif eof:
            raise ValueError("depth_eof without depth_eol is not modelled")

    def _send_word(self, depths, eol, eof, position=None):
        state = self.ingest
        if position is None:
            position = state.beats // 2
        word = BcastWord(depths, position, state.line, state.sensor, state.first_pending,
                         eol, eof, False)
        state.first_pending = False
        self._broadcast(word)

    def flush(self):
        """A write of 1 to CONTROL.flush."""
        if not self.ingest.in_frame:
            return
        self.ingest = IngestState()
        self._broadcast(flush_word())

    def _broadcast(self, word):
        self.words.append(word)
        finished = [engine.broadcast(word) for engine in self.engines]
        if all(result is None for result in finished):
            return
        if any(result is None for result in finished):
            raise AssertionError("engines finished a frame on different words")
        self._finish_frame(finished)

    def _finish_frame(self, results):
        flushed = any(result.flushed for result in results)
        votes = []
        for result in results:
            for record, count in result.votes.items():
                votes.extend([unpack_record(record)] * count)
        poses, limit = frame_pose(votes, self.settings())
        undetermined = sum(result.undetermined for result in results)
        outcome = FrameOutcome(None if flushed else poses, flushed, len(votes), limit,
                               results[0].sensor, results[0].lines, results[0].pixels,
                               undetermined, [pose.count for pose in poses])
        self.frames.append(outcome)
        if not flushed:
            self.poses += 1
            self.replacement_limit += limit

    # RESETS
    def reset_core(self):
        """rst_n: registers and frames lost, SRAM contents kept."""
        self.registers = {name: register.reset for name, register in REGISTERS.items()}
        self.ingest = IngestState()
        for engine in self.engines:
            engine.reset()
        self.geometry_error = False
        self.pixels = 0
        self.poses = 0
        self.replacement_limit = 0

    # RESULTS
    def pose_beats(self):
        """Every pose beat sent so far, packed, in order."""
        beats = []
        for frame in self.frames:
            if frame.poses is not None:
                beats.extend(pack_pose(pose) for pose in frame.poses)
        return beats


def depth_beats(image, sensor):
    """The beats of one frame: image is a list of lines, each a list of depths."""
    beats = []
    height = len(image)
    for line_number, line in enumerate(image):
        count = (len(line) + DEPTHS_PER_BEAT - 1) // DEPTHS_PER_BEAT
        for index in range(count):
            depths = tuple(line[DEPTHS_PER_BEAT * index:DEPTHS_PER_BEAT * (index + 1)])
            depths += (0,) * (DEPTHS_PER_BEAT - len(depths))
            last = index == count - 1
            beats.append((depths, line_number == 0 and index == 0, last,
                          last and line_number == height - 1, sensor))
    return beats


def pack_depths(depths):
    value = 0
    for index, depth in enumerate(depths):
        value |= (depth & 0xFFFF) << (16 * index)
    return value
