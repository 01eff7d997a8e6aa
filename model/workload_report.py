"""Sustained workload figures for each lane count"""

import argparse
import sys
import time
from collections import Counter

import rules
from aquifer_model import READ_DEADLINE, rtl_timeline, run
from records import REASON_NAMES, Limits
from tree import FLOP_LEVELS, LEVELS
from workload import sustained

GOAL_CYCLES_PER_KSHOT = 2500
LATENCY_BOUND = 36
PLAN_LIVE_MEAN = 70
PLAN_LIVE_MOST = 120
PLAN_NEIGHBORS = 0.23
PLAN_CUT_PERCENT = 2.0


def mean_of(histogram):
    total = sum(histogram.values())
    return sum(key * count for key, count in histogram.items()) / total if total else 0.0


def rules_only(shots, limits):
    """Outcome of the rules with every shot stored and dose-checked"""
    stored = []
    neighbors = overdosed = cuts = 0
    for sequence, shot in enumerate(shots):
        stored = [piece for piece in stored if piece[0][0] + piece[0][2] > shot.x]
        outcome = rules.decide(sequence, shot, limits, stored)
        neighbors += outcome.neighbors if outcome.checked else 0
        overdosed += outcome.overdosed_pairs > 0
        cuts += outcome.cut
        stored += [(box, shot.dose) for box in outcome.stored_pieces]
    count = len(shots)
    return [
        "Rules alone, every shot stored and dose-checked:",
        "  neighbors per shot       %.2f" % (neighbors / count),
        "  overdosed shots          %d (%.1f%%), cut %d (%.1f%%)"
        % (overdosed, 100.0 * overdosed / count, cuts, 100.0 * cuts / count),
    ]


def verdict(result, cycles, neighbors, cuts):
    stats = result.stats
    late = sum(1 for violation in result.violations if violation.names.count("LATE"))
    return [
        "  against the plan         %+.0f cycles per 1,000 shots from the goal of %d, largest latency %+d from %d,"
        % (cycles - GOAL_CYCLES_PER_KSHOT, GOAL_CYCLES_PER_KSHOT, max(result.latency) - LATENCY_BOUND, LATENCY_BOUND),
        "                           %.1f LATE shots in a thousand, live shots %.0f and %d against about %d and %d,"
        % (1000.0 * late / len(result.outcomes), stats["live_mean"], stats["live_max"], PLAN_LIVE_MEAN, PLAN_LIVE_MOST),
        "                           %.2f neighbors a shot against %.2f, %.1f%% cut against about %.0f%%"
        % (neighbors, PLAN_NEIGHBORS, cuts, PLAN_CUT_PERCENT),
    ]


def too_old(shot):
    """A LATE shot that reached lookup past the limit of its first cycle and of every later one"""
    return shot["lookup_age"] > shot["first_read_limit"] and shot["lookup_age"] >= shot["read_limit"]


def read_limits(result, extended=False):
    """What holds the window reads: the port, the age at lookup and the misses of the LATE shots"""
    stats = result.stats
    deadline = READ_DEADLINE[stats["lanes"]]
    writes = stats.get("port_writes", 0) + stats.get("piece_fetches", 0)
    reads = stats.get("window_reads", 0)
    ages = Counter(stats["lookup_ages"])
    median = 0
    counted = 0
    for age in sorted(ages):
        if 2 * counted >= sum(ages.values()):
            break
        counted += ages[age]
        median = age
    late_reads = [shot for shot in stats["late_shots"] if shot["step"] == "read"]
    started = [shot for shot in late_reads if not too_old(shot)]
    if extended:
        port = ("  window port              %d shot and piece writes, %d reads, %d piece fetches, busy %.1f%% of cycles,"
                " reads held by a write %d cycles"
                % (stats.get("port_writes", 0), reads, stats.get("piece_fetches", 0),
                   100.0 * (writes + reads) / result.cycles, stats.get("reads_held_by_write", 0)))
        arrival = "%d reached lookup too old for any read" % (len(late_reads) - len(started))
    else:
        port = ("  window port              %d writes, %d reads, busy %.1f%% of cycles, reads held by a write %d cycles"
                % (writes, reads, 100.0 * (writes + reads) / result.cycles, stats.get("reads_held_by_write", 0)))
        arrival = "%d reached lookup past the last read age of %d" % (len(late_reads) - len(started), deadline)
    return [
        port,
        "  age at lookup            median %d, 22 or less %d, 23 to 25 %d, over 25 %d"
        % (median, sum(n for age, n in ages.items() if age <= 22),
           sum(n for age, n in ages.items() if 23 <= age <= 25), sum(n for age, n in ages.items() if age > 25)),
        "  LATE at the window read  %s, %d read %d of %d misses and were held by writes %d cycles"
        % (arrival, len(started), sum(shot["reads"] for shot in started), sum(shot["misses"] for shot in started),
           sum(shot["held_by_write"] for shot in started)),
    ]


