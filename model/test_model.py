"""Directed cases for the reference model"""

import atexit
import unittest

import directed
import tree
import workload
from aquifer_model import Block, Flight, ModelUnspecified, rtl_timeline, run
from records import (
    LATE, MALFORMED, NEIGHBORS, NOT_CHECKED, OVERDOSE, OVERSIZE, UNDERSIZE, WINDOW_FULL,
    Limits, Shot,
)

LATENCY_BOUND = 36
NOMINAL_LATENCY = 26
TALLY = {"passed": 0, "failed": 0, "listed": []}


def print_tally():
    if TALLY["listed"]:
        print("%d listed misses failed as expected: %s" % (len(TALLY["listed"]), ", ".join(TALLY["listed"])))
    print("%d passed, %d failed" % (TALLY["passed"], TALLY["failed"]))


atexit.register(print_tally)


class ModelCase(unittest.TestCase):
    """Counts each test once, whatever the runner, and keeps listed misses apart"""

    def run(self, result=None):
        if result is None:
            return super().run(result)
        before = self._counts(result)
        outcome = super().run(result)
        failures, errors, expected, unexpected = self._counts(result)
        if (failures, errors, unexpected) != (before[0], before[1], before[3]):
            TALLY["failed"] += 1
        elif expected != before[2]:
            TALLY["listed"].append(self._testMethodName)
        else:
            TALLY["passed"] += 1
        return outcome

    @staticmethod
    def _counts(result):
        return (len(result.failures), len(result.errors), len(result.expectedFailures),
                len(result.unexpectedSuccesses))

    def boxes(self, records):
        return [record.shot.box() for record in records]

    def deferred_of(self, result, sequence):
        return [record for record in result.deferred_records if record.sequence == sequence]


