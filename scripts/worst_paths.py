#!/usr/bin/env python3
# Worst path of each class in stage timing reports
import re
import sys

# The ECO stages write, for each scene in turn, setup and hold endpoint lists with full paths after each
SCENES = ["slow", "fast", "shift_slow", "shift_fast"]
HEADER = re.compile(r"^(max|min)_delay/(setup|hold) group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read_report(path):
    worst = {}
    scene = -1
    side = None
    group = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        header = HEADER.match(line)
        if header:
            new_side = header.group(2)
            if side != new_side and new_side == "setup":
                scene += 1
            side = new_side
            group = header.group(3)
            continue
        endpoint = ENDPOINT.match(line.strip())
        if endpoint and group is not None:
            if scene < 0 or scene >= len(SCENES):
                raise ValueError(f"{path}: more scenes than {len(SCENES)}")
            key = (SCENES[scene], side, group)
            slack = float(endpoint.group(4))
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, endpoint.group(1))
        elif line.startswith("Startpoint:"):
            group = None
    if not worst:
        raise ValueError(f"{path}: no endpoint lists")
    return worst


def main():
    if len(sys.argv) < 2:
        print("usage: worst_paths.py NAME=REPORT...")
        return 2
    stages = []
    try:
        for argument in sys.argv[1:]:
            name, _, path = argument.partition("=")
            stages.append((name, read_report(path)))
    except (OSError, ValueError) as error:
        print(f"worst_paths: FAIL {error}")
        return 1

    # One row for each scene, side and class, one column of slack for each stage
    keys = sorted({key for _, worst in stages for key in worst}, key=lambda key: (SCENES.index(key[0]), key[1], key[2]))
    print("| scene | check | class | " + " | ".join(name for name, _ in stages) + " | worst endpoint, last stage |")
    print("|---|---|---|" + "---|" * len(stages) + "---|")
    for key in keys:
        cells = [f"{worst[key][0]:+.3f}" if key in worst else "-" for _, worst in stages]
        last = stages[-1][1].get(key, (0.0, "-"))[1]
        print(f"| {key[0]} | {key[1]} | {key[2]} | " + " | ".join(cells) + f" | {last} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
