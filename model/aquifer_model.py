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
STAGE = {name: index for index, name in enumerate(STAGES)}
LEVEL_OF_STAGE = {STAGE["level%d" % level]: level for level in range(LEVELS)}
FLOP_STAGES = range(STAGE["level0"], STAGE["level%d" % FLOP_LEVELS])
SCAN_GROUPS = 16
SLOTS_PER_SCAN = SLOTS // SCAN_GROUPS
TAG_SHIFT = 10
READ_DEADLINE = {3: 26, 4: 27}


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

    @property
    def read_deadline(self):
        return READ_DEADLINE[self.lanes]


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
            moved |= self._move(edge)

            # Input, offered after the idle cycles that follow the last acceptance and looked at for a cycle
            offered = next_index < len(shots)
            looked = True
            if offered and gaps.get(next_index):
                offer = (last_accept if last_accept is not None else -1) + gaps[next_index] + 1
                offered = edge >= offer
                looked = edge > offer
            if offered:
                shot = shots[next_index]
                new_field = last_x is not None and shot.x < last_x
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

            # Sweep
            if self.in_flight:
                self.sweep = self.in_flight[0].shot.x
            elif offered:
                self.sweep = shots[next_index].x

            # Cycle after the edge
            self._cycle(edge)
            self._expire(edge)
            self._retire_entries()
            self.most_entries = max(self.most_entries, len(self.entries))
            self.most_front = max(self.most_front, self._front_count())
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
        self.stage = [None] * len(STAGES)
        self.done = [None] * len(STAGES)
        self.insertions = deque()
        self.stores = deque()
        self.readers = deque()
        self.returning = None
        self.entries = []
        self.cut_mark = 0
        self.marks_given = 0
        self.sweep = 0
        self.port_cycle = -1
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

    def _clear_window(self):
        self.valid = [False] * SLOTS
        self.draining = [False] * SLOTS
        self.tag = [0] * SLOTS
        self.slot_record = [None] * SLOTS
        self.live_count = 0
        self.tree.clear()
        self.stored_pieces = []

    def _idle(self):
        if self.in_flight or self.first_schedule or self.deferred or self.insertions or self.stores:
            return False
        return self.returning is None and all(token is None for token in self.stage)

    def _front_count(self):
        # Shots between acceptance and the end of their lookup
        return sum(1 for token in self.stage[:STAGE["beats"]] if isinstance(token, Flight))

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
        if drain and (self.in_flight or self.stores or self.insertions or any(self.stage[index] for index in LEVEL_OF_STAGE)):
            return "drain"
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
        column = self.sweep >> TAG_SHIFT
        group = cycle % SCAN_GROUPS
        for slot in range(group * SLOTS_PER_SCAN, (group + 1) * SLOTS_PER_SCAN):
            if self.draining[slot]:
                self.draining[slot] = False
            elif self.valid[slot] and self.tag[slot] < column:
                self.valid[slot] = False
                self.draining[slot] = True
                self.tree.slot_freed(slot)
                self.live_count -= 1

    def _take_port(self, cycle):
        if self.port_cycle == cycle:
            return False
        self.port_cycle = cycle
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
        for index in range(len(STAGES) - 1, -1, -1):
            if index == STAGE["allocate"]:
                moved |= self._issue_insertions(edge)
            token = self.stage[index]
            if token is None or self.done[index] is None or self.done[index] > edge:
                continue
            name = STAGES[index]
            if name == "refracture":
                self._leave_refracture(token, edge)
                self.stage[index] = None
                moved = True
                continue
            if name == "level8" and isinstance(token, Insertion):
                self.tree.passed_level8(token.slot)
                self.stage[index] = None
                moved = True
                continue
            if self.stage[index + 1] is not None:
                continue
            if name == "test":
                self._leave_lookup(token)
            if name == "dose":
                self._decide(token)
            self.stage[index] = None
            self._enter(index + 1, token, edge)
            moved = True
        return moved

    def _issue_insertions(self, edge):
        # Cut pieces take a gap with no shot in the flop levels
        self._count_marks()
        if not self.insertions:
            return False
        if any(isinstance(self.stage[index], Flight) for index in FLOP_STAGES):
            return False
        if self.stage[STAGE["level0"]] is not None:
            return False
        insertion = self.insertions.popleft()[1]
        self._enter(STAGE["level0"], insertion, edge)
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
        name = STAGES[index]
        self.stage[index] = token
        self.done[index] = edge + 1

        if name == "write":
            if not token.malformed:
                self.done[index] = None

        elif name == "level0":
            self._tree_operation(token)

        elif index in LEVEL_OF_STAGE and LEVEL_OF_STAGE[index] >= FLOP_LEVELS:
            level = LEVEL_OF_STAGE[index]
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
            if isinstance(token, Flight):
                token.tree_age = edge - token.accepted
            self._name_candidates(token)

        elif name == "test":
            self._look_up(token, edge)

        elif name == "beats":
            found = len(token.found) if token.dose_checkable else 0
            beats = max(2, math.ceil(found / config.lanes))
            if beats > 2:
                self.stats["third_beats"] += 1
            self.done[index] = edge + beats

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
        self.lookup_ages[token.lookup_age] += 1
        for slot in token.candidates:
            record = self.cache.lookup(slot)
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
            self.done[STAGE["test"]] = None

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

    # Window port: new shot write, then cut pieces, then miss reads
    def _cycle(self, cycle):
        self._write_cycle(cycle)

        # Store request of a cut leaving the dose checker
        cutting = self.stage[STAGE["refracture"]]
        if cutting is not None and cutting.entry is not None and not cutting.entry.known:
            self._start_store(cutting, cycle)
        self._store_cycle(cycle)
        self._read_cycle(cycle)
        self._dose_wait(cycle)

    def _write_cycle(self, cycle):
        index = STAGE["write"]
        token = self.stage[index]
        if token is None or token.malformed or token.written:
            return
        slot = self._free_slot((token.shot.y >> 11) & (SLOTS - 1))
        if slot is None:
            token.written = True
            self.stats["window_full"] += 1
            self.done[index] = cycle + 1
        elif self._take_port(cycle):
            self.stats["port_writes"] += 1
            token.written = True
            token.stored = True
            token.slot = slot
            self.slots[token.sequence] = slot
            self._allocate(slot, token.shot.box())
            self._write(slot, (token.shot.box(), token.shot.dose, token.sequence))
            self.stored_pieces.append((token.shot.box(), token.shot.dose, token.sequence))
            self.done[index] = cycle + 1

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
        if not self.stores or self.stores[0].start > cycle or not self._take_port(cycle):
            return
        self.stats["port_writes"] += 1
        store = self.stores[0]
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
        if cycle - token.accepted > self.config.read_deadline:
            self._give_up(token, "read")
            self._reads_finished(token, cycle + 1)
            return
        if not self._take_port(cycle):
            token.held_by_write += 1
            self.stats["reads_held_by_write"] += 1
            return
        slot = token.misses.popleft()
        token.reads_done += 1
        self.stats["window_reads"] += 1
        token.last_read = cycle
        self.returning = (token, slot, self.slot_record[slot])
        if not token.misses:
            self._reads_finished(token, cycle + 2)

    def _reads_finished(self, token, ready):
        index = STAGE["test"]
        if self.stage[index] is token and self.done[index] is None:
            self.done[index] = max(ready, token.last_read + 2 if token.last_read is not None else ready)

    # Dose check and its correction table
    def _needed_entries(self, flight):
        box = flight.shot.box()
        return [entry for entry in self.entries
                if entry.mark > flight.mark and rules.overlap(entry.box, box) is not None]

    def _start_dose(self, token, edge):
        index = STAGE["dose"]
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

    def _dose_wait(self, cycle):
        # A shot that needs slots not yet given waits for them
        token = self.stage[STAGE["dose"]]
        if token is None or not token.waiting:
            return
        if cycle + 1 - token.accepted > self.config.correction_deadline:
            self._give_up(token, "correction")
            token.waiting = False
            self.done[STAGE["dose"]] = cycle + 1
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
                 for token in self.stage[:STAGE["dose"] + 1]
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
            })
        self.in_flight.popleft()

    def _describe(self):
        parts = []
        for index, token in enumerate(self.stage):
            if token is not None:
                label = "piece" if isinstance(token, Insertion) else str(token.sequence)
                parts.append("%s=%s" % (STAGES[index], label))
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
        return result


def run(shots, limits=None, lanes=4, updates=None, gaps=None, test_mode=False, **settings):
    """Run the shots through a block with LANES lanes"""
    return Block(Config(lanes=lanes, **settings)).run(shots, limits, updates, gaps, test_mode)