class ShotRules(ModelCase):
    def test_lone_shot(self):
        shot = Shot(1000, 2000, 300, 200, 0, 90, 2)
        result = run([shot])
        self.assertEqual([record.pack() for record in result.first_records], [shot.pack()])
        self.assertEqual(result.deferred_records, [])
        self.assertEqual(result.violations, [])
        self.assertEqual(result.latency, [NOMINAL_LATENCY])

    def test_cut_shapes(self):
        for name, (neighbor, expected) in directed.CUT_SHAPES.items():
            with self.subTest(shape=name):
                result = run(directed.cut_shape(neighbor))
                outcome = result.outcomes[1]
                self.assertTrue(outcome.cut)
                self.assertEqual([piece.box() for piece in outcome.pieces], expected)
                self.assertEqual(result.violations, [])
                first = result.first_records[1]
                self.assertEqual(first.shot.box(), expected[0])
                self.assertEqual(first.more, len(expected) > 1)
                self.assertFalse(first.reported)
                deferred = self.deferred_of(result, 1)
                self.assertEqual(self.boxes(deferred), expected[1:])
                self.assertTrue(all(record.piece and record.shot.shape == 0 for record in deferred))
                self.assertTrue(all(record.shot.dose == directed.LOW_DOSE for record in deferred))

    def test_cut_leaves_left_and_right(self):
        result = run(directed.left_and_right())
        self.assertEqual([piece.box() for piece in result.outcomes[1].pieces], [(100, 0, 150, 1000)])
        outcome = result.outcomes[2]
        self.assertTrue(outcome.cut)
        self.assertEqual([piece.box() for piece in outcome.pieces], [(60, 200, 40, 100), (250, 200, 110, 100)])
        self.assertEqual(outcome.reasons, OVERDOSE)
        self.assertEqual(result.violations[0].neighbors, 2)

    def test_four_pieces_refused(self):
        shots, limits = directed.four_pieces()
        result = run(shots, limits)
        self.assertEqual([piece.box() for piece in result.outcomes[1].pieces], [(100, 100, 150, 100)])
        self.assertEqual(result.outcomes[1].reasons, 0)
        outcome = result.outcomes[2]
        self.assertFalse(outcome.cut)
        self.assertEqual(outcome.pieces, [shots[2]])
        self.assertEqual(len(result.violations), 1)
        violation = result.violations[0]
        self.assertEqual((violation.reasons, violation.sequence, violation.neighbors, violation.dose),
                         (OVERDOSE, 2, 2, 120))
        self.assertEqual(violation.pack(), 0x08002278)
        self.assertTrue(result.first_records[2].reported)

    def test_covered_refused(self):
        result = run([directed.rectangle(0, 0, 400, 400, dose=directed.HIGH_DOSE), directed.rectangle(50, 50, 100, 100)])
        self.assertFalse(result.outcomes[1].cut)
        self.assertEqual(result.outcomes[1].reasons, OVERDOSE)

    def test_small_piece_refused(self):
        shots = [directed.rectangle(0, 100, 100, 100, dose=directed.HIGH_DOSE), directed.rectangle(50, 100, 52, 100)]
        result = run(shots)
        self.assertFalse(result.outcomes[1].cut)
        self.assertEqual(result.outcomes[1].pieces, [shots[1]])
        self.assertEqual(result.outcomes[1].reasons, OVERDOSE)
        wider = run(shots[:1] + [directed.rectangle(50, 100, 54, 100)])
        self.assertTrue(wider.outcomes[1].cut)

    def test_cut_disabled(self):
        shots = directed.cut_shape(directed.CUT_SHAPES["notch"][0])
        result = run(shots, Limits(cut_enable=0))
        self.assertFalse(result.outcomes[1].cut)
        self.assertEqual(result.outcomes[1].pieces, [shots[1]])
        self.assertEqual(result.violations[0].reasons, OVERDOSE)

    def test_min_overlap(self):
        shots = directed.cut_shape(directed.CUT_SHAPES["notch"][0])
        above = run(shots, Limits(min_overlap=2501)).outcomes[1]
        self.assertEqual((above.reasons, above.cut, above.neighbors), (0, False, 1))
        self.assertTrue(run(shots, Limits(min_overlap=2500)).outcomes[1].cut)

    def test_triangles(self):
        triangle = Shot(0, 0, 100, 100, 1, directed.HIGH_DOSE)
        corner = directed.rectangle(95, 95, 100, 10)
        result = run([triangle, corner])
        self.assertEqual(result.outcomes[1].neighbors, 1)
        self.assertTrue(result.outcomes[1].cut)
        late_triangle = Shot(50, 0, 100, 100, 2, directed.LOW_DOSE)
        result = run([triangle, late_triangle])
        self.assertFalse(result.outcomes[1].cut)
        self.assertEqual(result.outcomes[1].pieces, [late_triangle])
        self.assertEqual(result.violations[0].reasons, OVERDOSE)
        self.assertEqual(result.first_records[1].shot.shape, 2)

    def test_splits(self):
        limits = Limits(max_width=2048, max_height=2048)
        wide = directed.rectangle(0, 0, 3001, 100)
        tall = directed.rectangle(10000, 0, 100, 2501)
        both = directed.rectangle(20000, 100000, 3001, 2501)
        result = run([wide, tall, both], limits)
        self.assertEqual([piece.box() for piece in result.outcomes[0].pieces], [(0, 0, 1501, 100), (1501, 0, 1500, 100)])
        self.assertEqual([piece.box() for piece in result.outcomes[1].pieces], [(10000, 0, 100, 1251), (10000, 1251, 100, 1250)])
        self.assertEqual([piece.box() for piece in result.outcomes[2].pieces], [
            (20000, 100000, 1501, 1251), (20000, 101251, 1501, 1250),
            (21501, 100000, 1500, 1251), (21501, 101251, 1500, 1250),
        ])
        self.assertEqual(result.violations, [])
        self.assertTrue(all(result.outcomes[index].split for index in range(3)))
        self.assertTrue(all(record.more for record in result.first_records))
        self.assertEqual(len(result.deferred_records), 5)

    def test_split_stored_whole_and_not_cut(self):
        limits = Limits(max_width=2048)
        neighbor = directed.rectangle(0, 0, 100, 100, dose=directed.HIGH_DOSE)
        wide = directed.rectangle(50, 0, 3000, 100)
        later = directed.rectangle(1500, 50, 100, 100, dose=directed.HIGH_DOSE)
        result = run([neighbor, wide, later], limits)
        self.assertFalse(result.outcomes[1].cut)
        self.assertEqual(len(result.outcomes[1].pieces), 2)
        self.assertEqual(result.outcomes[1].reasons, OVERDOSE)
        self.assertEqual(result.outcomes[2].neighbors, 1)
        self.assertTrue(result.outcomes[2].cut)

    def test_triangle_over_aperture(self):
        limits = Limits(max_width=2048, max_height=2048)
        triangle = Shot(0, 0, 3000, 3000, 1, 90)
        result = run([triangle], limits)
        self.assertEqual(result.outcomes[0].pieces, [triangle])
        self.assertEqual(result.violations[0].reasons, OVERSIZE)
        self.assertEqual(result.violations[0].neighbors, 0)

    def test_malformed(self):
        cases = [
            Shot(0, 0, 100, 100, 5, 90), Shot(0, 0, 100, 90, 1, 90), Shot(1048500, 0, 100, 100, 0, 90),
            Shot(0, 0, 2, 100, 6, 90), Shot(0, 0, 3000, 3001, 1, 90),
        ]
        for shot in cases:
            with self.subTest(shot=shot):
                later = directed.rectangle(shot.x + 10, 10, 50, 50, dose=directed.HIGH_DOSE)
                result = run([shot, later], Limits(max_width=2048, max_height=2048))
                self.assertEqual(result.outcomes[0].pieces, [shot])
                violation = result.violations[0]
                self.assertEqual((violation.reasons, violation.neighbors, violation.dose), (MALFORMED, NOT_CHECKED, 0))
                self.assertEqual(result.outcomes[1].neighbors, 0)

    def test_undersize(self):
        small = directed.rectangle(0, 0, 3, 100, dose=directed.HIGH_DOSE)
        later = directed.rectangle(1, 10, 50, 50)
        result = run([small, later])
        self.assertEqual(result.violations[0].reasons, UNDERSIZE)
        self.assertEqual(result.violations[0].neighbors, 0)
        self.assertEqual(result.outcomes[1].neighbors, 1)
        self.assertEqual(result.outcomes[1].dose, 255)

    def test_tie_break(self):
        cases = {
            "x": ((50, 100, 100, 50), (60, 250, 90, 50), [(100, 150, 200, 150), (150, 100, 150, 50)]),
            "y": ((60, 250, 90, 50), (60, 100, 90, 50), [(100, 150, 200, 150), (150, 100, 150, 50)]),
            "width": ((60, 100, 300, 50), (60, 100, 140, 100), [(100, 200, 200, 100), (200, 100, 100, 100)]),
        }
        for name, (first, second, expected) in cases.items():
            with self.subTest(tie=name):
                result = run(directed.tie(first, second))
                outcome = result.outcomes[2]
                self.assertEqual([piece.box() for piece in outcome.pieces], expected)
                self.assertEqual(outcome.reasons, OVERDOSE)

    def test_more_than_eight_neighbors(self):
        result = run(directed.crowd(9), Limits(max_width=2048))
        outcome = result.outcomes[9]
        self.assertEqual(outcome.reasons, NEIGHBORS)
        self.assertEqual(len(outcome.pieces), 2)
        violation = result.violations[0]
        self.assertEqual((violation.neighbors, violation.dose), (NOT_CHECKED, 0))

    def test_eight_neighbors_checked(self):
        result = run(directed.crowd(8))
        outcome = result.outcomes[8]
        self.assertEqual(outcome.neighbors, 8)
        self.assertTrue(outcome.cut)
        self.assertEqual([piece.box() for piece in outcome.pieces], [(50, 120, 3001, 300), (100, 100, 2951, 20)])
        self.assertEqual(outcome.reasons, OVERDOSE)

    def test_inside_cut_part(self):
        shots, limits = directed.inside_cut_part()
        result = run(shots, limits)
        self.assertTrue(result.outcomes[1].cut)
        self.assertEqual(result.outcomes[2].neighbors, 1)
        self.assertEqual(result.outcomes[2].pieces, [shots[2]])
        self.assertEqual(result.violations, [])

    def test_new_field(self):
        first = directed.rectangle(100, 0, 100, 100, dose=directed.HIGH_DOSE)
        second = directed.rectangle(50, 0, 100, 100, dose=directed.HIGH_DOSE)
        third = directed.rectangle(60, 50, 100, 100)
        result = run([first, second, third])
        self.assertEqual(result.outcomes[1].neighbors, 0)
        self.assertEqual(result.outcomes[2].neighbors, 1)
        self.assertTrue(result.outcomes[2].cut)
        self.assertEqual(result.stats["new_fields"], 1)
        self.assertGreaterEqual(result.accepted[1], result.accepted[0] + NOMINAL_LATENCY - 1)

    def test_full_window(self):
        shots = directed.full_window(600)
        result = run(shots)
        self.assertEqual(len(result.first_records), 600)
        self.assertEqual([record.sequence for record in result.first_records], list(range(600)))
        self.assertEqual(sum(outcome.stored for outcome in result.outcomes), 512)
        self.assertEqual([violation.sequence for violation in result.violations], list(range(512, 600)))
        self.assertTrue(all(violation.reasons == WINDOW_FULL for violation in result.violations))
        self.assertTrue(all(violation.neighbors == 0 for violation in result.violations))

    def test_expiry_and_slot_reuse(self):
        shots = directed.expiry_reuse()
        result = run(shots)
        self.assertEqual(result.slots[-2], result.slots[0])
        self.assertEqual(result.outcomes[-1].neighbors, 1)
        self.assertTrue(result.outcomes[-1].cut)

    def test_sequence_wraps(self):
        shots = [directed.rectangle(250 * index, (index % 400) * 2048, 50, 50) for index in range(4097)]
        shots.append(Shot(250 * 4097, 0, 50, 50, 6, 90))
        result = run(shots)
        self.assertEqual(len(result.violations), 1)
        self.assertEqual(result.violations[0].sequence, 1)

    def test_record_order(self):
        result = run(directed.notch_cuts(4))
        firsts = [record.sequence for record in result.first_records]
        self.assertEqual(firsts, list(range(8)))
        deferred = [record.sequence for record in result.deferred_records]
        self.assertEqual(deferred, sorted(deferred))
        first_edge = {record.sequence: edge for edge, record in result.link if not record.piece}
        for edge, record in result.link:
            if record.piece:
                self.assertGreater(edge, first_edge[record.sequence])


    def test_inside_cut_run(self):
        shots, limits = directed.inside_cut_run(4)
        result = run(shots, limits)
        self.assertTrue(result.outcomes[1].cut)
        self.assertEqual([outcome.neighbors for outcome in result.outcomes[2:]], [1, 2, 3, 4])
        self.assertEqual(result.violations, [])

    def test_window_full_piece(self):
        shots = directed.window_full_piece()
        result = run(shots)
        cut = result.outcomes[511]
        self.assertTrue(cut.cut)
        self.assertEqual(cut.reasons, WINDOW_FULL)
        self.assertEqual(cut.neighbors, 1)
        self.assertEqual(self.boxes(self.deferred_of(result, 511)), [(5050, 600200, 200, 100)])
        for outcome in result.outcomes[512:]:
            self.assertEqual((outcome.reasons, outcome.neighbors), (WINDOW_FULL, 0))


