#!/usr/bin/env python3
"""Open the obstructions of a block abstract along the edges that hold its pins."""

import argparse
import re
import sys

# Depth of the strip kept open along an edge with pins, in um, about half a row
DEPTH = 0.15


def subtract(rect, windows):
    """Return rect less the union of windows, as rectangles merged along x."""
    x0, y0, x1, y1 = rect
    inside = [w for w in windows if w[0] < x1 and w[2] > x0 and w[1] < y1 and w[3] > y0]
    if not inside:
        return [rect]
    xs = sorted({x0, x1, *[min(max(w[0], x0), x1) for w in inside], *[min(max(w[2], x0), x1) for w in inside]})
    ys = sorted({y0, y1, *[min(max(w[1], y0), y1) for w in inside], *[min(max(w[3], y0), y1) for w in inside]})
    pieces = []
    for low, high in zip(ys, ys[1:]):
        row = [w for w in inside if w[1] < high and w[3] > low]
        start = None
        for left, right in zip(xs, xs[1:]):
            covered = any(w[0] <= left and w[2] >= right for w in row)
            if not covered and start is None:
                start = left
            if covered and start is not None:
                pieces.append((start, low, left, high))
                start = None
        if start is not None:
            pieces.append((start, low, xs[-1], high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    lines = open(arguments.source).read().splitlines()

    # Read the outline and the pin shapes by layer
    # Supply pins are straps over the whole block and keep their obstructions.
    size = None
    pins = {}
    layer = None
    shapes = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            shapes = []
        elif shapes is not None and words[:2] == ["USE", "POWER"] or shapes is not None and words[:2] == ["USE", "GROUND"]:
            shapes = None
        elif shapes is not None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif shapes is not None and words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif shapes is not None and len(words) == 2 and words[0] == "END":
            for name, rect in shapes:
                pins.setdefault(name, []).append(rect)
            shapes = None
    if size is None or not pins:
        sys.exit("pin windows: no outline or no pins in the abstract")
    width, height = size

    # Open a strip along each edge that holds pins of a layer, on that layer alone
    # Windows one track wide were too narrow, because the router holds a wire to the wider spacing of a large obstruction.
    windows = {}
    for name, shapes in pins.items():
        for x0, y0, x1, y1 in shapes:
            if y0 <= 0.0:
                strip = (-1.0, -1.0, width + 1.0, DEPTH)
            elif y1 >= height:
                strip = (-1.0, height - DEPTH, width + 1.0, height + 1.0)
            elif x0 <= 0.0:
                strip = (-1.0, -1.0, DEPTH, height + 1.0)
            elif x1 >= width:
                strip = (width - DEPTH, -1.0, width + 1.0, height + 1.0)
            else:
                sys.exit(f"pin windows: a {name} pin at {x0} {y0} lies on no edge")
            windows.setdefault(name, set()).add(strip)

    # Rewrite each obstruction clipped to the outline and less the windows of its layer
    output = []
    in_obs = False
    layer = None
    opened = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            rect = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
            if rect[0] >= rect[2] or rect[1] >= rect[3]:
                continue
            pieces = subtract(rect, windows.get(layer, []))
            opened += len(pieces) - 1
            indent = re.match(r"\s*", line).group(0)
            output.extend(f"{indent}RECT  {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;" for a, b, c, d in pieces)
            continue
        output.append(line)
    open(arguments.target, "w").write("\n".join(output) + "\n")
    count = sum(len(shapes) for shapes in pins.values())
    print(f"pin windows: {count} pin shapes on {len(pins)} layers, obstructions split into {opened} more rectangles")


if __name__ == "__main__":
    main()
