#!/usr/bin/env python3
"""Plant an M4 wire inside a bank's pin edge."""

import re
import sys

MASTER = "fakeram_256x128"
INSET_NM = 150
LENGTH_NM = 2000
WIDTH_NM = 24


def main():
    source, kit_lef, target, expected = sys.argv[1:5]

    # Read the bank size
    with open(kit_lef) as handle:
        size = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+) ;" % MASTER, handle.read(), re.S)
    if not size:
        print("plant wire: no size of %s in %s" % (MASTER, kit_lef))
        return 2
    width, height = (round(float(value) * 1000) for value in size.groups())

    # Copy the DEF, planting the wire into the first routed net that spans several lines
    component = re.compile(r"^\s*- (\S+) %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;" % MASTER)
    bank = None
    planted = None
    in_nets = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(line)
            if bank is None:
                match = component.match(line)
                if match:
                    bank = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
                continue
            if line.startswith("NETS "):
                in_nets = True
            elif in_nets and planted is None and line.lstrip().startswith("- "):
                net = line.split()[1]
            elif in_nets and planted is None and "+ ROUTED" in line and not line.rstrip().endswith(";"):
                name, x, y, orientation = bank

                # Place the wire INSET_NM inside the pin edge, half-way along it, on M4's own direction
                if orientation == "E":
                    middle, edge_y = x + height // 2, y + width - INSET_NM
                    start, end = middle - LENGTH_NM // 2, middle + LENGTH_NM // 2
                elif orientation == "W":
                    middle, edge_y = x + height // 2, y + INSET_NM
                    start, end = middle - LENGTH_NM // 2, middle + LENGTH_NM // 2
                elif orientation == "N":
                    edge_y = y + height // 2
                    start, end = x + INSET_NM, x + INSET_NM + LENGTH_NM
                elif orientation == "FN":
                    edge_y = y + height // 2
                    start, end = x + width - INSET_NM - LENGTH_NM, x + width - INSET_NM
                else:
                    print("plant wire: bank %s is placed %s, and only N, FN, E and W are handled" % (name, orientation))
                    return 2
                writer.write("      NEW M4 ( %d %d ) ( %d %d )\n" % (start, edge_y, end, edge_y))
                half = WIDTH_NM // 2
                planted = (net, name, (start - half, edge_y - half, end + half, edge_y + half))
    if bank is None or planted is None:
        print("plant wire: no placed %s or no routed net in %s" % (MASTER, source))
        return 2
    net, name, rect = planted
    print("plant wire: net %s gets an M4 wire (%.3f %.3f) (%.3f %.3f) um inside the pin edge of %s" % (
        (net,) + tuple(value / 1000 for value in rect) + (name,)))

    # Write what the query must list
    with open(expected, "w") as handle:
        handle.write("%s\n(%.3f %.3f) (%.3f %.3f)\n" % ((net.replace("\\", ""),) + tuple(value / 1000 for value in rect)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
