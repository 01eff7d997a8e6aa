#!/usr/bin/env python3
# ECO cells touched
import re
import sys

PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
MACRO = re.compile(r"^RM_")


def read_components(path, leave_out=None):
    cells = {}
    left_out = 0
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unparsed component: {statement.strip()[:80]}")
        name, master = words[1], words[2]
        if leave_out and name.startswith(leave_out):
            left_out += 1
            continue
        if PHYSICAL_ONLY.match(master) or MACRO.match(master):
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise ValueError(f"{path}: component {name} is not placed")
        cells[name] = (master, place.group(2), place.group(3), place.group(4))
    if leave_out:
        print(f"touched: {path}: {left_out} cells named {leave_out}* left out")
    return cells


def count(base_path, base, eco, limit, named):
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    moved = [name for name in eco if name in base and eco[name][1:] != base[name][1:]]
    touched = len(added) + len(removed) + len(set(resized) | set(moved))
    percent = 100.0 * touched / len(base)

    label = f" {base_path}:" if named else ""
    print(f"touched: base{label} {len(base)} standard cells, ECO {len(eco)}")
    print(f"touched: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    verdict = "PASS" if percent <= limit else "FAIL"
    print(f"touched: {verdict} {touched} cells touched, {percent:.2f}% of the base against {limit:.2f}%")
    return verdict == "PASS"


def main():
    arguments = sys.argv[1:]
    leave_out = None
    if arguments[:1] == ["--leave-out"] and len(arguments) > 1:
        leave_out = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3 or len(arguments) % 2 == 0:
        print("usage: touched.py [--leave-out PREFIX] BASE.def ECO.def LIMIT_PERCENT [EARLIER_BASE.def LIMIT_PERCENT]...")
        return 2
    eco_path = arguments[1]
    pairs = [(arguments[0], arguments[2])] + list(zip(arguments[3::2], arguments[4::2]))
    try:
        limits = [float(limit) for _, limit in pairs]
        eco = read_components(eco_path, leave_out)
        bases = [read_components(base_path, leave_out) for base_path, _ in pairs]
    except (OSError, ValueError) as error:
        print(f"touched: FAIL {error}")
        return 1
    for (base_path, _), base in zip(pairs, bases):
        if not base:
            print(f"touched: FAIL {base_path} has no standard cells")
            return 1

    # Compare by instance name, once against each base
    passed = [count(base_path, base, eco, limit, len(pairs) > 1)
              for (base_path, _), base, limit in zip(pairs, bases, limits)]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
