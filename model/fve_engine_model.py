from collections import Counter
from dataclasses import dataclass, field as dataclass_field

from fve_common import (
    LANES, MAX_TESTS, REACH_Y, TARGET_CONFIG, TARGET_LEAF, TARGET_NODE, WORD_PIXELS,
    field, pack_marker, pack_pair, point3d, probe_offset_x, probe_offset_y, recip,
    unpack_bcast, unpack_leaf, unpack_load, unpack_node, unpack_pair, vote_position,
    Vote, vote_record,
)


# CONFIGURATION
CONFIG_FIELDS = {
    0: ("frame_width", None, 10),
    1: ("background", None, 16),
    2: ("vote_threshold", None, 11),
    4: ("cx", 0, 10), 5: ("cy", 0, 9), 6: ("inv_fx", 0, 16), 7: ("inv_fy", 0, 16),
    8: ("cx", 1, 10), 9: ("cy", 1, 9), 10: ("inv_fx", 1, 16), 11: ("inv_fy", 1, 16),
}


@dataclass
class EngineConfig:
    frame_width: int = 512
    background: int = 20000
    vote_threshold: int = 0
    cx: list = dataclass_field(default_factory=lambda: [256, 256])
    cy: list = dataclass_field(default_factory=lambda: [212, 212])
    inv_fx: list = dataclass_field(default_factory=lambda: [45965, 45965])
    inv_fy: list = dataclass_field(default_factory=lambda: [45965, 45965])

    def apply(self, index, value):
        """One configuration beat; unlisted indices are ignored."""
        if index not in CONFIG_FIELDS:
            return
        name, sensor, width = CONFIG_FIELDS[index]
        value &= (1 << width) - 1
        if sensor is None:
            setattr(self, name, value)
        else:
            getattr(self, name)[sensor] = value

    def beats(self):
        """(index, value) pairs that set every register to this configuration."""
        pairs = [(0, self.frame_width), (1, self.background), (2, self.vote_threshold)]
        for sensor in range(2):
            base = 4 + 4 * sensor
            pairs += [(base, self.cx[sensor]), (base + 1, self.cy[sensor]),
                      (base + 2, self.inv_fx[sensor]), (base + 3, self.inv_fy[sensor])]
        return pairs

    def copy(self):
        return EngineConfig(self.frame_width, self.background, self.vote_threshold,
                            list(self.cx), list(self.cy), list(self.inv_fx), list(self.inv_fy))


# TREES
class Tree:
    """One lane's node and leaf SRAMs, as 128-bit words by address."""

    def __init__(self, nodes=None, leaves=None):
        self.nodes = dict(nodes or {})
        self.leaves = dict(leaves or {})

    def node(self, pair, side):
        if pair not in self.nodes:
            raise UnloadedWord(f"node word {pair} was never loaded")
        return unpack_node(unpack_pair(self.nodes[pair])[side])

    def leaf(self, pair, side):
        if pair not in self.leaves:
            raise UnloadedWord(f"leaf word {pair} was never loaded")
        return unpack_leaf(unpack_pair(self.leaves[pair])[side])

    @classmethod
    def from_records(cls, node_pairs, leaf_pairs):
        """node_pairs and leaf_pairs map a word address to (left, right) 64-bit records."""
        return cls({address: pack_pair(*pair) for address, pair in node_pairs.items()},
                   {address: pack_pair(*pair) for address, pair in leaf_pairs.items()})


class UnloadedWord(Exception):
    pass


class MissingDepth(Exception):
    """A probe met a word that the frame never sent, whose depths are undefined."""


