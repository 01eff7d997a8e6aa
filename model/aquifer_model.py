"""Transaction model of Aquifer-DCF with a cycle count"""

import math
from collections import Counter, deque
from dataclasses import dataclass, field

import rules
from cache import NeighborCache
from records import NEIGHBORS, WINDOW_FULL, Limits
from tree import FLOP_LEVELS, LEVELS, SLOTS, IntervalTree

STAGES = (
    "input", "rule", "allocate", "write",
    "level0", "level1", "level2", "level3", "level4",
    "level5", "level6", "level7", "level8",
    "transfer", "arrival", "test", "beats", "multiply", "dose", "refracture",
)

# Stages of the RTL's timeline: the flop levels pass as the op leaves the tree's entry stage, the SRAM levels
# move together at the end of each beat, and the output stage feeds a transfer queue of two shots
RTL_STAGES = (
    "input", "rule", "allocate", "write",
    "level0", "level5", "level6", "level7", "level8",
    "transfer", "test", "beats", "multiply", "area", "dose", "refracture",
)
TREE_STAGES = ("level0", "level5", "level6", "level7", "level8")
TRANSFER_ENTRIES = 2

SCAN_GROUPS = 16
TAG_SHIFT = 10
READ_DEADLINE = {3: 26, 4: 27}

# RTL: 64 tags a cycle, and a draining slot is freed at the visit two rounds after its expiry
RTL_SCAN_GROUPS = 8
RTL_DRAIN_ROUNDS = 2

# RTL: a read started at age r lets the first record leave at r + 8 plus one cycle a lane beat
LAST_READ_BASE = 28

# RTL: a read's record reaches the cache two cycles after the read, so its lane beat can follow in the third
READ_TO_BEAT = 3

# RTL: last age at each tree stage at which an extra search read may still hold the shot there
HELD_LIMIT = {"level0": 17, "level5": 19, "level6": 21, "level7": 23, "level8": 25}

# RTL: a correction's pair passes its lane and merges before the decision, three cycles more than the model's
CORRECTION_MERGE = 3

TIMELINES = ("plan", "rtl")
PORT_ORDERS = ("plan", "released", "rev2")
READ_LIMITS = ("lanes", "candidates")
WAIT_COUNTS = ("reads", "all")


@dataclass
class Config:
    """Sizes and deadlines of the planned block"""
    lanes: int = 4
    correction_entries: int = 12
    admission_limit: int = 10
    most_in_flight: int = 20
    search_deadline: int = 19
    correction_deadline: int = 31
    deferred_capacity: int = 260
    stall_limit: int = 2000
    timeline: str = "plan"
    handover: int = 2
    first_read_limit: int = None
    read_limits: str = "lanes"
    port_order: str = "plan"
    write_wait_bound: int = None
    write_wait_counts: str = "reads"
    write_wait_holds_stores: bool = False
    op_register_same_edge: bool = False

    def __post_init__(self):
        if self.timeline not in TIMELINES:
            raise ValueError("timeline %r is not one of %s" % (self.timeline, ", ".join(TIMELINES)))
        if self.port_order not in PORT_ORDERS:
            raise ValueError("port_order %r is not one of %s" % (self.port_order, ", ".join(PORT_ORDERS)))
        if self.read_limits not in READ_LIMITS:
            raise ValueError("read_limits %r is not one of %s" % (self.read_limits, ", ".join(READ_LIMITS)))
        if self.write_wait_bound is not None and self.port_order != "rev2":
            raise ValueError("write_wait_bound needs port_order rev2")
        if self.write_wait_holds_stores and self.write_wait_bound is None:
            raise ValueError("write_wait_holds_stores needs write_wait_bound")
        if self.write_wait_counts not in WAIT_COUNTS:
            raise ValueError("write_wait_counts %r is not one of %s" % (self.write_wait_counts, ", ".join(WAIT_COUNTS)))

    @property
    def read_deadline(self):
        return READ_DEADLINE[self.lanes]


def rtl_timeline(lanes, **changes):
    """Settings that put the model on the RTL's timeline, with the released port order unless changed"""
    most_beats = math.ceil(rules.MOST_NEIGHBORS / lanes)
    settings = {
        "timeline": "rtl",
        "handover": 3,
        "first_read_limit": LAST_READ_BASE - most_beats,
        "read_limits": "candidates",
        "port_order": "released",
        "correction_deadline": 29,
    }
    settings.update(changes)
    return settings


class ModelStall(RuntimeError):
    """No stage moved for stall_limit cycles"""


class ModelMismatch(AssertionError):
    """The planned block disagrees with the rules or breaks one of the plan's own claims"""


class ModelUnspecified(ValueError):
    """The interface specification leaves the outcome open"""


class Flight:
    """One accepted shot on its way through the block"""

    def __init__(self, sequence, shot, limits, accepted):
        self.sequence = sequence
        self.shot = shot
        self.limits = limits
        self.accepted = accepted
        self.malformed = rules.is_malformed(shot)
        self.written = False
        self.stored = False
        self.slot = None
        self.mark = None
        self.search = None
        self.searching = not self.malformed
        self.late = False
        self.search_full = False
        self.cache_full = False
        self.crowded = False
        self.candidates = []
        self.misses = deque()
        self.first_read = None
        self.last_read = None
        self.found = []
        self.outcome = None
        self.waiting = False
        self.entry = None
        self.late_step = None
        self.tree_age = None
        self.lookup_age = None
        self.miss_count = 0
        self.reads_done = 0
        self.held_by_write = 0
        self.lookup_edge = None
        self.left_unread = False
        self.write_request = None
        self.lost_cycles = 0

    def searching_at(self, level):
        if not self.searching or self.search is None:
            return False
        return self.search.full_level is None or level < self.search.full_level

    @property
    def dose_checkable(self):
        return not (self.late or self.search_full or self.cache_full or self.malformed)


