"""Interval tree over the window slots"""

from dataclasses import dataclass, field

LEVELS = 9
FLOP_LEVELS = 5
SLOTS = 512
MOST_WORDS = 8


def node_of(slot, level):
    return slot >> (LEVELS - level)


def far_edge(start, size):
    return (start + size - 1) & 0xFFFFF


def encode(level, box, flop_levels=FLOP_LEVELS):
    x, y, width, height = box
    far_x = far_edge(x, width)
    far_y = far_edge(y, height)
    if level < flop_levels:
        return (far_x, y, far_y)

    # Rounded outward, x far edge kept modulo 2^16
    return ((((far_x + 15) >> 4) & 0xFFF), y >> 10, far_y >> 10)


def x_ahead(first, second):
    """True when first lies at or beyond second in the modulo-4096 compare"""
    return ((first - second) & 0xFFF) < 2048


def widen(level, old, new, flop_levels=FLOP_LEVELS):
    if level < flop_levels:
        return (max(old[0], new[0]), min(old[1], new[1]), max(old[2], new[2]))
    x_far = new[0] if x_ahead(new[0], old[0]) else old[0]
    return (x_far, min(old[1], new[1]), max(old[2], new[2]))


def is_live(level, bounds, box, flop_levels=FLOP_LEVELS):
    x, y, width, height = box
    far_y = far_edge(y, height)
    if level < flop_levels:
        return bounds[0] >= x and bounds[1] <= far_y and bounds[2] >= y
    return x_ahead(bounds[0], x >> 4) and bounds[1] <= far_y >> 10 and bounds[2] >= y >> 10


@dataclass
class Search:
    """What one pass found: words read and live nodes at each level"""
    words: list = field(default_factory=lambda: [0] * LEVELS)
    live: list = field(default_factory=lambda: [0] * LEVELS)
    full_level: int = None
    live_leaves: list = field(default_factory=list)


class IntervalTree:
    def __init__(self, flop_levels=FLOP_LEVELS):
        self.flop_levels = flop_levels
        self.clear()

    def clear(self):
        self.bounds = [[None] * (1 << level) for level in range(LEVELS)]
        self.occupied = [[False] * (1 << level) for level in range(LEVELS)]
        self.valid_count = [[0] * (1 << level) for level in range(LEVELS)]

    # Valid bits of the window, as the occupancy logic sees them
    def slot_taken(self, slot):
        for level in range(LEVELS):
            self.valid_count[level][node_of(slot, level)] += 1

    def slot_freed(self, slot):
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
            new = encode(level, box, self.flop_levels)
            if self.occupied[level][node]:
                self.bounds[level][node] = widen(level, self.bounds[level][node], new, self.flop_levels)
            else:
                self.bounds[level][node] = new
                self.occupied[level][node] = True

    def _live(self, level, node, box):
        return self.occupied[level][node] and is_live(level, self.bounds[level][node], box, self.flop_levels)

    def search(self, box, path_slot=None):
        result = Search()
        parents = [0] if self._live(0, 0, box) else []
        result.live[0] = len(parents)

        for level in range(1, LEVELS):
            if level >= self.flop_levels:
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
