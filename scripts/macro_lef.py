#!/usr/bin/env python3
"""Write a copy of an SRAM LEF whose supply stripes stop where its obstruction starts."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="M4")
    arguments = parser.parse_args()
    lines = open(arguments.source).read().splitlines()

    # Find where the obstruction of the pin layer starts
    start = None
    in_obs = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer == arguments.layer:
            start = float(words[1])
    if start is None:
        sys.exit(f"macro lef: no {arguments.layer} obstruction in {arguments.source}")

    # Pull the supply stripes of that layer back to it
    output = []
    supply = False
    layer = None
    moved = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            supply = False
        elif words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            supply = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["OBS"]:
            supply = False
        elif supply and layer == arguments.layer and words[:1] == ["RECT"] and float(words[1]) < start:
            indent = line[: len(line) - len(line.lstrip())]
            line = f"{indent}RECT {start:.3f} {words[2]} {words[3]} {words[4]} ;"
            moved += 1
        output.append(line)
    if moved == 0:
        sys.exit(f"macro lef: no supply stripe of {arguments.layer} starts before {start}")
    open(arguments.target, "w").write("\n".join(output) + "\n")
    print(f"macro lef: {moved} supply stripes on {arguments.layer} now start at x = {start} um, as the obstruction does")


if __name__ == "__main__":
    main()