def wait_line(result):
    waits = result.stats["write_waits"]
    return "  shot-write waits         largest %d; %s" % (
        max(waits, default=0), ", ".join("%d cycles %d" % item for item in sorted(waits.items())))


def late_lines(result):
    lines = ["LANES %d: LATE shots" % result.stats["lanes"]]
    for shot in result.stats["late_shots"]:
        lines.append("  late shot %4d  %-11s  at tree %s  lookup %s  candidates %2d  misses %2d  reads %2d  held by writes %2d"
                     % (shot["sequence"], {"read": "window read"}.get(shot["step"], shot["step"]),
                        "%2d" % shot["tree_age"] if shot["tree_age"] is not None else " -",
                        "%2d" % shot["lookup_age"] if shot["lookup_age"] is not None else " -",
                        shot["candidates"], shot["misses"], shot["reads"], shot["held_by_write"]))
    return lines


def figures(result, extended=False):
    stats = result.stats
    outcomes = result.outcomes
    shots = len(outcomes)
    span = result.accepted[-1] - result.accepted[0]
    checked = [outcome for outcome in outcomes if outcome.checked]
    reasons = Counter()
    for violation in result.violations:
        for bit, name in REASON_NAMES:
            if violation.reasons & bit:
                reasons[name] += 1

    cycles = span * 1000 / (shots - 1)
    neighbors = sum(outcome.neighbors for outcome in checked) / shots
    cuts = 100.0 * sum(outcome.cut for outcome in outcomes) / shots

    lines = []
    lines.append("LANES %d: %d shots, %d cycles" % (stats["lanes"], shots, result.cycles))
    lines.append("  cycles per 1,000 shots   %.0f (first to last acceptance)" % cycles)
    lines.append("  first-record latency     largest %d, mean %.1f, over %d: %d shots"
                 % (max(result.latency), sum(result.latency) / shots, LATENCY_BOUND,
                    sum(1 for value in result.latency if value > LATENCY_BOUND)))
    lines.append("  live shots               mean %.0f, largest %d" % (stats["live_mean"], stats["live_max"]))
    lines.append("  neighbors per shot       %.2f, %d shots dose-checked" % (neighbors, len(checked)))
    lookups = stats.get("lookups", 0)
    lines.append("  cache                    %d lookups, hit rate %.1f%%, %d window reads, %d reads given the written record"
                 % (lookups, 100.0 * stats.get("hits", 0) / max(1, lookups), stats.get("window_reads", 0),
                    stats.get("reads_replaced", 0)))
    lines.append("  own records installed    %d, dropped with every entry held %d"
                 % (stats.get("installs", 0), stats.get("installs_dropped", 0)))
    lines.append("  candidate slots          %.2f per searched shot" % (stats.get("candidates", 0) / max(1, stats.get("searched", 0))))
    for level in range(FLOP_LEVELS, LEVELS):
        live = stats["level_live"][level]
        words = stats["level_words"][level]
        extra = stats["level_extra"][level]
        lines.append("  level %d                  live nodes %.2f, words needed %.2f, extra reads %d (%.2f a shot)"
                     % (level, mean_of(live), mean_of(words), sum(key * count for key, count in extra.items()),
                        sum(key * count for key, count in extra.items()) / shots))
    lines.append("  cuts                     %d (%.1f%%), splits %d, piece insertions %d"
                 % (sum(outcome.cut for outcome in outcomes), cuts, sum(outcome.split for outcome in outcomes),
                    stats.get("piece_insertions", 0)))
    lines.append("  violations               %d: %s" % (len(result.violations),
                 ", ".join("%s %d" % (name, reasons[name]) for _, name in REASON_NAMES if reasons[name]) or "none"))
    lines.append("  LATE by step             search %d, window read %d, correction %d%s"
                 % (stats.get("late_search", 0), stats.get("late_read", 0), stats.get("late_correction", 0),
                    ", cut store not modeled" if extended else ""))
    lines.extend(read_limits(result, extended))
    if extended:
        lines.append("  tree                     held by a full transfer queue %d cycles, a shot at its output waited"
                     " for the lookup %d cycles" % (stats.get("tree_held", 0), stats.get("lookup_waits", 0)))
        lines.append(wait_line(result))
    lines.append("  window full              %d shots, %d cut pieces"
                 % (stats.get("window_full", 0), stats.get("window_full_pieces", 0)))
    lines.append("  third lane beats         %d" % stats.get("third_beats", 0))
    lines.append("  corrections              %d cycles, %d waits for slots, table held at most %d entries"
                 % (stats.get("corrections", 0), stats.get("slot_waits", 0), stats["most_entries"]))
    lines.append("  cache gave up            %d shots with more than eight neighbors" % stats.get("cache_full", 0))
    lines.append("  before the lookup end    at most %d shots" % stats["most_front"])
    blocked = stats["blocked"]
    lines.append("  in_ready low (edges)     %s" % ", ".join("%s %d" % item for item in sorted(blocked.items())))
    lines.extend(verdict(result, cycles, neighbors, cuts))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--lanes", type=int, nargs="+", choices=[3, 4], default=[3, 4])
    parser.add_argument("--late", action="store_true", help="also list every LATE shot")
    parser.add_argument("--rtl", action="store_true", help="the RTL's timeline with the released port order")
    parser.add_argument("--port-order", choices=["plan", "released", "rev2"])
    parser.add_argument("--wait-bound", type=int, help="read losses after which a shot write goes ahead of reads")
    parser.add_argument("--wait-counts", choices=["reads", "all"], help="losses that the wait bound counts")
    parser.add_argument("--wait-holds-stores", action="store_true",
                        help="a shot write past its bound keeps a new store from starting")
    parser.add_argument("--op-register-at-once", action="store_true",
                        help="the shot register takes the op register at the edge it empties")
    parser.add_argument("--handover", type=int, help="cycles from a shot's last read to the next shot's first")
    parser.add_argument("--first-read-limit", help="last read age in a shot's first lookup cycle, or none")
    parser.add_argument("--workload", type=int, nargs=2, metavar=("STEP_BITS", "BAND_BITS"),
                        help="x step and y-band bits of the generator (5 and 6 for the sustained workload)")
    arguments = parser.parse_args()

    # Settings beyond the plan's defaults
    changes = {}
    if arguments.port_order:
        changes["port_order"] = arguments.port_order
    if arguments.wait_bound is not None:
        changes["write_wait_bound"] = arguments.wait_bound
    if arguments.wait_counts:
        changes["write_wait_counts"] = arguments.wait_counts
    if arguments.wait_holds_stores:
        changes["write_wait_holds_stores"] = True
    if arguments.op_register_at_once:
        changes["op_register_same_edge"] = True
    if arguments.handover is not None:
        changes["handover"] = arguments.handover
    if arguments.first_read_limit is not None:
        limit = arguments.first_read_limit
        changes["first_read_limit"] = None if limit == "none" else int(limit)
    extended = bool(changes or arguments.rtl or arguments.workload)

    step_bits, band_bits = arguments.workload or (5, 6)
    shots = sustained(step_bits=step_bits, band_bits=band_bits)
    if arguments.workload:
        report = ["Workload of the sustained generator with %d x-step bits and %d y-band bits: %d shots, "
                  "seed 0x2545F491, reset limits, both readies high" % (step_bits, band_bits, len(shots))]
    else:
        report = ["Sustained workload: %d shots, seed 0x2545F491, reset limits, both readies high" % len(shots)]
    report.extend(rules_only(shots, Limits()))
    for lanes in arguments.lanes:
        started = time.time()
        print("running LANES %d" % lanes, file=sys.stderr)
        settings = rtl_timeline(lanes, **changes) if arguments.rtl else dict(changes)
        if extended:
            names = ", ".join("%s %s" % item for item in sorted(settings.items()))
            report.append("LANES %d settings: %s" % (lanes, names or "the plan's"))
        result = run(shots, lanes=lanes, **settings)
        report.extend(figures(result, extended))
        if arguments.late:
            report.extend(late_lines(result))
        print("  done in %.1f s" % (time.time() - started), file=sys.stderr)

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
