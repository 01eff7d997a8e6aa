"""Transaction model of Aquifer-DCF with a cycle count"""

import math
from collections import Counter, deque
from dataclasses import dataclass, field

import rules
from cache import NeighborCache
from records import WINDOW_FULL, Limits
from tree import FLOP_LEVELS, LEVELS, SLOTS, IntervalTree, leaf_slots

STAGES = (
    "input", "rule", "allocate", "write",
    "level0", "level1", "level2", "level3", "level4",
    "level5", "level6", "level7", "level8",
    "transfer", "arrival", "test", "beats", "multiply", "dose", "refracture",
)
STAGE = {name: index for index, name in enumerate(STAGES)}
LEVEL_OF_STAGE = {STAGE["level%d" % level]: level for level in range(LEVELS)}
NOMINAL_EXIT = dict(zip(STAGES, (1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 13, 15, 17, 18, 19, 20, 22, 23, 24, 25)))
NOMINAL_LATENCY = 26
LATENCY_BOUND = 36
SCAN_GROUPS = 16
SLOTS_PER_SCAN = SLOTS // SCAN_GROUPS


@dataclass
class Config:
    """Sizes and deadlines of the planned block"""
    lanes: int = 4
    correction_entries: int = 4
    most_in_flight: int = 20
    search_deadline: int = 19
    read_deadline: int = 29
    correction_deadline: int = 31
    deferred_capacity: int = 260
    flop_levels: int = FLOP_LEVELS
    tag_shift: int = 12
    tag_bits: int = 8
    front_limit: int = None
    early_records: bool = False
    hold_for_pieces: bool = False
    pieces_yield: bool = False
    slack_rule: bool = False
    stall_limit: int = 2000


class ModelStall(RuntimeError):
    """No stage moved for stall_limit cycles"""


class ModelMismatch(AssertionError):
    """The planned search and correction disagree with the rules"""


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
        self.late_step = None
        self.search_full = False
        self.candidates = []
        self.misses = deque()
        self.first_read = None
        self.last_read = None
        self.found = []
        self.outcome = None
        self.entry = None
        self.store_writes = None
        self.store_start = None
        self.stage_index = None
        self.piece_slots = {}

    def searching_at(self, level):
        if not self.searching or self.search is None:
            return False
        return self.search.full_level is None or level < self.search.full_level

    @property
    def dose_checkable(self):
        return not (self.late or self.search_full or self.malformed)


class Insertion:
    """Tree pass of a further piece of a cut"""

    def __init__(self, slot, box):
        self.slot = slot
        self.box = box