class TreeBounds(ModelCase):
    def test_node_fields_keep_top_bits(self):
        box = (0x12345, 0x4FFFF, 0x10, 0x401)
        self.assertEqual(tree.encode(4, box), (0x12354, 0x4FFFF, 0x503FF))
        for level in range(tree.FLOP_LEVELS, tree.LEVELS):
            self.assertEqual(tree.encode(level, box), (0x235, 0x13F, 0x140))

    def test_top_of_field(self):
        result = run(directed.top_of_field())
        self.assertEqual(result.outcomes[1].neighbors, 1)
        self.assertTrue(result.outcomes[1].cut)

    def test_x_jump(self):
        result = run(directed.x_jump())
        self.assertEqual(result.slots[:2], [0, 1])
        self.assertEqual(result.outcomes[2].neighbors, 1)

    def test_piece_after_jump(self):
        result = run(directed.piece_after_jump())
        self.assertEqual(result.outcomes[-1].neighbors, 1)

    def test_pieces_after_idle_cycles(self):
        for case_idle in (0, 40):
            for lanes in (3, 4):
                with self.subTest(case_idle=case_idle, lanes=lanes):
                    shots, gaps = directed.spaced_cut_shapes(case_idle=case_idle)
                    result = run(shots, lanes=lanes, gaps=gaps)
                    self.assertLessEqual(max(result.latency), LATENCY_BOUND)

                    # Check each shot after idle cycles, which meets two shots when its shape has a left part
                    for index in sorted(gaps):
                        if gaps[index] != 50:
                            continue
                        outcome = result.outcomes[index]
                        self.assertFalse(outcome.reasons & LATE)
                        self.assertEqual(outcome.neighbors, 2 if shots[index].x % 20000 == 300 else 1)
                    self.assertEqual([piece.box() for piece in result.outcomes[15].pieces],
                                     [(160100, 20000, 600, 100), (160100, 20200, 600, 100)])