# FRAME IMAGE
class FrameImage:
    def __init__(self, sensor):
        self.sensor = sensor
        self.words = {}
        self.last_line = None

    def add(self, word):
        self.words[(word.line, word.word)] = word.depths

    def depth(self, x, y):
        depths = self.words.get((y, x // WORD_PIXELS))
        if depths is None:
            raise MissingDepth(f"line {y} word {x // WORD_PIXELS}")
        return depths[x % WORD_PIXELS]

    def probe(self, x, y, config):
        if x < 0 or x >= config.frame_width or y < 0:
            return config.background
        if self.last_line is not None and y > self.last_line:
            return config.background
        depth = self.depth(x, y)
        return depth if depth else config.background

    def pixels(self, lines=None):
        """Valid pixels in line and column order, optionally only in the given lines."""
        for (line, word) in sorted(self.words):
            if lines is not None and line not in lines:
                continue
            for index, depth in enumerate(self.words[(line, word)]):
                if depth:
                    yield WORD_PIXELS * word + index, line, depth


# CLASSIFICATION
def walk(tree, image, x, y, depth, config):
    """The leaf record reached by pixel (x, y) and the number of tests made."""
    reciprocal = recip(depth)
    pair, side = 0, 0
    for test in range(1, MAX_TESTS + 1):
        node = tree.node(pair, side)
        du = image.probe(x + probe_offset_x(node.ux, reciprocal),
                         y + probe_offset_y(node.uy, reciprocal), config)
        dv = image.probe(x + probe_offset_x(node.vx, reciprocal),
                         y + probe_offset_y(node.vy, reciprocal), config)
        result = int(du - dv >= node.threshold)
        is_leaf = node.leaf_right if result else node.leaf_left
        if is_leaf or test == MAX_TESTS:
            return tree.leaf(node.child, result), test
        pair, side = node.child, result
    raise AssertionError("unreachable")


def leaf_vote(leaf, x, y, depth, sensor, config):
    """The vote that a leaf gives for pixel (x, y), or None."""
    if leaf.background or leaf.confidence < config.vote_threshold:
        return None
    point = point3d(x, y, depth, config.cx[sensor], config.cy[sensor],
                    config.inv_fx[sensor], config.inv_fy[sensor])
    return Vote(leaf.joint, leaf.confidence, *vote_position(point, leaf))


def pixel_vote(tree, image, x, y, depth, config):
    """The vote of one lane for one pixel, or None."""
    leaf, _ = walk(tree, image, x, y, depth, config)
    return leaf_vote(leaf, x, y, depth, image.sensor, config)


# FRAME RESULTS
@dataclass
class FrameResult:
    votes: Counter                 # packed 64-bit vote records, as a multiset
    flushed: bool
    marker: int                    # packed marker; the conflict count is timing and reads 0 here
    sensor: int = 0
    pixels: int = 0                # valid pixels classified
    lines: int = 0                 # lines received
    undetermined: int = 0          # pixels whose walk met a word never sent
    tests: int = 0                 # node tests over all lanes


class EngineModel:
    """The engine as seen at its ports, frame by frame."""

    def __init__(self, lanes=LANES, config=None, trees=None):
        self.lanes = lanes
        self.config = config.copy() if config else EngineConfig()
        self.trees = trees if trees is not None else [Tree() for _ in range(lanes)]
        self.staging = 0
        self.image = None
        self.last_full_line = None
        self.frames = []

    # LOADS
    def load(self, beat):
        """One model-load beat taken while idle (a LoadBeat or its 48-bit value)."""
        if isinstance(beat, int):
            beat = unpack_load(beat)
        if beat.target == TARGET_CONFIG:
            self.config.apply(beat.address, beat.data)
            return
        if beat.target not in (TARGET_NODE, TARGET_LEAF):
            return
        shift = 32 * beat.quarter
        self.staging = (self.staging & ~(0xFFFFFFFF << shift)) | (beat.data << shift)
        if beat.quarter == 3 and beat.lane < self.lanes:
            memory = self.trees[beat.lane].nodes if beat.target == TARGET_NODE else self.trees[beat.lane].leaves
            memory[beat.address] = self.staging

    # BROADCAST
    def broadcast(self, word):
        """One broadcast word (a BcastWord or its 192-bit value); returns a finished frame or None."""
        if isinstance(word, int):
            word = unpack_bcast(word)
        if word.flush:
            if self.image is None:
                self.image = FrameImage(0)
            return self._finish(flushed=True)
        if word.first:
            if self.image is not None:
                raise ValueError("first word of a frame inside a frame")
            self.image = FrameImage(word.sensor)
            self.last_full_line = None
        if self.image is None:
            raise ValueError("broadcast word outside a frame")
        self.image.add(word)
        if word.eol:
            self.last_full_line = word.line
        if word.eof:
            self.image.last_line = word.line
            return self._finish(flushed=False)
        return None

    def released_lines(self, flushed):
        """Lines whose pixels reach the lanes: all, or after a flush those with line + 23 written."""
        if self.image is None:
            return set()
        lines = {line for line, _ in self.image.words}
        if not flushed:
            return lines
        if self.last_full_line is None:
            return set()
        return {line for line in lines if line + REACH_Y <= self.last_full_line}

    def flush_preview(self):
        """The frame that a flush word would end now, without ending it."""
        return self._result(flushed=True)

    def _finish(self, flushed):
        result = self._result(flushed)
        self.frames.append(result)
        self.image = None
        self.last_full_line = None
        return result

    def _result(self, flushed):
        image = self.image or FrameImage(0)
        votes = Counter()
        pixels = undetermined = tests = 0
        for x, y, depth in image.pixels(self.released_lines(flushed)):
            pixels += 1
            try:
                walks = [walk(tree, image, x, y, depth, self.config) for tree in self.trees]
            except MissingDepth:
                undetermined += 1
                continue
            for leaf, count in walks:
                tests += count
                vote = leaf_vote(leaf, x, y, depth, image.sensor, self.config)
                if vote is not None:
                    votes[vote_record(vote)] += 1
        return FrameResult(votes, flushed, pack_marker(flushed, 0), image.sensor, pixels,
                           len({line for line, _ in image.words}), undetermined, tests)

    def reset(self):
        """Engine reset: configuration to reset values, frame in progress lost, SRAMs kept."""
        self.config = EngineConfig()
        self.image = None
        self.last_full_line = None


def engine_frames(config, trees, words, lanes=None):
    """Each finished frame's votes and marker for a list of broadcast words."""
    model = EngineModel(lanes or len(trees), config, trees)
    for word in words:
        model.broadcast(word)
    return model.frames