class CutEntry:
    """Entry of the dose checker's correction table"""

    def __init__(self, flight):
        self.flight = flight
        self.slots = [flight.slot]
        self.pieces = []
        self.mark = None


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

    def run(self, shots, limits=None, updates=None):
        """Feed the shots in order, each as soon as in_ready allows, and collect what leaves"""
        self._reset(len(shots))
        limits = limits or Limits()
        updates = updates or {}
        next_index = 0
        last_accept = None
        last_x = None
        edge = 0
        quiet = 0

        while True:
            moved = self._link(edge)
            moved |= self._move(edge)

            # Input
            if next_index < len(shots):
                shot = shots[next_index]
                new_field = last_x is not None and shot.x < last_x
                reason = self._input_blocked(edge, last_accept, next_index in updates or new_field)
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
            elif next_index < len(shots):
                self.sweep = shots[next_index].x

            # Cycle after the edge
            self._cycle(edge)
            self._expire(edge)
            self.most_entries = max(self.most_entries, len(self.entries))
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
        self.tree = IntervalTree(self.config.flop_levels)
        self.cache = NeighborCache()
        self._clear_window()
        self.stage = [None] * len(STAGES)
        self.done = [None] * len(STAGES)
        self.insertions = deque()
        self.stores = deque()
        self.readers = deque()
        self.entries = []
        self.cut_mark = 0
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

    def _clear_window(self):
        self.valid = [False] * SLOTS
        self.tag = [0] * SLOTS
        self.slot_record = [None] * SLOTS
        self.live_count = 0
        self.tree.clear()
        self.stored_pieces = []

    def _idle(self):
        if self.in_flight or self.first_schedule or self.deferred or self.insertions or self.stores:
            return False
        return all(token is None for token in self.stage)

    def _input_blocked(self, edge, last_accept, drain):
        config = self.config
        if last_accept is None and edge < 1:
            return "turn"
        if last_accept is not None and edge < last_accept + 2:
            return "turn"
        if self.stage[0] is not None:
            return "pipeline"
        if len(self.entries) >= config.correction_entries:
            return "table"
        if len(self.in_flight) >= config.most_in_flight:
            return "in_flight"
        if config.hold_for_pieces and (self.stores or self.insertions or self._pieces_in_front()):
            return "pieces"
        if config.front_limit is not None:
            front = sum(1 for token in self.stage[:STAGE["test"]] if isinstance(token, Flight))
            if front >= config.front_limit:
                return "front"
        if len(self.deferred) + 3 * (len(self.in_flight) + 1) > config.deferred_capacity:
            return "deferred"
        if drain and (self.in_flight or self.stores or self.insertions or any(self.stage[index] for index in LEVEL_OF_STAGE)):
            return "drain"
        return None

    def _pieces_in_front(self):
        return any(isinstance(token, Insertion) for token in self.stage[STAGE["level0"]:STAGE["level5"]])

    # Window
    def _free_slot(self, home):
        for step in range(SLOTS):
            slot = (home + step) % SLOTS
            if not self.valid[slot]:
                return slot
        return None

    def _allocate(self, slot, box):
        self.valid[slot] = True
        self.tag[slot] = (((box[0] + box[2] - 1) & 0xFFFFF) >> self.config.tag_shift) & ((1 << self.config.tag_bits) - 1)
        self.tree.slot_taken(slot)
        self.live_count += 1

    def _write(self, slot, record):
        # Every window write refreshes or takes a cache entry
        self.slot_record[slot] = record
        self.cache.fill(slot, record)

    def _expire(self, cycle):
        config = self.config
        mask = (1 << config.tag_bits) - 1
        column = (self.sweep >> config.tag_shift) & mask
        wraps = config.tag_shift + config.tag_bits < 20
        group = cycle % SCAN_GROUPS
        for slot in range(group * SLOTS_PER_SCAN, (group + 1) * SLOTS_PER_SCAN):
            if not self.valid[slot]:
                continue
            if wraps:
                # Tags that do not reach bit 19 compare modulo their range
                behind = 0 < ((column - self.tag[slot]) & mask) <= mask >> 1
            else:
                behind = self.tag[slot] < column
            if behind:
                self.valid[slot] = False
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
            if index == STAGE["write"]:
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
                self.stage[index] = None
                moved = True
                continue
            if self.stage[index + 1] is not None:
                continue
            if name == "dose":
                if self._store_pending_for(token):
                    continue
                self._decide(token)
            self.stage[index] = None
            self._enter(index + 1, token, edge)
            moved = True
        return moved

    def _issue_insertions(self, edge):
        # Cut pieces enter the tree ahead of the next shot
        self._count_marks()
        level0 = STAGE["level0"]
        if self.stage[level0] is not None or not self.insertions:
            return False
        if self.config.pieces_yield and any(isinstance(token, Flight) for token in self.stage[:STAGE["level5"]]):
            return False
        insertion = self.insertions.popleft()[1]
        self._enter(level0, insertion, edge)
        self._count_marks()
        return True

    def _count_marks(self):
        while self.insertions and self.insertions[0][0] == "mark":
            entry = self.insertions.popleft()[1]
            self.cut_mark += 1
            entry.mark = self.cut_mark

    def _enter(self, index, token, edge):
        config = self.config
        name = STAGES[index]
        self.stage[index] = token
        self.done[index] = edge + 1
        token.stage_index = index

        if name == "write":
            if not token.malformed:
                self.done[index] = None

        elif name == "level0":
            self._tree_operation(token)

        elif index in LEVEL_OF_STAGE and LEVEL_OF_STAGE[index] >= config.flop_levels:
            level = LEVEL_OF_STAGE[index]
            extra = 0
            if isinstance(token, Flight) and token.searching_at(level):
                words = token.search.words[level]
                self.level_words[level][words] += 1
                spare = self._younger_slack(token, edge)
                for read in range(1, words):
                    if edge + read - token.accepted > config.search_deadline or read > spare:
                        self._give_up(token, "search")
                        break
                    extra += 1
                self.level_extra[level][extra] += 1
            self.done[index] = edge + 2 + extra

        elif name == "transfer":
            if token.searching_at(LEVELS):
                self._look_up(token, edge)
            elif token.searching and token.search is not None:
                token.search_full = True

        elif name == "test":
            if token.misses:
                self.done[index] = None
            elif token.last_read is not None:
                self.done[index] = max(edge + 1, token.last_read + 2)

        elif name == "beats":
            found = len(token.found) if token.dose_checkable else 0
            beats = max(2, math.ceil(min(found, rules.MOST_NEIGHBORS) / config.lanes))
            if beats > 2 and self._younger_slack(token, edge) < beats - 2:
                self._give_up(token, "beat")
                beats = 2
            if beats > 2:
                self.stats["third_beats"] += 1
            self.done[index] = edge + beats

        elif name == "multiply":
            self.cache.release(token.sequence)

        elif name == "dose":
            work = 0
            if token.dose_checkable:
                for entry in self._needed_entries(token, include_pending=True):
                    if rules.overlap(entry.flight.shot.box(), token.shot.box()) is not None:
                        work += len(entry.flight.outcome.pieces)
            corrections = 0
            spare = self._younger_slack(token, edge)
            for cycle in range(work):
                if edge + cycle - token.accepted > config.correction_deadline or cycle >= spare:
                    self._give_up(token, "correction")
                    break
                corrections += 1
            self.stats["corrections"] += corrections
            self.done[index] = edge + corrections + 1

        elif name == "refracture":
            if token.outcome.cut and token.stored:
                token.store_writes = deque(range(len(token.outcome.pieces)))
                self.done[index] = None

    def _younger_slack(self, flight, cycle):
        """Cycles that a hold of this shot may cost the shots behind it"""
        if not self.config.slack_rule:
            return LATENCY_BOUND
        slack = LATENCY_BOUND
        for other in self.in_flight:
            if other.sequence <= flight.sequence or other.stage_index is None:
                continue
            index = other.stage_index
            leaves = max(cycle + 1, self.done[index] if self.done[index] is not None else cycle + 1)
            finish = leaves - other.accepted + NOMINAL_LATENCY - NOMINAL_EXIT[STAGES[index]]
            slack = min(slack, LATENCY_BOUND - finish)
        return slack

    def _store_pending_for(self, flight):
        # A shot is decided only after the stores of cuts that it overlaps
        box = flight.shot.box()
        return any(rules.overlap(store.shot.box(), box) is not None for store in self.stores)

    def _needed_entries(self, flight, include_pending=False):
        entries = [entry for entry in self.entries if entry.mark is None or entry.mark > flight.mark]
        ahead = self.stage[STAGE["refracture"]]
        if include_pending and ahead is not None and ahead.store_writes is not None and ahead.entry is None:
            entries.append(CutEntry(ahead))
        return entries

    def _give_up(self, flight, step):
        if not flight.late:
            flight.late = True
            flight.late_step = step
            self.stats["late_" + step] += 1
        flight.searching = False
        flight.misses.clear()

    def _tree_operation(self, token):
        if isinstance(token, Insertion):
            self.tree.insert(token.slot, token.box)
            self.stats["piece_insertions"] += 1
            return
        token.mark = self.cut_mark
        if token.malformed:
            return
        path = token.slot if token.stored else None
        token.search = self.tree.search(token.shot.box(), path)
        for level in range(LEVELS):
            self.level_live[level][token.search.live[level]] += 1
        if token.stored:
            self.tree.insert(token.slot, token.shot.box())

    def _test(self, flight, slot, record):
        box, dose, owner = record
        if owner >= flight.sequence:
            self.stats["later_candidates"] += 1
            if rules.overlap(box, flight.shot.box()) is not None:
                self.stats["later_overlaps"] += 1
            return
        if rules.overlap(box, flight.shot.box()) is None:
            return
        flight.found.append((slot, box, dose))
        self.cache.hold(slot, flight.sequence)

    # Work inside the cycle that follows an edge
    def _cycle(self, cycle):
        # Background stores yield the window port to new shots
        if self.config.early_records:
            self._write_cycle(cycle)
            self._store_cycle(cycle)
        else:
            self._store_cycle(cycle)
            self._write_cycle(cycle)
        self._read_cycle(cycle)

    def _store_cycle(self, cycle):
        # A decided cut takes a table entry first
        index = STAGE["refracture"]
        token = self.stage[index]
        if token is not None and token.store_writes is not None and token.entry is None:
            if len(self.entries) < self.config.correction_entries:
                token.entry = CutEntry(token)
                self.entries.append(token.entry)
                token.store_start = cycle + 1
                if self.config.early_records:
                    self._allocate_pieces(token)
                    self.done[index] = cycle + 1
                self.stores.append(token)
            else:
                self.stats["table_waits"] += 1

        # Cut stores go first on the window port, one piece a cycle
        if not self.stores or self.stores[0].store_start > cycle or not self._take_port(cycle):
            return
        flight = self.stores[0]
        self._store_piece(flight, flight.store_writes.popleft())
        if flight.store_writes:
            return
        self.stores.popleft()
        self.insertions.append(("mark", flight.entry))
        self.stored_pieces = [piece for piece in self.stored_pieces if piece[2] != flight.sequence]
        self.stored_pieces.extend((box, flight.shot.dose, flight.sequence) for box in flight.outcome.stored_pieces)
        if self.stage[index] is flight:
            self.done[index] = cycle + 1

    def _write_cycle(self, cycle):
        # Window write of a new shot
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
            token.written = True
            token.stored = True
            token.slot = slot
            self.slots[token.sequence] = slot
            self._allocate(slot, token.shot.box())
            self._write(slot, (token.shot.box(), token.shot.dose, token.sequence))
            self.stored_pieces.append((token.shot.box(), token.shot.dose, token.sequence))
            self.done[index] = cycle + 1

    def _read_cycle(self, cycle):
        # Window reads of cache misses in the free port cycles, oldest shot first
        while self.readers and not self.readers[0].misses:
            self.readers.popleft()
        if not self.readers:
            return
        token = self.readers[0]
        if cycle < token.first_read:
            return
        stalls = token.stage_index == STAGE["test"]
        if cycle - token.accepted > self.config.read_deadline or (stalls and self._younger_slack(token, cycle) < 1):
            self._give_up(token, "read")
            self._reads_finished(token, cycle + 1)
            return
        if not self._take_port(cycle):
            return
        slot = token.misses.popleft()
        self.stats["window_reads"] += 1
        token.last_read = cycle
        record = self.slot_record[slot]
        box, _, owner = record
        if owner < token.sequence and rules.overlap(box, token.shot.box()) is not None:
            self.cache.fill(slot, record)
        self._test(token, slot, record)
        if not token.misses:
            self._reads_finished(token, cycle + 2)

    def _reads_finished(self, token, ready):
        index = STAGE["test"]
        if self.stage[index] is token and self.done[index] is None:
            self.done[index] = max(ready, token.last_read + 2 if token.last_read is not None else ready)

    def _look_up(self, token, edge):
        # Candidates named by level 8, looked up in the cache at once
        slots = leaf_slots(token.search.live_leaves)
        token.candidates = [slot for slot in slots if self.valid[slot] and slot != token.slot]
        self.stats["candidates"] += len(token.candidates)
        self.stats["searched"] += 1
        for slot in token.candidates:
            record = self.cache.lookup(slot)
            self.stats["lookups"] += 1
            if record is None:
                token.misses.append(slot)
                continue
            self.stats["hits"] += 1
            self._test(token, slot, record)
        if token.misses:
            token.first_read = edge + 1
            self.readers.append(token)

    def _allocate_pieces(self, flight):
        """Give each further piece a slot when the cut is decided"""
        outcome = flight.outcome
        flight.piece_slots = {0: flight.slot}
        for number, piece in enumerate(outcome.pieces[1:], start=1):
            slot = self._free_slot((piece.y >> 11) & (SLOTS - 1))
            if slot is None:
                self._piece_refused(flight, number)
                continue
            self._allocate(slot, piece.box())
            flight.piece_slots[number] = slot
            flight.entry.slots.append(slot)
        flight.store_writes = deque(sorted(flight.piece_slots))

    def _piece_refused(self, flight, number):
        outcome = flight.outcome
        outcome.reasons |= WINDOW_FULL
        outcome.stored_pieces.remove(outcome.pieces[number].box())
        self.stats["window_full_pieces"] += 1

    def _store_piece(self, flight, number):
        box = flight.outcome.pieces[number].box()
        entry = flight.entry
        record = (box, flight.shot.dose, flight.sequence)
        if number == 0:
            slot = flight.slot
        elif self.config.early_records:
            slot = flight.piece_slots[number]
        else:
            slot = self._free_slot((box[1] >> 11) & (SLOTS - 1))
            if slot is None:
                self._piece_refused(flight, number)
                return
            self._allocate(slot, box)
            entry.slots.append(slot)
        self._write(slot, record)
        entry.pieces.append(box)
        if number > 0:
            self.insertions.append(("insert", Insertion(slot, box)))

    # Dose check, re-fracture and records
    def _decide(self, flight):
        # Entries that no later shot needs leave the table
        if flight.mark is not None:
            self.entries = [entry for entry in self.entries if entry.mark is None or entry.mark > flight.mark]

        shot = flight.shot
        if not flight.malformed:
            self.stored_pieces = [piece for piece in self.stored_pieces if piece[0][0] + piece[0][2] > shot.x]
        earlier = [(box, dose) for box, dose, owner in self.stored_pieces if owner < flight.sequence]
        outcome = rules.decide(
            flight.sequence, shot, flight.limits, earlier,
            window_stored=flight.stored, late=flight.late, search_full=flight.search_full,
        )
        flight.outcome = outcome
        self.outcomes[flight.sequence] = outcome
        if outcome.checked:
            self._check_search(flight, earlier)

    def _check_search(self, flight, earlier):
        """Compare the pairs that the search and the correction table give with the rules"""
        expected = sorted(pair for pair in earlier if rules.overlap(pair[0], flight.shot.box()) is not None)
        corrected = self._needed_entries(flight)
        dropped = {slot for entry in corrected for slot in entry.slots}
        found = [(box, dose) for slot, box, dose in flight.found if slot not in dropped]
        for entry in corrected:
            for box in entry.pieces:
                if rules.overlap(box, flight.shot.box()) is not None:
                    found.append((box, entry.flight.shot.dose))
        if sorted(found) != expected:
            raise ModelMismatch("shot %d: search and correction give %s, rules give %s"
                                % (flight.sequence, sorted(found), expected))

    def _leave_refracture(self, flight, edge):
        outcome = flight.outcome
        first, rest = outcome.records()
        self.first_schedule[edge + 1] = first
        for record in rest:
            self.deferred.append((edge + 2, record))
        violation = outcome.violation()
        if violation is not None:
            self.violations.append(violation)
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
        stats["live_mean"] = sum(self.live_samples) / len(self.live_samples) if self.live_samples else 0
        stats["live_max"] = max(self.live_samples, default=0)
        result = Result(self.outcomes, self.first_records, self.deferred_records, self.link,
                        self.violations, self.accepted, self.latency, self.slots, edge)
        result.stats = dict(stats)
        result.stats["blocked"] = dict(self.blocked)
        result.stats["level_words"] = [dict(counter) for counter in self.level_words]
        result.stats["level_live"] = [dict(counter) for counter in self.level_live]
        result.stats["level_extra"] = [dict(counter) for counter in self.level_extra]
        return result


def run(shots, limits=None, lanes=4, updates=None, **settings):
    """Run the shots through a block with LANES lanes"""
    return Block(Config(lanes=lanes, **settings)).run(shots, limits, updates)