class Window(ModelCase):
    def test_expiry_by_column(self):
        result = run(directed.expiry_after(24))
        self.assertEqual(result.slots[-1], result.slots[0])

    def test_expired_slot_drains(self):
        result = run(directed.expiry_after(16))
        self.assertEqual(result.slots[-1], result.slots[0] + 1)

    def test_read_returns_written_record(self):
        block = Block()
        block._reset(0)
        slot = 40
        whole = ((0, 81920, 200, 200), 90, 0)
        piece = ((100, 81920, 100, 200), 90, 0)
        reader = Flight(1, Shot(150, 81950, 100, 100, 0, 90), Limits(), 0)
        reader.misses.append(slot)
        reader.first_read = 0
        block.readers.append(reader)
        block.slot_record[slot] = whole

        # Read in one cycle, piece written in the next
        block._read_cycle(0)
        block._write(slot, piece)
        block._read_cycle(1)
        self.assertEqual(reader.found, [(slot, piece[0], 90)])
        self.assertIs(block.cache.lookup(slot), piece)


class NeighborCache(ModelCase):
    def test_candidates_are_earlier_shots(self):
        result = run(directed.chain(12))
        self.assertEqual([outcome.neighbors for outcome in result.outcomes], [0] + [1] * 11)
        self.assertEqual(result.violations, [])

    def test_later_slot_is_not_a_candidate(self):
        result = run(directed.later_slot_in_leaf())
        self.assertEqual(result.slots, [2, 0, 3])
        self.assertEqual([outcome.neighbors for outcome in result.outcomes], [0, 1, 0])

    def test_predecessors_hit(self):
        result = run(directed.chain(12))
        self.assertGreater(result.stats["lookups"], 0)
        self.assertEqual(result.stats["hits"], result.stats["lookups"])
        self.assertEqual(result.stats.get("window_reads", 0), 0)


