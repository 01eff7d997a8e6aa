"""Window port order of the second stepping"""

import argparse
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import directed
from aquifer_model import rtl_timeline, run
from workload import sustained

LANES = 3
SUSTAINED = (5, 6)
WORKLOADS = (SUSTAINED, (2, 5), (3, 6), (5, 4))
LONGEST_WAIT = 7
LATE_GOAL = 8
CYCLES_GOAL = 2500

# Figures of run r18 on the RTL (make late-causes), typed in for the comparison
R18 = {
    "late": 50, "late_search": 2, "late_read": 47, "late_correction": 1, "too_old": 29,
    "window_reads": 1349, "reads_held_by_write": 856, "tree_held": 877, "lookup_median": 19,
    "ages": (3343, 482, 175), "cycles_per_kshot": 2467, "latency": 36,
}

# Port orders and hand-overs on the RTL's timeline, each a label and its changes to the released settings
CASES = (
    ("released order", {}),
    ("new order", {"port_order": "rev2"}),
    ("new order, bound 4", {"port_order": "rev2", "write_wait_bound": 4}),
    ("new order, hand-over 2", {"port_order": "rev2", "handover": 2}),
    ("new order, bound 4, hand-over 2", {"port_order": "rev2", "write_wait_bound": 4, "handover": 2}),
    ("new order, bound 4, hand-over 2, first cycle by count",
     {"port_order": "rev2", "write_wait_bound": 4, "handover": 2, "first_read_limit": None}),
    ("new order, bound 4, hand-over 2, op register at once",
     {"port_order": "rev2", "write_wait_bound": 4, "handover": 2, "op_register_same_edge": True}),
    ("same, bound on every lost cycle, holding stores",
     {"port_order": "rev2", "write_wait_bound": 4, "handover": 2, "op_register_same_edge": True,
      "write_wait_counts": "all", "write_wait_holds_stores": True}),
    ("released order, hand-over 2", {"handover": 2}),
)

# The new order on the first plan's timeline, whose wait bound counts either reads or every lost cycle
PLAN_CASES = (
    ("released order", {}),
    ("new order", {"port_order": "rev2"}),
    ("new order, bound 4 counting reads", {"port_order": "rev2", "write_wait_bound": 4}),
    ("new order, bound 4 counting every loss",
     {"port_order": "rev2", "write_wait_bound": 4, "write_wait_counts": "all"}),
)


