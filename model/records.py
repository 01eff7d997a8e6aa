"""Shot, output and violation records"""

from dataclasses import dataclass, field, replace

FIELD_SIZE = 1 << 20

RECTANGLE = 0
TRIANGLE_CODES = (1, 2, 3, 4)

UNDERSIZE = 1 << 0
OVERSIZE = 1 << 1
MALFORMED = 1 << 2
OVERDOSE = 1 << 3
NEIGHBORS = 1 << 4
WINDOW_FULL = 1 << 5
LATE = 1 << 6

REASON_NAMES = (
    (UNDERSIZE, "UNDERSIZE"),
    (OVERSIZE, "OVERSIZE"),
    (MALFORMED, "MALFORMED"),
    (OVERDOSE, "OVERDOSE"),
    (NEIGHBORS, "NEIGHBORS"),
    (WINDOW_FULL, "WINDOW_FULL"),
    (LATE, "LATE"),
)

NOT_CHECKED = 15


def reason_names(reasons):
    return [name for bit, name in REASON_NAMES if reasons & bit]


@dataclass(frozen=True)
class Shot:
    x: int
    y: int
    width: int
    height: int
    shape: int = RECTANGLE
    dose: int = 0
    user: int = 0

    @property
    def far_x(self):
        return self.x + self.width - 1

    @property
    def far_y(self):
        return self.y + self.height - 1

    @property
    def is_triangle(self):
        return self.shape in TRIANGLE_CODES

    def box(self):
        return (self.x, self.y, self.width, self.height)

    def pack(self, reported=False, piece=False, more=False):
        word = self.x & 0xFFFFF
        word = (word << 20) | (self.y & 0xFFFFF)
        word = (word << 12) | (self.width & 0xFFF)
        word = (word << 12) | (self.height & 0xFFF)
        word = (word << 3) | (self.shape & 0x7)
        word = (word << 8) | (self.dose & 0xFF)
        word = (word << 2) | (self.user & 0x3)
        word = (word << 1) | int(reported)
        word = (word << 1) | int(piece)
        word = (word << 1) | int(more)
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            x=(word >> 60) & 0xFFFFF,
            y=(word >> 40) & 0xFFFFF,
            width=(word >> 28) & 0xFFF,
            height=(word >> 16) & 0xFFF,
            shape=(word >> 13) & 0x7,
            dose=(word >> 5) & 0xFF,
            user=(word >> 3) & 0x3,
        )

    def piece(self, x, y, width, height):
        return replace(self, x=x, y=y, width=width, height=height, shape=RECTANGLE)


@dataclass(frozen=True)
class OutputRecord:
    shot: Shot
    sequence: int
    reported: bool = False
    piece: bool = False
    more: bool = False

    def pack(self):
        return self.shot.pack(self.reported, self.piece, self.more)


@dataclass(frozen=True)
class Violation:
    reasons: int
    sequence: int
    neighbors: int
    dose: int

    def pack(self):
        word = self.reasons & 0x7F
        word = (word << 12) | (self.sequence & 0xFFF)
        word = (word << 4) | (self.neighbors & 0xF)
        word = (word << 8) | (self.dose & 0xFF)
        return word

    @property
    def names(self):
        return reason_names(self.reasons)


@dataclass(frozen=True)
class Limits:
    cut_enable: int = 1
    min_width: int = 4
    min_height: int = 4
    max_width: int = 4095
    max_height: int = 4095
    dose_limit: int = 256
    min_overlap: int = 1

    def __post_init__(self):
        # Hold each field to its register width
        object.__setattr__(self, "cut_enable", self.cut_enable & 1)
        object.__setattr__(self, "min_width", self.min_width & 0xFFF)
        object.__setattr__(self, "min_height", self.min_height & 0xFFF)
        object.__setattr__(self, "max_width", (self.max_width & 0xFFF) | 0x800)
        object.__setattr__(self, "max_height", (self.max_height & 0xFFF) | 0x800)
        object.__setattr__(self, "dose_limit", self.dose_limit & 0x1FF)
        object.__setattr__(self, "min_overlap", self.min_overlap & 0xFFFFFF)


@dataclass
class ShotOutcome:
    sequence: int
    shot: Shot
    pieces: list
    reasons: int = 0
    neighbors: int = NOT_CHECKED
    dose: int = 0
    stored: bool = False
    split: bool = False
    cut: bool = False
    overdosed_pairs: int = 0
    cut_overlap: tuple = None
    stored_pieces: list = field(default_factory=list)

    @property
    def checked(self):
        return self.neighbors != NOT_CHECKED

    def violation(self):
        if not self.reasons:
            return None
        return Violation(self.reasons, self.sequence % 4096, self.neighbors, self.dose)

    def records(self):
        reported = bool(self.reasons)
        first = OutputRecord(self.pieces[0], self.sequence, reported, False, len(self.pieces) > 1)
        deferred = [OutputRecord(piece, self.sequence, False, True, False) for piece in self.pieces[1:]]
        return first, deferred