class Corrections(ModelCase):
    def test_corrections_only_for_overlapping_cuts(self):
        result = run(directed.notch_cuts(10))
        self.assertEqual(result.stats["corrections"], 0)
        shots, limits = directed.inside_cut_part()
        self.assertEqual(run(shots, limits).stats["corrections"], 1)

    def test_entry_outlives_a_later_cut(self):
        shots, limits = directed.cuts_then_inside()
        result = run(shots, limits)
        self.assertEqual([outcome.cut for outcome in result.outcomes], [False, False, True, True, False])
        self.assertEqual(result.outcomes[4].neighbors, 1)
        self.assertEqual(result.violations, [])

    def test_count_after_correction(self):
        shots, updates = directed.crowded_after_cut()
        result = run(shots, updates=updates)
        self.assertTrue(result.outcomes[7].cut)
        self.assertEqual(result.outcomes[8].reasons, NEIGHBORS)
        self.assertEqual(result.violations[-1].neighbors, NOT_CHECKED)

    # Listed miss: the cache meets nine neighbors, the whole cut shot among them, and gives up at more
    # than eight (Neighbor cache and lanes), while the count after correction is eight (ModelMismatch)
    @unittest.expectedFailure
    def test_cache_count_before_correction(self):
        shots, limits, updates = directed.inside_cut_crowded()
        result = run(shots, limits, updates=updates)
        self.assertEqual((result.outcomes[9].reasons, result.outcomes[9].neighbors), (0, 8))


