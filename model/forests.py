import random

from fve_common import MAX_TESTS, SRAM_WORDS, JOINTS, Leaf, Node, pack_leaf, pack_node
from fve_engine_model import Tree

NO_NODE = Node(0, 0, 0, 0, 0, 0, False, False)
NO_LEAF = Leaf(0, True, 0, 0, 0, 0)


class TreeBuilder:
    """Collects node and leaf records by (word, side) and packs them into SRAM words."""

    def __init__(self):
        self.nodes = {}
        self.leaves = {}

    def node(self, pair, side, node):
        self.nodes[(pair, side)] = node

    def leaf(self, pair, side, leaf):
        self.leaves[(pair, side)] = leaf

    def tree(self):
        node_words = {}
        for pair in {pair for pair, _ in self.nodes}:
            left = pack_node(self.nodes.get((pair, 0), NO_NODE))
            right = pack_node(self.nodes.get((pair, 1), NO_NODE))
            node_words[pair] = (right << 64) | left
        leaf_words = {}
        for pair in {pair for pair, _ in self.leaves}:
            left = pack_leaf(self.leaves.get((pair, 0), NO_LEAF))
            right = pack_leaf(self.leaves.get((pair, 1), NO_LEAF))
            leaf_words[pair] = (right << 64) | left
        return Tree(node_words, leaf_words)


# OFFSETS, THRESHOLDS AND LEAVES
def zero_offsets(rng):
    return 0, 0, 0, 0


def realistic_offsets(rng):
    """Uniform over the s10 range, as a trained forest's features spread."""
    return tuple(rng.randint(-512, 511) for _ in range(4))


def short_offsets(rng, reach=64):
    return tuple(rng.randint(-reach, reach) for _ in range(4))


def realistic_threshold(rng):
    """Mostly spread over +-1500 mm, and 0 now and then, which flat surfaces meet exactly."""
    return 0 if rng.random() < 0.1 else rng.randint(-1500, 1500)


def random_leaf(rng, background_share=0.1, joints=range(JOINTS), spread=400, vote_threshold=None):
    joint = rng.choice(list(joints))
    confidence = rng.randint(0, 2047)
    if vote_threshold is not None and rng.random() < 0.2:
        confidence = max(0, min(2047, vote_threshold + rng.choice([-1, 0, 1])))
    if rng.random() < 0.02:
        x, y, z = (rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(3))
    else:
        x, y, z = (rng.randint(-spread, spread) for _ in range(3))
    return Leaf(joint, rng.random() < background_share, confidence, x, y, z)


# TREE SHAPES
def chain_tree(tests, rng=None, offsets=zero_offsets, threshold=lambda rng: 0,
               leaf=None, exits=None, final_leaf=None):
    """A chain of nodes that a pixel walks through while each test gives 1.

    Node k sits in word k (side 1, the root in side 0 of word 0) and points to pair k + 1.
    Its left child is a leaf, and the last node's right child too. With zero offsets
    and a threshold of 0 or below, every pixel makes exactly tests tests.
    """
    rng = rng or random.Random(0)
    leaf = leaf or (lambda rng, level: random_leaf(rng))
    builder = TreeBuilder()
    for level in range(tests):
        pair, side = (0, 0) if level == 0 else (level, 1)
        last = level == tests - 1
        # A twelfth test ends the walk whatever its flag says, so leave it clear there.
        right_flag = last and tests < MAX_TESTS
        builder.node(pair, side, Node(*offsets(rng), threshold(rng), level + 1,
                                      True, right_flag))
        builder.leaf(level + 1, 0, exits(rng, level) if exits else leaf(rng, level))
        if last:
            builder.leaf(level + 1, 1, final_leaf(rng) if final_leaf else leaf(rng, level))
    return builder.tree()


def layered_tree(rng, width=16, offsets=realistic_offsets, threshold=None, leaf=None,
                 leaf_words=128):
    """Twelve layers of node pairs in which every node points to a random pair of the next
    layer, so every pixel makes twelve tests along a data-dependent path."""
    threshold = threshold or realistic_threshold
    leaf = leaf or random_leaf
    builder = TreeBuilder()
    layers = [[0]] + [list(range(1 + width * (layer - 1), 1 + width * layer))
                      for layer in range(1, MAX_TESTS)]
    assert layers[-1][-1] < SRAM_WORDS
    for layer in range(MAX_TESTS):
        sides = [0] if layer == 0 else [0, 1]
        for pair in layers[layer]:
            for side in sides:
                if layer < MAX_TESTS - 1:
                    child = rng.choice(layers[layer + 1])
                    flags = (False, False)
                else:
                    child = rng.randrange(leaf_words)
                    flags = (rng.random() < 0.5, rng.random() < 0.5)
                builder.node(pair, side, Node(*offsets(rng), threshold(rng), child, *flags))
    for pair in range(leaf_words):
        builder.leaf(pair, 0, leaf(rng))
        builder.leaf(pair, 1, leaf(rng))
    return builder.tree()


def random_tree(rng, split_share=0.8, offsets=realistic_offsets, threshold=None, leaf=None):
    """A pruned tree of at most 511 nodes and twelve levels, with leaves at every level."""
    threshold = threshold or realistic_threshold
    leaf = leaf or random_leaf
    builder = TreeBuilder()
    queue = [(0, 0, 0)]
    next_pair = 1
    while queue:
        pair, side, level = queue.pop(0)
        child = next_pair
        next_pair += 1
        flags = []
        for child_side in (0, 1):
            room = next_pair + len(queue) < SRAM_WORDS
            split = level < MAX_TESTS - 1 and room and rng.random() < split_share
            if split:
                queue.append((child, child_side, level + 1))
            else:
                builder.leaf(child, child_side, leaf(rng))
            # Below the twelfth test the flag is free; clear it now and then.
            flags.append(not split and not (level == MAX_TESTS - 1 and rng.random() < 0.5))
        builder.node(pair, side, Node(*offsets(rng), threshold(rng), child, *flags))
    return builder.tree()


def depth1_tree(rng=None, offsets=zero_offsets, leaf=None):
    return chain_tree(1, rng, offsets, leaf=leaf)


# COLLISIONS
# Word w of window line n lives in bank (n + 5w) mod 12, so two probes (dy lines, dw words)
# apart fall on one bank at different addresses when dy + 5 dw = 0 mod 12.
COLLIDING_STEPS = [(2, 2), (-2, -2), (7, 1), (-7, -1), (12, 0), (-12, 0), (4, 4), (-4, -4),
                   (-10, 2), (10, -2), (-5, 1), (5, -1)]


def colliding_offsets(depth):
    """Offsets that scale to whole words and lines at the given depth, from the
    colliding steps, as (ux, uy, vx, vy) with the u probe on the pixel's own word."""
    scale = (1 << 16) / min(65535, (1 << 24) // depth)
    options = []
    for dy, dw in COLLIDING_STEPS:
        if abs(dy) <= 23 and abs(8 * dw) <= 63:
            options.append((0, 0, round((8 * dw + 0.5) * scale), round((dy + 0.5) * scale)))
    return options
