#!/usr/bin/env python3
"""Probe: ends of the top's wires near the partition-edge blockages.

The partition-edge stage turns the partition's supply shapes outside its
outline into routing blockages of the top (runs/partition_edge.rst). The
router keeps its side spacing to them, and this probe looks for the ends of
vertical wires on one layer (M5 by default) that stop short of a blockage by
less than the layer's end spacing (M5.S.2, 0.040 um). A wire's end reaches
past its end point by half its width (0.012 um), or by the via's enclosure
(0.023 um) where a via stands there. The stage's obstructions reach past the
shapes, so with --shapes the probe measures to the shapes that the stage lists
(build/kitwe_mvx/edge_shapes) in place of the DEF's blockages. Exit 0: none;
1: some, listed; 2: the DEF or the list could not be read.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*([\d*-]+)\s+([\d*-]+)(?:\s+-?\d+)?\s*\)")


def read(path, layer):
    blockages, segments, vias = set(), [], set()
    section, net = None, None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("BLOCKAGES"):
                section = "blockages"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END BLOCKAGES") or text.startswith("END NETS"):
                section = None
            elif section == "blockages":
                match = re.search(r"LAYER %s RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % layer, text)
                if match:
                    blockages.add(tuple(int(value) for value in match.groups()))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                match = re.search(r"(?:ROUTED|NEW) (\w+) (.*)", text)
                if not match:
                    continue
                wire_layer, rest = match.groups()
                points, x, y = [], None, None
                for a, b in POINT.findall(rest):
                    x = x if a == "*" else int(a)
                    y = y if b == "*" else int(b)
                    if x is None or y is None:
                        raise ValueError("a point with no earlier coordinate: %s" % text)
                    points.append((x, y))
                if len(points) == 1 and "VIA" in rest.split(")")[-1]:
                    vias.add((net, points[0]))
                elif wire_layer == layer and len(points) == 2 and "RECT" not in rest:
                    segments.append((net, points[0], points[1]))
    return units, sorted(blockages), segments, vias


def read_shapes(path, layer):
    shapes = set()
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                raise ValueError("a line of the shape list without a layer and four numbers: %s" % line.strip())
            if fields[0] == layer:
                shapes.add(tuple(int(value) for value in fields[1:]))
    return sorted(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--spacing", type=float, default=0.040, help="end spacing in um")
    parser.add_argument("--shapes", help="list of the shapes (layer and box in database units) in place of the DEF's blockages")
    arguments = parser.parse_args()
    try:
        units, blockages, segments, vias = read(arguments.def_file, arguments.layer)
        if arguments.shapes:
            blockages = read_shapes(arguments.shapes, arguments.layer)
    except (OSError, ValueError, IndexError, UnboundLocalError) as error:
        print("ERROR edge eol probe: unreadable input (%s)" % error)
        return 2
    if not blockages or not segments:
        print("ERROR edge eol probe: %d %s blockages and %d %s wires read; nothing to judge"
              % (len(blockages), arguments.layer, len(segments), arguments.layer))
        return 2
    half, enclosure, limit = 0.012 * units, 0.023 * units, arguments.spacing * units
    found = []
    for net, (x1, y1), (x2, y2) in segments:
        if x1 != x2:
            continue
        for bx1, by1, bx2, by2 in blockages:
            if not (bx1 < x1 + half and x1 - half < bx2):
                continue
            for end, upward in ((min(y1, y2), False), (max(y1, y2), True)):
                reach = enclosure if (net, (x1, end)) in vias else half
                gap = by1 - (end + reach) if upward else (end - reach) - by2
                if 0 <= gap < limit:
                    found.append((net, x1 / units, end / units, gap / units, (bx1, by1, bx2, by2)))
    print("edge eol probe: %s, %d %s %s, %d %s wire segments"
          % (arguments.def_file, len(blockages), arguments.layer,
             "shapes of " + arguments.shapes if arguments.shapes else "blockages", len(segments), arguments.layer))
    for net, x, y, gap, box in found:
        print("FAIL %s end at (%.3f %.3f) stands %.3f um from the blockage %s, under %.3f um"
              % (net, x, y, gap, box, arguments.spacing))
    if found:
        print("edge eol probe: %d wire ends under the end spacing" % len(found))
        return 1
    print("PASS edge eol probe: no wire end under the end spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
