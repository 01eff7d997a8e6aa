"""Sustained workload figures for each lane count"""

import argparse
import sys
import time
from collections import Counter

import rules
from aquifer_model import run
from records import REASON_NAMES, Limits
from tree import FLOP_LEVELS, LEVELS
from workload import sustained

GOAL_CYCLES_PER_KSHOT = 2500
LATENCY_BOUND = 36
PLAN_LIVE = 300
PLAN_NEIGHBORS = 1.0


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
        "  neighbors per shot       %.2f (the plan expects about %.0f)" % (neighbors / count, PLAN_NEIGHBORS),
        "  overdosed shots          %d (%.1f%%), cut %d (%.1f%%)"
        % (overdosed, 100.0 * overdosed / count, cuts, 100.0 * cuts / count),
    ]


def verdict(result):
    stats = result.stats
    span = result.accepted[-1] - result.accepted[0]
    cycles = span * 1000 / (len(result.accepted) - 1)
    late = sum(1 for violation in result.violations if violation.names.count("LATE"))
    return [
        "  against the plan         %+.0f cycles per 1,000 shots from the goal of %d, largest latency %+d from %d,"
        % (cycles - GOAL_CYCLES_PER_KSHOT, GOAL_CYCLES_PER_KSHOT, max(result.latency) - LATENCY_BOUND, LATENCY_BOUND),
        "                           %d LATE shots where none are expected, mean live shots %.0f against about %d"
        % (late, stats["live_mean"], PLAN_LIVE),
    ]


def figures(result):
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

    lines = []
    lines.append("LANES %d: %d shots, %d cycles" % (stats["lanes"], shots, result.cycles))
    lines.append("  cycles per 1,000 shots   %.0f (first to last acceptance)" % (span * 1000 / (shots - 1)))
    lines.append("  first-record latency     largest %d, mean %.1f, over %d: %d shots"
                 % (max(result.latency), sum(result.latency) / shots, LATENCY_BOUND,
                    sum(1 for value in result.latency if value > LATENCY_BOUND)))
    lines.append("  live shots               mean %.0f, largest %d" % (stats["live_mean"], stats["live_max"]))
    lines.append("  neighbors per shot       %.2f over %d dose-checked shots"
                 % (sum(outcome.neighbors for outcome in checked) / max(1, len(checked)), len(checked)))
    lookups = stats.get("lookups", 0)
    lines.append("  cache                    %d lookups, hit rate %.1f%%, %d window reads"
                 % (lookups, 100.0 * stats.get("hits", 0) / max(1, lookups), stats.get("window_reads", 0)))
    lines.append("  candidate slots          %.2f per searched shot" % (stats.get("candidates", 0) / max(1, stats.get("searched", 0))))
    for level in range(FLOP_LEVELS, LEVELS):
        live = stats["level_live"][level]
        words = stats["level_words"][level]
        extra = stats["level_extra"][level]
        lines.append("  level %d                  live nodes %.2f, words needed %.2f, extra reads %d (%.2f a shot)"
                     % (level, mean_of(live), mean_of(words), sum(key * count for key, count in extra.items()),
                        sum(key * count for key, count in extra.items()) / shots))
    lines.append("  cuts                     %d (%.1f%%), splits %d"
                 % (sum(outcome.cut for outcome in outcomes), 100.0 * sum(outcome.cut for outcome in outcomes) / shots,
                    sum(outcome.split for outcome in outcomes)))
    lines.append("  violations               %d: %s" % (len(result.violations),
                 ", ".join("%s %d" % (name, reasons[name]) for _, name in REASON_NAMES if reasons[name]) or "none"))
    lines.append("  LATE by step             search %d, window read %d, correction %d"
                 % (stats.get("late_search", 0), stats.get("late_read", 0), stats.get("late_correction", 0)))
    lines.append("  window full              %d shots, %d cut pieces"
                 % (stats.get("window_full", 0), stats.get("window_full_pieces", 0)))
    lines.append("  third lane beats         %d" % stats.get("third_beats", 0))
    lines.append("  corrections              %d cycles, table held at most %d entries"
                 % (stats.get("corrections", 0), stats["most_entries"]))
    lines.append("  later shots as candidate %d, of which overlapping %d"
                 % (stats.get("later_candidates", 0), stats.get("later_overlaps", 0)))
    blocked = stats["blocked"]
    lines.append("  in_ready low (edges)     %s" % ", ".join("%s %d" % item for item in sorted(blocked.items())))
    lines.extend(verdict(result))
    return lines


def settings(pairs):
    values = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        values[name] = int(value, 0)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="change a block setting, as named in Config")
    parser.add_argument("--workload", action="append", default=[], metavar="NAME=VALUE",
                        help="change a generator setting (step_bits, band_bits)")
    arguments = parser.parse_args()

    changes = settings(arguments.set)
    shots = sustained(**settings(arguments.workload))
    report = ["Sustained workload: %d shots, seed 0x2545F491, reset limits, both readies high" % len(shots)]
    if changes or arguments.workload:
        report.append("Changed: %s" % ", ".join(arguments.set + arguments.workload))
    report.extend(rules_only(shots, Limits()))
    for lanes in arguments.lanes:
        started = time.time()
        print("running LANES %d" % lanes, file=sys.stderr)
        result = run(shots, lanes=lanes, **changes)
        report.extend(figures(result))
        print("  done in %.1f s" % (time.time() - started), file=sys.stderr)

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