class Timing(ModelCase):
    def test_two_cycles_a_shot(self):
        result = run(directed.separate(200))
        gaps = {later - earlier for earlier, later in zip(result.accepted, result.accepted[1:])}
        self.assertEqual(gaps, {2})
        self.assertEqual(set(result.latency), {NOMINAL_LATENCY})

    def test_cut_leaves_at_once(self):
        for name, (neighbor, _) in directed.CUT_SHAPES.items():
            with self.subTest(shape=name):
                result = run(directed.cut_shape(neighbor))
                self.assertTrue(result.outcomes[1].cut)
                self.assertEqual(result.latency, [NOMINAL_LATENCY, NOMINAL_LATENCY])

    def check_eight_uncached_neighbors(self, lanes):
        result = run(directed.uncached_neighbors(1), lanes=lanes)
        outcome = result.outcomes[-1]
        self.assertEqual(result.stats.get("hits", 0), 0)
        self.assertLessEqual(result.latency[-1], LATENCY_BOUND)
        self.assertFalse(outcome.reasons & LATE)
        self.assertEqual(outcome.neighbors, 8)

    # Listed miss: the eight neighbors span three level-7 words, so three extra search reads bring the
    # lookup to age 22, and the sixth miss read is the last to start by age 27 (LATE)
    @unittest.expectedFailure
    def test_eight_uncached_neighbors_four_lanes(self):
        self.check_eight_uncached_neighbors(4)

    # Listed miss: as with four lanes, and the last read may start only at age 26 (LATE)
    @unittest.expectedFailure
    def test_eight_uncached_neighbors_three_lanes(self):
        self.check_eight_uncached_neighbors(3)

    def test_eight_in_a_row(self):
        for lanes in (3, 4):
            with self.subTest(lanes=lanes):
                result = run(directed.uncached_neighbors(8), lanes=lanes)
                tested = result.outcomes[-8:]
                self.assertLessEqual(max(result.latency), LATENCY_BOUND)
                self.assertTrue(any(outcome.reasons & LATE for outcome in tested))
                for outcome in tested:
                    if not outcome.reasons & LATE:
                        self.assertEqual(outcome.neighbors, 8)

    def test_three_rectangle_run(self):
        for lanes in (3, 4):
            with self.subTest(lanes=lanes):
                shots = directed.notch_cuts(10)
                result = run(shots, lanes=lanes)
                self.assertLessEqual(max(result.latency), LATENCY_BOUND)
                for index in range(10, 20):
                    outcome = result.outcomes[index]
                    if outcome.reasons & LATE:
                        self.assertEqual(len(self.deferred_of(result, index)), 0)
                        continue
                    self.assertTrue(outcome.cut)
                    self.assertEqual(self.boxes(self.deferred_of(result, index)), [piece.box() for piece in outcome.pieces[1:]])
                    self.assertEqual(len(outcome.pieces), 3)
                self.assertTrue(any(outcome.cut for outcome in result.outcomes[10:]))

    def test_pieces_wait_for_a_gap(self):
        result = run(directed.cuts_then_shots(4, 20))
        pause = next(index for index in range(1, len(result.accepted))
                     if result.accepted[index] - result.accepted[index - 1] > 2)
        self.assertGreater(pause, 8)
        self.assertEqual(set(result.latency[:pause]), {NOMINAL_LATENCY})
        self.assertLessEqual(max(result.latency), LATENCY_BOUND)
        self.assertEqual(result.stats["piece_insertions"], 8)

    def test_admission_limit(self):
        shots = directed.uncached_neighbors(8) + directed.separate(30, x=20, first_y=800000, pitch=4096)
        result = run(shots)
        self.assertEqual(result.stats["most_front"], 10)
        self.assertLessEqual(max(result.latency), LATENCY_BOUND)


