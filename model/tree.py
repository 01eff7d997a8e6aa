"""Interval tree over the window slots"""

from dataclasses import dataclass, field

LEVELS = 9
FLOP_LEVELS = 5
SLOTS = 512
MOST_WORDS = 8
BLOCK_REACH = 256
BLOCK_WINDOW = 2048


def node_of(slot, level):
    return slot >> (LEVELS - level)


def far_edge(start, size):
    return (start + size - 1) & 0xFFFFF


def x_block(x):
    return (x >> 4) & 0xFFF


def encode(level, box):
    x, y, width, height = box
    far_x = far_edge(x, width)
    far_y = far_edge(y, height)
    if level < FLOP_LEVELS:
        return (far_x, y, far_y)

    # Top bits of each edge, x far edge modulo 2^16
    return (x_block(far_x), y >> 10, far_y >> 10)


def x_ahead(first, second):
    """True when first lies at or beyond second in the modulo-4096 compare"""
    return ((first - second) & 0xFFF) < 2048


def in_reach(block, x):
    """True when block lies in the 2,048 blocks that end 256 blocks beyond the block of x"""
    return ((block - x_block(x) + BLOCK_WINDOW - 1 - BLOCK_REACH) & 0xFFF) < BLOCK_WINDOW


def widen(level, old, new, newest_x):
    if level < FLOP_LEVELS:
        return (max(old[0], new[0]), min(old[1], new[1]), max(old[2], new[2]))

    # Judge x_far from the newest shot, since a cut piece enters after shots far right of it
    keep = in_reach(old[0], newest_x) and (x_ahead(old[0], new[0]) or not in_reach(new[0], newest_x))
    x_far = old[0] if keep else new[0]
    return (x_far, min(old[1], new[1]), max(old[2], new[2]))


def is_live(level, bounds, box):
    x, y, width, height = box
    far_y = far_edge(y, height)
    if level < FLOP_LEVELS:
        return bounds[0] >= x and bounds[1] <= far_y and bounds[2] >= y
    return x_ahead(bounds[0], x_block(x)) and bounds[1] <= far_y >> 10 and bounds[2] >= y >> 10


@dataclass
class Search:
    """What one pass found: words read and live nodes at each level"""
    words: list = field(default_factory=lambda: [0] * LEVELS)
    live: list = field(default_factory=lambda: [0] * LEVELS)
    full_level: int = None
    live_leaves: list = field(default_factory=list)


class IntervalTree:
    def __init__(self):
        self.clear()

    def clear(self):
        self.bounds = [[None] * (1 << level) for level in range(LEVELS)]
        self.occupied = [[False] * (1 << level) for level in range(LEVELS)]
        self.valid_count = [[0] * (1 << level) for level in range(LEVELS)]
        self.valid = [False] * SLOTS
        self.inserted = [False] * SLOTS
        self.newest_x = 0

    def shot_issued(self, x):
        self.newest_x = x

    # Valid bits of the window, as the occupancy and inserted bits see them
    def slot_taken(self, slot):
        self.valid[slot] = True
        for level in range(LEVELS):
            self.valid_count[level][node_of(slot, level)] += 1

    def slot_freed(self, slot):
        self.valid[slot] = False
        self.inserted[slot] = False
        for level in range(LEVELS):
            node = node_of(slot, level)
            self.valid_count[level][node] -= 1
            if self.valid_count[level][node] == 0:
                self.occupied[level][node] = False

    def insert(self, slot, box):
        for level in range(LEVELS):
            node = node_of(slot, level)
            if self.valid_count[level][node] == 0:
                continue
            new = encode(level, box)
            if self.occupied[level][node]:
                self.bounds[level][node] = widen(level, self.bounds[level][node], new, self.newest_x)
            else:
                self.bounds[level][node] = new
                self.occupied[level][node] = True

    def passed_level8(self, slot):
        if self.valid[slot]:
            self.inserted[slot] = True

    def candidates(self, leaves, own_slot):
        return [slot for slot in leaf_slots(leaves) if self.inserted[slot] and slot != own_slot]

    def _live(self, level, node, box):
        return self.occupied[level][node] and is_live(level, self.bounds[level][node], box)

    def search(self, box, path_slot=None):
        result = Search()
        parents = [0] if self._live(0, 0, box) else []
        result.live[0] = len(parents)

        for level in range(1, LEVELS):
            if level >= FLOP_LEVELS:
                if len(parents) > MOST_WORDS:
                    result.full_level = level
                    return result
                words = set(parents)
                if path_slot is not None:
                    words.add(node_of(path_slot, level - 1))
                result.words[level] = len(words)
            children = []
            for parent in parents:
                for node in (2 * parent, 2 * parent + 1):
                    if self._live(level, node, box):
                        children.append(node)
            parents = children
            result.live[level] = len(parents)

        if len(parents) > MOST_WORDS:
            result.full_level = LEVELS
            return result
        result.live_leaves = parents
        return result


def leaf_slots(leaves):
    return [slot for node in leaves for slot in (2 * node, 2 * node + 1)]