def figures(workload, settings):
    """Run one workload and keep the figures that the report prints"""
    step_bits, band_bits = workload
    shots = sustained(step_bits=step_bits, band_bits=band_bits)
    result = run(shots, lanes=LANES, **settings)
    stats = result.stats
    ages = Counter(stats["lookup_ages"])
    ordered = sorted(age for age, count in ages.items() for _ in range(count))
    late_reads = [shot for shot in stats["late_shots"] if shot["step"] == "read"]
    return {
        "late": sum(1 for violation in result.violations if "LATE" in violation.names),
        "late_search": stats.get("late_search", 0),
        "late_read": stats.get("late_read", 0),
        "late_correction": stats.get("late_correction", 0),
        "too_old": sum(1 for shot in late_reads
                       if shot["lookup_age"] > shot["first_read_limit"] and shot["lookup_age"] >= shot["read_limit"]),
        "window_reads": stats.get("window_reads", 0),
        "reads_held_by_write": stats.get("reads_held_by_write", 0),
        "tree_held": stats.get("tree_held"),
        "lookup_median": ordered[len(ordered) // 2],
        "ages": (sum(n for age, n in ages.items() if age <= 22), sum(n for age, n in ages.items() if 23 <= age <= 25),
                 sum(n for age, n in ages.items() if age > 25)),
        "cycles_per_kshot": round((result.accepted[-1] - result.accepted[0]) * 1000 / (len(shots) - 1)),
        "latency": max(result.latency),
        "waits": dict(stats["write_waits"]),
    }


def cut_run(settings):
    """Ten shots in a row, each cut into three rectangles: the longest run of piece writes"""
    result = run(directed.notch_cuts(10), lanes=LANES, **settings)
    return max(result.stats["write_waits"], default=0), max(result.latency)


def by_step(row):
    return "%d (%d, %d, %d)" % (row["late"], row["late_search"], row["late_read"], row["late_correction"])


def calibration_lines(old, calibrated):
    rows = (
        ("LATE shots (search, window read, correction)", by_step),
        ("window-read LATE too old for any read", lambda row: str(row["too_old"])),
        ("window reads", lambda row: "{:,}".format(row["window_reads"])),
        ("read requests held by writes, cycles", lambda row: str(row["reads_held_by_write"])),
        ("tree held by a full transfer queue, cycles",
         lambda row: "not modeled" if row["tree_held"] is None else str(row["tree_held"])),
        ("age at lookup, median", lambda row: str(row["lookup_median"])),
        ("age at lookup, 22 or less, 23 to 25, over 25", lambda row: "%d, %d, %d" % row["ages"]),
        ("cycles per 1,000 shots", lambda row: "{:,}".format(row["cycles_per_kshot"])),
        ("largest latency", lambda row: str(row["latency"])),
    )
    lines = ["Released order, sustained workload: the first plan's timeline, the RTL's timeline, and run r18",
             "  %-46s %-18s %-18s %s" % ("figure", "plan timeline", "RTL timeline", "r18")]
    for label, show in rows:
        lines.append("  %-46s %-18s %-18s %s" % (label, show(old), show(calibrated), show(R18)))
    return lines


def wait_histogram(waits):
    counts = [waits.get(wait, 0) for wait in range(LONGEST_WAIT + 1)]
    counts.append(sum(count for wait, count in waits.items() if wait > LONGEST_WAIT))
    return " ".join("%4d" % count for count in counts)


def case_lines(title, cases, rows):
    lines = [title,
             "  %-54s %-20s %-8s %-8s %-5s %s" % ("settings", "LATE (s, r, c)", "cycles", "latency", "wait",
                                                  "waits of 0 to %d cycles, then more" % LONGEST_WAIT)]
    for (label, _), row in zip(cases, rows):
        lines.append("  %-54s %-20s %-8s %-8d %-5d %s"
                     % (label, by_step(row), "{:,}".format(row["cycles_per_kshot"]), row["latency"],
                        max(row["waits"], default=0), wait_histogram(row["waits"])))
    return lines


def verdict_lines(rows):
    lines = ["Goals on the sustained workload: at most %d LATE shots, at most %s cycles per 1,000 shots, no shot write"
             " waiting more than %d cycles" % (LATE_GOAL, "{:,}".format(CYCLES_GOAL), LONGEST_WAIT)]
    for (label, _), row in zip(CASES, rows):
        misses = []
        if row["late"] > LATE_GOAL:
            misses.append("LATE %d" % row["late"])
        if row["cycles_per_kshot"] > CYCLES_GOAL:
            misses.append("cycles %s" % "{:,}".format(row["cycles_per_kshot"]))
        if max(row["waits"], default=0) > LONGEST_WAIT:
            misses.append("wait %d" % max(row["waits"]))
        lines.append("  %-54s %s" % (label, "meets all three" if not misses else "misses: " + ", ".join(misses)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--jobs", type=int, default=1, help="workload runs at a time")
    arguments = parser.parse_args()
    started = time.time()

    # Every run of the report, each a workload and its settings
    jobs = [(SUSTAINED, {})]
    jobs += [(SUSTAINED, settings) for _, settings in PLAN_CASES[1:]]
    for workload in WORKLOADS:
        jobs += [(workload, rtl_timeline(LANES, **changes)) for _, changes in CASES]
    print("running %d workload runs, %d at a time" % (len(jobs), arguments.jobs), file=sys.stderr)
    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        rows = list(pool.map(figures, *zip(*jobs)))
        cuts = list(pool.map(cut_run, [rtl_timeline(LANES, **changes) for _, changes in CASES]))

    plan_rows = rows[:len(PLAN_CASES)]
    rtl_rows = rows[len(PLAN_CASES):]
    per_workload = [rtl_rows[index:index + len(CASES)] for index in range(0, len(rtl_rows), len(CASES))]

    report = ["Window port order of the second stepping, LANES %d, 4,000 shots a workload, reset limits, both readies"
              " high" % LANES]
    report.extend(calibration_lines(plan_rows[0], per_workload[0][0]))
    report.extend(case_lines("First plan's timeline, sustained workload", PLAN_CASES, plan_rows))
    for workload, cases in zip(WORKLOADS, per_workload):
        name = "sustained workload" if workload == SUSTAINED else "denser workload"
        report.extend(case_lines("RTL's timeline, %s, %d x-step bits and %d y-band bits" % (name, *workload),
                                 CASES, cases))
    report.append("RTL's timeline, ten shots in a row each cut into three rectangles (directed case)")
    report.append("  %-54s %-14s %s" % ("settings", "largest wait", "largest latency"))
    for (label, _), (wait, latency) in zip(CASES, cuts):
        report.append("  %-54s %-14d %d" % (label, wait, latency))
    report.extend(verdict_lines(per_workload[0]))

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print("done in %.1f s" % (time.time() - started), file=sys.stderr)


if __name__ == "__main__":
    main()