class TestMode(ModelCase):
    def test_shots_refused(self):
        with self.assertRaises(ModelUnspecified):
            run([Shot(1000, 2000, 300, 200, 0, 90)], test_mode=True)

    def test_no_shots(self):
        result = run([], test_mode=True)
        self.assertEqual(result.first_records, [])
        self.assertEqual(result.violations, [])


class Workload(ModelCase):
    @classmethod
    def setUpClass(cls):
        cls.shots = workload.sustained()
        cls.results = {lanes: run(cls.shots, lanes=lanes) for lanes in (3, 4)}

    def test_generator_start(self):
        self.assertEqual(len(self.shots), 4000)
        self.assertEqual(self.shots[:3], [
            Shot(1000, 704978, 556, 345, 0, 118, 0),
            Shot(1015, 573764, 154, 168, 0, 129, 1),
            Shot(1027, 278982, 221, 501, 0, 129, 0),
        ])

    def test_rate_and_bound(self):
        for lanes, result in self.results.items():
            with self.subTest(lanes=lanes):
                cycles = (result.accepted[-1] - result.accepted[0]) * 1000 / (len(result.accepted) - 1)
                self.assertLess(cycles, 2500)
                self.assertLessEqual(max(result.latency), LATENCY_BOUND)

    def test_plan_figures(self):
        for lanes, result in self.results.items():
            with self.subTest(lanes=lanes):
                outcomes = result.outcomes
                neighbors = sum(outcome.neighbors for outcome in outcomes if outcome.checked) / len(outcomes)
                cuts = sum(outcome.cut for outcome in outcomes) / len(outcomes)
                self.assertTrue(60 <= result.stats["live_mean"] <= 80)
                self.assertLessEqual(result.stats["live_max"], 120)
                self.assertTrue(0.20 <= neighbors <= 0.26)
                self.assertTrue(0.015 <= cuts <= 0.025)

    def check_late_rate(self, lanes):
        late = sum(1 for violation in self.results[lanes].violations if violation.reasons & LATE)
        self.assertLess(late * 1000 / len(self.shots), 10)

    def test_late_rate_four_lanes(self):
        self.check_late_rate(4)

    # Listed miss: "a few shots in a thousand", read as fewer than ten; three lanes give 42 of 4,000
    @unittest.expectedFailure
    def test_late_rate_three_lanes(self):
        self.check_late_rate(3)