class Insertion:
    """Tree pass of a further piece of a cut"""

    def __init__(self, slot, box):
        self.slot = slot
        self.box = box


class CutEntry:
    """Entry of the dose checker's correction table"""

    def __init__(self, flight, mark):
        self.flight = flight
        self.mark = mark
        self.box = flight.shot.box()
        self.slots = [flight.slot]
        self.pieces = []
        self.known = False


class Store:
    """Store request of a cut: the pieces that found a slot, written one a port cycle"""

    def __init__(self, flight, entry, writes, start):
        self.flight = flight
        self.entry = entry
        self.writes = writes
        self.start = start
        self.started = False


@dataclass
class Result:
    outcomes: list
    first_records: list
    deferred_records: list
    link: list
    violations: list
    accepted: list
    latency: list
    slots: list
    cycles: int
    stats: dict = field(default_factory=dict)


class Block:
    """The block with both readies held high"""

    def __init__(self, config=None):
        self.config = config or Config()
        self.rtl = self.config.timeline == "rtl"
        self.stages = RTL_STAGES if self.rtl else STAGES
        self.at = {name: index for index, name in enumerate(self.stages)}
        self.level_of_stage = {index: int(name[5:]) for index, name in enumerate(self.stages)
                               if name.startswith("level")}
        self.flop_stages = [index for index, level in self.level_of_stage.items() if level < FLOP_LEVELS]

    def run(self, shots, limits=None, updates=None, gaps=None, test_mode=False):
        """Feed the shots in order, each as soon as in_ready allows, and collect what leaves"""
        # Refuse shots in test mode: the tree's clock gates are open, so nothing about them is specified
        if test_mode and shots:
            raise ModelUnspecified("%d shots offered with test_mode high, whose records the interface "
                                   "specification leaves open" % len(shots))
        self._reset(len(shots))
        limits = limits or Limits()
        updates = updates or {}
        gaps = gaps or {}
        next_index = 0
        last_accept = None
        last_x = None
        edge = 0
        quiet = 0

        while True:
            moved = self._link(edge)
            moved |= self._move_rtl(edge) if self.rtl else self._move(edge)

            # Input, offered after the idle cycles that follow the last acceptance and looked at for a cycle
            offered = next_index < len(shots)
            looked = True
            if offered and gaps.get(next_index):
                offer = (last_accept if last_accept is not None else -1) + gaps[next_index] + 1
                offered = edge >= offer
                looked = edge > offer + (1 if self.rtl else 0)
            if offered:
                shot = shots[next_index]
                new_field = last_x is not None and shot.x < last_x
                if self.rtl:
                    reason = self._input_blocked_rtl(edge, last_accept)
                else:
                    reason = self._input_blocked(edge, last_accept, next_index in updates or new_field)
                if reason is None and not looked:
                    reason = "turn"
                if reason is None:
                    if next_index in updates:
                        limits = updates[next_index]
                    if new_field:
                        self._clear_window()
                        self.stats["new_fields"] += 1
                    flight = Flight(next_index, shot, limits, edge)
                    self.accepted[next_index] = edge
                    self.in_flight.append(flight)
                    self.stage[0] = flight
                    self.done[0] = edge + 1
                    last_accept = edge
                    last_x = shot.x
                    next_index += 1
                    moved = True
                else:
                    self.blocked[reason] += 1

            # Sweep, a register behind the queue of columns in flight on the RTL's timeline
            self.sweep_before = self.sweep
            if self.in_flight:
                self.sweep = self.in_flight[0].shot.x
            elif offered:
                self.sweep = shots[next_index].x

            # Cycle after the edge
            if self.rtl:
                self.move_certain = self._move_certain(edge)
            self._cycle(edge)
            self._expire(edge)
            self._retire_entries()
            self.most_entries = max(self.most_entries, len(self.entries))
            self.most_front = max(self.most_front, self._front_count())

            # in_ready is a register, so this cycle's state decides an acceptance two edges on
            if self.rtl and next_index < len(shots):
                shot = shots[next_index]
                drain = next_index in updates or (last_x is not None and shot.x < last_x)
                self.enable_history[edge] = self._take_enable_rtl(drain)
                self.input_free_history[edge] = self.stage[0] is None
            if last_accept is not None and next_index < len(shots):
                self.live_samples.append(self.live_count)

            # Finish or report a stall
            if next_index == len(shots) and self._idle():
                break
            quiet = 0 if moved else quiet + 1
            if quiet > self.config.stall_limit:
                raise ModelStall("no progress for %d cycles at edge %d: %s" % (quiet, edge, self._describe()))
            edge += 1

        return self._result(shots, edge)

    # State
    def _reset(self, count):
        self.tree = IntervalTree()
        self.cache = NeighborCache()
        self._clear_window()
        self.stage = [None] * len(self.stages)
        self.done = [None] * len(self.stages)
        self.insertions = deque()
        self.stores = deque()
        self.readers = deque()
        self.returning = None
        self.recent_reads = deque(maxlen=2)
        self.entries = []
        self.cut_mark = 0
        self.marks_given = 0
        self.sweep = 0
        self.sweep_before = 0
        self.port_cycle = -1
        self.port_user = None
        self.in_flight = deque()
        self.outcomes = [None] * count
        self.accepted = [None] * count
        self.latency = [None] * count
        self.slots = [None] * count
        self.first_schedule = {}
        self.deferred = deque()
        self.first_records = []
        self.deferred_records = []
        self.link = []
        self.violations = []
        self.stats = Counter()
        self.blocked = Counter()
        self.level_words = [Counter() for _ in range(LEVELS)]
        self.level_live = [Counter() for _ in range(LEVELS)]
        self.level_extra = [Counter() for _ in range(LEVELS)]
        self.live_samples = []
        self.most_entries = 0
        self.most_front = 0
        self.lookup_ages = Counter()
        self.late_shots = []
        self.write_waits = Counter()

        # RTL timeline only
        self.queue = deque()
        self.fetching = None
        self.phase = "extra"
        self.beat_end = -1
        self.level8_read = None
        self.move_certain = False
        self.enable_history = {}
        self.input_free_history = {}

    def _clear_window(self):
        self.valid = [False] * SLOTS
        self.draining = [0] * SLOTS
        self.tag = [0] * SLOTS
        self.slot_record = [None] * SLOTS
        self.live_count = 0
        self.tree.clear()
        self.stored_pieces = []

    def _idle(self):
        if self.in_flight or self.first_schedule or self.deferred or self.insertions or self.stores:
            return False
        if self.queue or self.fetching is not None:
            return False
        return self.returning is None and all(token is None for token in self.stage)

    def _front_count(self):
        # Shots between acceptance and the end of their lookup
        return sum(1 for token in self.stage[:self.at["beats"]] if isinstance(token, Flight)) + len(self.queue)

    def _pieces_waiting(self):
        return any(kind == "insert" for kind, _ in self.insertions)

    def _input_blocked(self, edge, last_accept, drain):
        config = self.config
        if last_accept is None and edge < 1:
            return "turn"
        if last_accept is not None and edge < last_accept + 2:
            return "turn"
        if self.stage[0] is not None:
            return "pipeline"
        if len(self.in_flight) >= config.most_in_flight:
            return "in_flight"
        if self._pieces_waiting():
            return "pieces"
        if self._front_count() >= config.admission_limit:
            return "admission"
        if len(self.deferred) + 3 * (len(self.in_flight) + 1) > config.deferred_capacity:
            return "deferred"
        if drain and (self.in_flight or self.stores or self.insertions
                      or any(self.stage[index] for index in self.level_of_stage)):
            return "drain"
        return None

    def _take_enable_rtl(self, drain):
        """Reason why this cycle's state keeps in_ready low in the next cycle, or None"""
        config = self.config
        if len(self.in_flight) >= config.most_in_flight:
            return "in_flight"
        if self.insertions or self.fetching is not None or isinstance(self.stage[self.at["write"]], Insertion):
            return "pieces"

        # A shot that is sure to leave the lookup at the next edge no longer counts
        if self._front_count() >= config.admission_limit and not self.move_certain:
            return "admission"
        if len(self.deferred) + 3 * (len(self.in_flight) + 1) > config.deferred_capacity:
            return "deferred"
        if drain and (self.in_flight or self.stores or self.insertions or self.queue
                      or any(self.stage[index] for index in self.level_of_stage)):
            return "drain"
        return None

    def _input_blocked_rtl(self, edge, last_accept):
        # The shot was looked at two cycles ago, with the input register free by the edge after
        if last_accept is not None and edge < last_accept + 2:
            return "turn"
        if edge - 2 not in self.enable_history:
            return "turn"
        reason = self.enable_history[edge - 2]
        if reason is not None:
            return reason
        if not self.input_free_history.get(edge - 1, True):
            return "pipeline"
        return None

    # Window
    def _free_slot(self, home):
        for step in range(SLOTS):
            slot = (home + step) % SLOTS
            if not self.valid[slot] and not self.draining[slot]:
                return slot
        return None

    def _allocate(self, slot, box):
        self.valid[slot] = True
        self.tag[slot] = ((box[0] + box[2] - 1) & 0xFFFFF) >> TAG_SHIFT
        self.tree.slot_taken(slot)
        self.live_count += 1

    def _write(self, slot, record):
        # A window write refreshes a cached copy and allocates no entry
        self.slot_record[slot] = record
        self.cache.update(slot, record)

    def _expire(self, cycle):
        column = (self.sweep_before if self.rtl else self.sweep) >> TAG_SHIFT
        groups = RTL_SCAN_GROUPS if self.rtl else SCAN_GROUPS
        size = SLOTS // groups
        group = cycle % groups
        for slot in range(group * size, (group + 1) * size):
            if self.draining[slot]:
                self.draining[slot] -= 1
            elif self.valid[slot] and self.tag[slot] < column:
                self.valid[slot] = False
                self.draining[slot] = RTL_DRAIN_ROUNDS if self.rtl else 1
                self.tree.slot_freed(slot)
                self.live_count -= 1

    def _take_port(self, cycle, user=None):
        if self.port_cycle == cycle:
            return False
        self.port_cycle = cycle
        self.port_user = user
        return True

    # Output link: first records at once, deferred pieces in the free cycles
    def _link(self, edge):
        if edge in self.first_schedule:
            record = self.first_schedule.pop(edge)
            self.first_records.append(record)
            self.link.append((edge, record))
            self.latency[record.sequence] = edge - self.accepted[record.sequence]
            return True
        if self.deferred and self.deferred[0][0] <= edge:
            record = self.deferred.popleft()[1]
            self.deferred_records.append(record)
            self.link.append((edge, record))
            return True
        return False

    # Tokens move at each edge, the last stage first
    def _move(self, edge):
        moved = False
        for index in range(len(self.stages) - 1, -1, -1):
            if index == self.at["allocate"]:
                moved |= self._issue_insertions(edge)
            token = self.stage[index]
            finished = token is not None and self.done[index] is not None and self.done[index] <= edge
            if finished and self.stages[index] == "level8" and isinstance(token, Insertion):
                self.tree.passed_level8(token.slot)
                self.stage[index] = None
                moved = True
                continue
            moved |= self._step(index, edge)
        return moved

    def _step(self, index, edge):
        """Move a finished token into a free next stage at this edge"""
        token = self.stage[index]
        if token is None or self.done[index] is None or self.done[index] > edge:
            return False
        name = self.stages[index]
        if name == "refracture":
            self._leave_refracture(token, edge)
            self.stage[index] = None
            return True
        if self.stage[index + 1] is not None:
            return False
        if name == "test":
            self._leave_lookup(token)
        if name == "dose":
            self._decide(token)
        self.stage[index] = None
        self._enter(index + 1, token, edge)
        return True

    def _move_rtl(self, edge):
        """Moves at one edge on the RTL's timeline, where some stages take a token only if empty in the last cycle"""
        at = self.at
        stage = self.stage
        done = self.done
        before = list(stage)
        queued = len(self.queue)
        moved = False

        # Back end, last stage first
        for index in range(at["refracture"], at["test"] - 1, -1):
            moved |= self._step(index, edge)

        # Lookup takes the head of the transfer queue, or the output stage's shot while the queue is empty,
        # at an edge where the shot in lookup was known a cycle ahead to leave
        index = at["transfer"]
        offered = queued > 0 or (isinstance(before[index], Flight) and done[index] <= edge)
        taken = False
        if stage[at["test"]] is None and (before[at["test"]] is None or self.move_certain):
            taken = offered
            result = stage[index]
            if self.queue:
                self._enter(at["test"], self.queue.popleft(), edge)
                moved = True
            elif isinstance(result, Flight) and done[index] <= edge:
                stage[index] = None
                self._enter(at["test"], result, edge)
                moved = True

        if offered and not taken:
            self.stats["lookup_waits"] += 1

        # Output stage into the queue while the queue had room in the last cycle; a piece just leaves
        result = stage[index]
        if result is not None and done[index] <= edge:
            if isinstance(result, Insertion):
                stage[index] = None
                moved = True
            elif queued < TRANSFER_ENTRIES:
                stage[index] = None
                self.queue.append(result)
                moved = True
        moved |= self._advance(edge, before)

        # Age at which the tree first offers the shot to the cache
        offered = self.queue[0] if self.queue else stage[index]
        if isinstance(offered, Flight) and offered.tree_age is None:
            if self.queue or done[index] <= edge + 1:
                offered.tree_age = edge - offered.accepted

        # Op register into the tree's entry stage, which takes an op only when empty in the last cycle
        index = at["write"]
        if before[at["level0"]] is None and stage[at["level0"]] is None and stage[index] is not None:
            if done[index] is not None and done[index] <= edge:
                token = stage[index]
                stage[index] = None
                self._enter(at["level0"], token, edge)
                moved = True

        # A piece read back from the window, or the next shot, takes the op register when empty in the last cycle
        if self.fetching is not None and self.fetching[1] == edge:
            stage[index] = self.fetching[0]
            done[index] = edge + 1
            self.fetching = None
            moved = True
        elif self.fetching is None and stage[index] is None:
            if before[index] is None or self.config.op_register_same_edge:
                moved |= self._step(at["allocate"], edge)

        # Shot register and rule check, same-edge hand-overs
        for index in (at["rule"], at["input"]):
            moved |= self._step(index, edge)
        return moved

    def _advance(self, edge, before):
        """End of a tree beat: every op moves down one level together, level 8 into the output stage"""
        at = self.at
        cycle = edge - 1
        busy = any(before[at[name]] is not None for name in TREE_STAGES)
        previous = self.phase
        advance = busy and previous != "read" and cycle >= self.beat_end
        if advance and before[at["transfer"]] is not None and self.stage[at["transfer"]] is not None:
            self.stats["tree_held"] += 1
            advance = False
        self.phase = "read" if advance else ("write" if previous == "read" else "extra")
        if not advance:
            return False

        # Output stage: complete once the last level-8 read is compared, two cycles after the read
        last_read = self.level8_read
        for name, below in (("level8", "transfer"), ("level7", "level8"), ("level6", "level7"),
                            ("level5", "level6"), ("level0", "level5")):
            token = self.stage[at[name]]
            if token is None:
                continue
            self.stage[at[name]] = None
            self._enter(at[below], token, edge)
            if below == "transfer":
                self.done[at[below]] = max(edge, last_read + 3) + 1 if last_read is not None else edge + 1
        self.level8_read = None
        return True

    def _tree_cycle(self, cycle):
        """Extra search reads of a beat, decided in its write slot, while every shot in the tree can wait"""
        if self.phase != "write":
            return
        at = self.at
        room = None
        for name, limit in HELD_LIMIT.items():
            token = self.stage[at[name]]
            if isinstance(token, Flight):
                spare = limit - (cycle - token.accepted)
                room = spare if room is None else min(room, spare)
        extra_cycles = 0
        for level in range(FLOP_LEVELS, LEVELS):
            token = self.stage[at["level%d" % level]]
            if token is None:
                continue
            extra = 0
            if isinstance(token, Flight) and token.searching_at(level):
                words = token.search.words[level]
                self.level_words[level][words] += 1
                need = max(0, words - 1)
                extra = max(0, min(need, room, self.config.search_deadline - (cycle - token.accepted)))
                if extra < need:
                    self._give_up(token, "search")
                self.level_extra[level][extra] += 1
            extra_cycles = max(extra_cycles, extra)

            # The path word is read in the read cycle, further words after the write slot
            if level == LEVELS - 1:
                reads = isinstance(token, Insertion) or token.stored or extra or token.searching_at(level)
                self.level8_read = (cycle + extra if extra else cycle - 1) if reads else None
        self.beat_end = cycle + extra_cycles

    def _move_certain(self, edge):
        """The shot in lookup is sure to leave at the next edge, which the cache knows a cycle ahead"""
        token = self.stage[self.at["test"]]
        if not isinstance(token, Flight) or self.stage[self.at["beats"]] is not None:
            return False
        if token.lookup_edge == edge:
            return token.miss_count == 0
        if token.misses or token.left_unread:
            return False
        return token.last_read is None or token.last_read + self.config.handover <= edge + 1

    def _issue_insertions(self, edge):
        # Cut pieces take a gap with no shot in the flop levels
        self._count_marks()
        if not self.insertions:
            return False
        if any(isinstance(self.stage[index], Flight) for index in self.flop_stages):
            return False
        if self.stage[self.at["level0"]] is not None:
            return False
        insertion = self.insertions.popleft()[1]
        self._enter(self.at["level0"], insertion, edge)
        self._count_marks()
        return True

    def _count_marks(self):
        while self.insertions and self.insertions[0][0] == "mark":
            entry = self.insertions.popleft()[1]
            self.cut_mark += 1
            if entry.mark != self.cut_mark:
                raise ModelMismatch("cut mark %d reached out of order, entry holds %d" % (self.cut_mark, entry.mark))

    def _enter(self, index, token, edge):
        config = self.config
        name = self.stages[index]
        self.stage[index] = token
        self.done[index] = edge + 1

        if name == "write":
            if isinstance(token, Flight) and not token.malformed:
                self.done[index] = None

        elif name == "level0":
            self._tree_operation(token)

        elif self.rtl and index in self.level_of_stage:
            # Beats move the levels together
            self.done[index] = None

        elif index in self.level_of_stage and self.level_of_stage[index] >= FLOP_LEVELS:
            level = self.level_of_stage[index]
            extra = 0
            if isinstance(token, Flight) and token.searching_at(level):
                words = token.search.words[level]
                self.level_words[level][words] += 1
                for read in range(1, words):
                    if edge + read - token.accepted > config.search_deadline:
                        self._give_up(token, "search")
                        break
                    extra += 1
                self.level_extra[level][extra] += 1
            self.done[index] = edge + 2 + extra

        elif name == "transfer":
            if isinstance(token, Insertion):
                self.tree.passed_level8(token.slot)
                return
            if not self.rtl:
                token.tree_age = edge - token.accepted
            self._name_candidates(token)

        elif name == "test":
            self._look_up(token, edge)

        elif name == "beats":
            found = len(token.found) if token.dose_checkable else 0
            if self.rtl:
                beats = max(1, math.ceil(found / config.lanes))
            else:
                beats = max(2, math.ceil(found / config.lanes))
            if beats > 2:
                self.stats["third_beats"] += 1
            self.done[index] = edge + beats

            # A shot handed over with its last read on its way waits here for the record
            if self.rtl and token.last_read is not None and token.last_read + READ_TO_BEAT > edge:
                self.done[index] += token.last_read + READ_TO_BEAT - edge

        elif name == "multiply":
            self.cache.release(token.sequence)

        elif name == "dose":
            self._start_dose(token, edge)

    def _give_up(self, flight, step):
        if not flight.late:
            flight.late = True
            flight.late_step = step
            self.stats["late_" + step] += 1
        flight.searching = False
        flight.misses.clear()

    # Tree
    def _tree_operation(self, token):
        if isinstance(token, Insertion):
            self.tree.insert(token.slot, token.box)
            self.stats["piece_insertions"] += 1
            return
        token.mark = self.cut_mark
        self.tree.shot_issued(token.shot.x)
        if token.malformed:
            return
        path = token.slot if token.stored else None
        token.search = self.tree.search(token.shot.box(), path)
        for level in range(LEVELS):
            self.level_live[level][token.search.live[level]] += 1
        if token.stored:
            self.tree.insert(token.slot, token.shot.box())

    def _name_candidates(self, token):
        # Inserted slots under the live level-8 nodes, never the shot's own
        if token.stored:
            self.tree.passed_level8(token.slot)
        if token.searching_at(LEVELS):
            token.candidates = self.tree.candidates(token.search.live_leaves, token.slot)
            self.stats["candidates"] += len(token.candidates)
            self.stats["searched"] += 1
        elif token.searching and token.search is not None:
            token.search_full = True

    # Neighbor cache
    def _look_up(self, token, edge):
        token.lookup_age = edge - token.accepted
        token.lookup_edge = edge
        self.lookup_ages[token.lookup_age] += 1

        # On the RTL's timeline a record read two cycles ago has not reached its entry when the cache compares
        unseen = {slot for cycle, slot in self.recent_reads if cycle >= edge - 2} if self.rtl else ()
        for slot in token.candidates:
            record = None if slot in unseen else self.cache.lookup(slot)
            self.stats["lookups"] += 1
            if record is None:
                token.misses.append(slot)
                continue
            self.stats["hits"] += 1
            if self._test(token, slot, record):
                self.cache.hold(slot, token.sequence)
        token.miss_count = len(token.misses)
        if token.misses:
            token.first_read = edge
            self.readers.append(token)
            self.done[self.at["test"]] = None

    def _test(self, flight, slot, record):
        box, dose, owner = record
        if owner >= flight.sequence:
            raise ModelMismatch("shot %d: candidate slot %d holds shot %d" % (flight.sequence, slot, owner))
        if rules.overlap(box, flight.shot.box()) is None:
            return False
        flight.found.append((slot, box, dose))
        return True

    def _leave_lookup(self, flight):
        # Give up beyond eight true neighbors
        if len(flight.found) > rules.MOST_NEIGHBORS and flight.dose_checkable:
            flight.cache_full = True
            self.stats["cache_full"] += 1

        # Install the shot's own record
        if not flight.stored:
            return
        if self.cache.fill(flight.slot, self.slot_record[flight.slot]):
            self.stats["installs"] += 1
        else:
            self.stats["installs_dropped"] += 1

    # Window port, in the order that port_order names
    def _cycle(self, cycle):
        if self.rtl:
            self._tree_cycle(cycle)
        order = self.config.port_order
        if order == "plan":
            self._write_cycle(cycle)
            self._store_request(cycle)
            self._store_cycle(cycle)
            self._read_cycle(cycle)
        else:
            # Cut pieces first, then a shot write either ahead of or behind the miss reads
            self._store_request(cycle)
            self._store_cycle(cycle)
            ahead = order == "released" or self._write_promoted()
            if ahead:
                self._write_cycle(cycle)
            self._read_cycle(cycle)
            if not ahead:
                self._write_cycle(cycle)
        if self.rtl:
            self._fetch_cycle(cycle)
        self._dose_wait(cycle)

    def _store_request(self, cycle):
        # Store request of a cut leaving the dose checker
        cutting = self.stage[self.at["refracture"]]
        if cutting is not None and cutting.entry is not None and not cutting.entry.known:
            self._start_store(cutting, cycle)

    def _write_promoted(self):
        # A shot write that has lost the port for the bound's cycles goes ahead of the miss reads
        bound = self.config.write_wait_bound
        token = self.stage[self.at["write"]]
        return bound is not None and isinstance(token, Flight) and token.lost_cycles >= bound

    def _fetch_cycle(self, cycle):
        """Read a queued piece back for its tree insertion in a port cycle that nothing else needs"""
        self._count_marks()
        if not self.insertions or self.fetching is not None or self.port_cycle == cycle:
            return
        if self.stage[self.at["allocate"]] is not None or self.stage[self.at["write"]] is not None:
            return
        self._take_port(cycle, "fetch")
        self.stats["piece_fetches"] += 1
        self.fetching = (self.insertions.popleft()[1], cycle + 3)
        self._count_marks()

    def _write_cycle(self, cycle):
        index = self.at["write"]
        token = self.stage[index]
        if not isinstance(token, Flight) or token.malformed or token.written:
            return
        if token.write_request is None:
            token.write_request = cycle
        slot = self._free_slot((token.shot.y >> 11) & (SLOTS - 1))
        if slot is None:
            token.written = True
            self.stats["window_full"] += 1
            self.done[index] = cycle + 1
        elif self._take_port(cycle, "shot"):
            self.stats["port_writes"] += 1
            self.write_waits[cycle - token.write_request] += 1
            token.written = True
            token.stored = True
            token.slot = slot
            self.slots[token.sequence] = slot
            self._allocate(slot, token.shot.box())
            self._write(slot, (token.shot.box(), token.shot.dose, token.sequence))
            self.stored_pieces.append((token.shot.box(), token.shot.dose, token.sequence))
            self.done[index] = cycle + 1
        elif self.port_user == "read" or self.config.write_wait_counts == "all":
            # Count toward the wait bound
            token.lost_cycles += 1

    def _start_store(self, flight, cycle):
        # Slots of the further pieces are given in the re-fracture cycle, the writes follow
        entry = flight.entry
        outcome = flight.outcome
        writes = deque([(flight.slot, outcome.pieces[0].box())])
        for piece in outcome.pieces[1:]:
            box = piece.box()
            slot = self._free_slot((piece.y >> 11) & (SLOTS - 1))
            if slot is None:
                outcome.reasons |= WINDOW_FULL
                outcome.stored_pieces.remove(box)
                self.stats["window_full_pieces"] += 1
                continue
            self._allocate(slot, box)
            entry.slots.append(slot)
            writes.append((slot, box))
        entry.pieces = [box for _, box in writes]
        entry.known = True
        self.stores.append(Store(flight, entry, writes, cycle + 1))

        # Later shots see the stored pieces, never the whole shot
        self.stored_pieces = [piece for piece in self.stored_pieces if piece[2] != flight.sequence]
        self.stored_pieces.extend((box, flight.shot.dose, flight.sequence) for box in entry.pieces)

    def _store_cycle(self, cycle):
        if not self.stores or self.stores[0].start > cycle:
            return

        # A shot write past its bound keeps a store that has not started from starting
        if not self.stores[0].started and self.config.write_wait_holds_stores and self._write_promoted():
            return
        if not self._take_port(cycle, "piece"):
            return
        self.stats["port_writes"] += 1
        store = self.stores[0]
        store.started = True
        slot, box = store.writes.popleft()
        self._write(slot, (box, store.flight.shot.dose, store.flight.sequence))
        if slot != store.flight.slot:
            self.insertions.append(("insert", Insertion(slot, box)))
        if not store.writes:
            self.stores.popleft()
            self.insertions.append(("mark", store.entry))

    def _read_cycle(self, cycle):
        # Data of the last cycle's read, after this cycle's writes to its slot
        if self.returning is not None:
            token, slot, record = self.returning
            self.returning = None
            if self.slot_record[slot] is not record:
                self.stats["reads_replaced"] += 1
            record = self.slot_record[slot]
            if not token.late and self._test(token, slot, record):
                self.cache.fill(slot, record)
                self.cache.hold(slot, token.sequence)

        # One read a cycle, oldest shot first
        while self.readers and not self.readers[0].misses:
            self.readers.popleft()
        if not self.readers:
            return
        token = self.readers[0]
        if cycle < token.first_read:
            return
        if self.rtl:
            self._read_rtl(token, cycle)
            return
        if cycle - token.accepted > self._read_limit(token, cycle):
            self._give_up(token, "read")
            self._reads_finished(token, cycle + 1)
            return
        if not self._take_port(cycle, "read"):
            token.held_by_write += 1
            self.stats["reads_held_by_write"] += 1
            return
        self._issue_read(token, cycle)
        if not token.misses:
            self._reads_finished(token, cycle + self.config.handover)

    def _issue_read(self, token, cycle):
        slot = token.misses.popleft()
        token.reads_done += 1
        self.stats["window_reads"] += 1
        token.last_read = cycle
        self.returning = (token, slot, self.slot_record[slot])
        self.recent_reads.append((cycle, slot))

    def _read_rtl(self, token, cycle):
        # Read while this cycle's limit allows, and give up in the last cycle in which a read may start
        if cycle - token.accepted <= self._read_limit(token, cycle):
            if self._take_port(cycle, "read"):
                self._issue_read(token, cycle)
                if not token.misses:
                    self._reads_finished(token, cycle + self.config.handover)
                    return
            else:
                token.held_by_write += 1
                self.stats["reads_held_by_write"] += 1
        if cycle + 1 - token.accepted > self._read_limit(token, cycle + 1):
            self._give_up(token, "read")
            token.left_unread = True
            self._reads_finished(token, cycle + 1)

    def _read_limit(self, token, cycle):
        """Last age at which a read may start in this cycle of the shot's lookup"""
        config = self.config
        if cycle is not None and cycle == token.lookup_edge and config.first_read_limit is not None:
            return config.first_read_limit
        if config.read_limits == "candidates":
            beats = math.ceil(len(token.candidates) / config.lanes)
            return LAST_READ_BASE - min(max(beats, 1), math.ceil(rules.MOST_NEIGHBORS / config.lanes))
        return config.read_deadline

    def _reads_finished(self, token, ready):
        index = self.at["test"]
        if self.stage[index] is token and self.done[index] is None:
            handover = self.config.handover
            self.done[index] = max(ready, token.last_read + handover if token.last_read is not None else ready)

    # Dose check and its correction table
    def _needed_entries(self, flight):
        box = flight.shot.box()
        return [entry for entry in self.entries
                if entry.mark > flight.mark and rules.overlap(entry.box, box) is not None]

    def _start_dose(self, token, edge):
        index = self.at["dose"]
        token.waiting = False
        if not token.dose_checkable:
            self.done[index] = edge + 1
            return
        needed = self._needed_entries(token)
        if not all(entry.known for entry in needed):
            token.waiting = True
            self.done[index] = None
            self.stats["slot_waits"] += 1
            return
        work = sum(len(entry.pieces) for entry in needed)
        corrections = 0
        for step in range(work):
            if edge + step - token.accepted > self.config.correction_deadline:
                self._give_up(token, "correction")
                break
            corrections += 1
        self.stats["corrections"] += corrections
        self.done[index] = edge + corrections + 1
        if self.rtl and corrections:
            self.done[index] += CORRECTION_MERGE

    def _dose_wait(self, cycle):
        # A shot that needs slots not yet given waits for them
        token = self.stage[self.at["dose"]]
        if token is None or not token.waiting:
            return
        if cycle + 1 - token.accepted > self.config.correction_deadline:
            self._give_up(token, "correction")
            token.waiting = False
            self.done[self.at["dose"]] = cycle + 1
        elif all(entry.known for entry in self._needed_entries(token)):
            self._start_dose(token, cycle + 1)

    def _corrected_pairs(self, flight):
        """Pairs that the dose checker sees: found pairs less those of needed entries, plus their pieces"""
        needed = self._needed_entries(flight)
        dropped = {slot for entry in needed for slot in entry.slots}
        pairs = [(box, dose) for slot, box, dose in flight.found if slot not in dropped]
        for entry in needed:
            for box in entry.pieces:
                if rules.overlap(box, flight.shot.box()) is not None:
                    pairs.append((box, entry.flight.shot.dose))
        return pairs

    def _retire_entries(self, leaving=None):
        # An entry stays while a shot with a lower mark is before or in the dose checker
        marks = [token.mark if token.mark is not None else self.cut_mark
                 for token in self.stage[:self.at["dose"] + 1] + list(self.queue)
                 if isinstance(token, Flight) and token is not leaving]
        self.entries = [entry for entry in self.entries if any(mark < entry.mark for mark in marks)]

    def _decide(self, flight):
        shot = flight.shot
        if not flight.malformed:
            self.stored_pieces = [piece for piece in self.stored_pieces if piece[0][0] + piece[0][2] > shot.x]
        earlier = [(box, dose) for box, dose, owner in self.stored_pieces if owner < flight.sequence]
        expected = sorted(pair for pair in earlier if rules.overlap(pair[0], shot.box()) is not None)

        # The block's own pairs and neighbor count, after correction
        if flight.dose_checkable:
            pairs = sorted(self._corrected_pairs(flight))
            if pairs != expected:
                raise ModelMismatch("shot %d: search and correction give %s, rules give %s"
                                    % (flight.sequence, pairs, expected))
            flight.crowded = len(pairs) > rules.MOST_NEIGHBORS
        elif flight.cache_full and not flight.late:
            count = len(self._corrected_pairs(flight))
            if count <= rules.MOST_NEIGHBORS:
                raise ModelMismatch("shot %d: the cache gives up at %d neighbors, %d remain after correction"
                                    % (flight.sequence, len(flight.found), count))

        outcome = rules.decide(
            flight.sequence, shot, flight.limits, earlier,
            window_stored=flight.stored, late=flight.late,
            search_full=flight.search_full or flight.cache_full,
        )
        block_neighbors = flight.search_full or flight.cache_full or flight.crowded
        if not flight.late and not flight.malformed and bool(outcome.reasons & NEIGHBORS) != block_neighbors:
            raise ModelMismatch("shot %d: NEIGHBORS differs between the block and the rules" % flight.sequence)
        flight.outcome = outcome
        self.outcomes[flight.sequence] = outcome

        # A cut of a stored shot takes a table entry at once
        if outcome.cut and flight.stored:
            self._retire_entries(leaving=flight)
            if len(self.entries) >= self.config.correction_entries:
                raise ModelMismatch("shot %d: the correction table is full" % flight.sequence)
            self.marks_given += 1
            flight.entry = CutEntry(flight, self.marks_given)
            self.entries.append(flight.entry)

    def _leave_refracture(self, flight, edge):
        outcome = flight.outcome
        first, rest = outcome.records()
        self.first_schedule[edge + 1] = first
        for record in rest:
            self.deferred.append((edge + 2, record))
        violation = outcome.violation()
        if violation is not None:
            self.violations.append(violation)
        if flight.late:
            self.late_shots.append({
                "sequence": flight.sequence, "step": flight.late_step, "tree_age": flight.tree_age,
                "lookup_age": flight.lookup_age, "candidates": len(flight.candidates),
                "misses": flight.miss_count, "reads": flight.reads_done, "held_by_write": flight.held_by_write,
                "read_limit": self._read_limit(flight, None),
                "first_read_limit": self._read_limit(flight, flight.lookup_edge),
            })
        self.in_flight.popleft()

    def _describe(self):
        parts = []
        for index, token in enumerate(self.stage):
            if token is not None:
                label = "piece" if isinstance(token, Insertion) else str(token.sequence)
                parts.append("%s=%s" % (self.stages[index], label))
        if self.queue:
            parts.append("queue=%s" % ",".join(str(token.sequence) for token in self.queue))
        parts.append("table entries %d" % len(self.entries))
        return ", ".join(parts)

    def _result(self, shots, edge):
        stats = self.stats
        stats["lanes"] = self.config.lanes
        stats["shots"] = len(shots)
        stats["most_entries"] = self.most_entries
        stats["most_front"] = self.most_front
        stats["live_mean"] = sum(self.live_samples) / len(self.live_samples) if self.live_samples else 0
        stats["live_max"] = max(self.live_samples, default=0)
        result = Result(self.outcomes, self.first_records, self.deferred_records, self.link,
                        self.violations, self.accepted, self.latency, self.slots, edge)
        result.stats = dict(stats)
        result.stats["blocked"] = dict(self.blocked)
        result.stats["level_words"] = [dict(counter) for counter in self.level_words]
        result.stats["level_live"] = [dict(counter) for counter in self.level_live]
        result.stats["level_extra"] = [dict(counter) for counter in self.level_extra]
        result.stats["lookup_ages"] = dict(self.lookup_ages)
        result.stats["late_shots"] = list(self.late_shots)
        result.stats["write_waits"] = dict(self.write_waits)
        return result


def run(shots, limits=None, lanes=4, updates=None, gaps=None, test_mode=False, **settings):
    """Run the shots through a block with LANES lanes"""
    return Block(Config(lanes=lanes, **settings)).run(shots, limits, updates, gaps, test_mode)