class SecondStepping(ModelCase):
    """The released order on the RTL's timeline against run r18, then the new port order"""

    # Run r18 on the RTL (make late-causes), typed in
    R18 = {"late": 50, "search": 2, "read": 47, "correction": 1, "too_old": 29, "held_by_writes": 856,
           "tree_held": 877, "cycles": 2467, "latency": 36, "median_age": 19}
    LATE_TOLERANCE = 4
    HELD_TOLERANCE = 0.10
    CYCLES_TOLERANCE = 25
    LONGEST_WAIT = 7
    DENSER = (5, 4)
    NEW_ORDER = {"port_order": "rev2", "write_wait_bound": 4}
    HANDOVER = dict(NEW_ORDER, handover=2)
    FRONT = dict(HANDOVER, op_register_same_edge=True)
    WHOLE_BOUND = dict(FRONT, write_wait_counts="all", write_wait_holds_stores=True)

    @classmethod
    def setUpClass(cls):
        cls.runs = {}

    def figures(self, workload_bits=(5, 6), cut_run=False, **changes):
        """LATE by step, cycles per 1,000 shots, largest latency and largest wait of one run, kept per class"""
        key = (workload_bits, cut_run, tuple(sorted(changes.items())))
        if key not in self.runs:
            if cut_run:
                shots = directed.notch_cuts(10)
            else:
                shots = workload.sustained(step_bits=workload_bits[0], band_bits=workload_bits[1])
            result = run(shots, lanes=3, **rtl_timeline(3, **changes))
            stats = result.stats
            ages = sorted(age for age, count in stats["lookup_ages"].items() for _ in range(count))
            late_reads = [shot for shot in stats["late_shots"] if shot["step"] == "read"]
            self.runs[key] = {
                "late": sum(1 for outcome in result.outcomes if outcome.reasons & LATE),
                "search": stats.get("late_search", 0),
                "read": stats.get("late_read", 0),
                "correction": stats.get("late_correction", 0),
                "too_old": sum(1 for shot in late_reads if shot["lookup_age"] > shot["first_read_limit"]
                               and shot["lookup_age"] >= shot["read_limit"]),
                "held_by_writes": stats.get("reads_held_by_write", 0),
                "tree_held": stats.get("tree_held", 0),
                "cycles": round((result.accepted[-1] - result.accepted[0]) * 1000 / (len(result.accepted) - 1)),
                "latency": max(result.latency),
                "median_age": ages[len(ages) // 2],
                "wait": max(stats["write_waits"], default=0),
            }
        return self.runs[key]

    def check_against_r18(self, figures):
        r18 = self.R18
        for name in ("late", "read", "too_old"):
            self.assertLessEqual(abs(figures[name] - r18[name]), self.LATE_TOLERANCE, name)
        for name in ("search", "correction"):
            self.assertLessEqual(abs(figures[name] - r18[name]), 2, name)
        for name in ("held_by_writes", "tree_held"):
            self.assertLessEqual(abs(figures[name] - r18[name]), self.HELD_TOLERANCE * r18[name], name)
        self.assertLessEqual(abs(figures["cycles"] - r18["cycles"]), self.CYCLES_TOLERANCE)
        self.assertEqual(figures["latency"], r18["latency"])
        self.assertEqual(figures["median_age"], r18["median_age"])

    def test_calibrated_released_order(self):
        self.check_against_r18(self.figures())

    def check_new_order(self, figures, expected):
        self.assertEqual({name: figures[name] for name in expected}, expected)

    def test_new_order(self):
        # Figures of run r36: more than 8 LATE shots and over 2,500 cycles with or without the bound
        expected = {"late": 16, "search": 6, "read": 9, "correction": 1, "cycles": 2539, "latency": 36, "wait": 6}
        self.check_new_order(self.figures(port_order="rev2"), expected)
        self.check_new_order(self.figures(**self.NEW_ORDER), expected)

    def test_new_order_with_handover(self):
        # Run r36: the two-cycle hand-over gives 8, and taking the op register at once brings the rate under 2,500
        self.check_new_order(self.figures(**self.HANDOVER),
                             {"late": 8, "search": 6, "read": 1, "correction": 1, "cycles": 2505, "latency": 36})
        self.check_new_order(self.figures(**self.FRONT),
                             {"late": 4, "search": 2, "read": 1, "correction": 1, "cycles": 2322, "latency": 36})

    def check_wait_bound(self, figures):
        self.assertLessEqual(figures["wait"], self.LONGEST_WAIT)
        self.assertLessEqual(figures["latency"], LATENCY_BOUND)

    def test_wait_bound_sustained(self):
        for settings in (self.NEW_ORDER, self.HANDOVER, self.FRONT):
            with self.subTest(settings=settings):
                self.check_wait_bound(self.figures(**settings))

    # Listed miss: two cut stores in a row put up to six piece writes ahead of a shot write, and the bound
    # counts only the cycles lost to reads, so a shot write waits 9 cycles on this workload
    @unittest.expectedFailure
    def test_wait_bound_denser(self):
        self.check_wait_bound(self.figures(self.DENSER, **self.HANDOVER))

    # Listed miss: ten three-rectangle cuts in a row keep a shot write waiting 13 cycles behind piece writes,
    # and its first record leaves at 38
    @unittest.expectedFailure
    def test_wait_bound_cut_run(self):
        self.check_wait_bound(self.figures(cut_run=True, **self.HANDOVER))

    def test_whole_wait_bound(self):
        # Counting every lost cycle and holding a new store keeps the bound on every workload and on the cut run
        for bits in ((5, 6), (2, 5), (3, 6), self.DENSER):
            with self.subTest(workload=bits):
                self.check_wait_bound(self.figures(bits, **self.WHOLE_BOUND))
        self.check_wait_bound(self.figures(cut_run=True, **self.WHOLE_BOUND))


if __name__ == "__main__":
    unittest.main()
