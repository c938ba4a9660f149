#!/usr/bin/env python3
"""Write a copy of the top DEF with u_part1 moved 5 um east, away from u_part0.

The target check must fail on this copy, because the north channel is then wider than 12 um.
"""

import re
import sys

SHIFT_NM = 5000


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(- u_part1 kitwe_part \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+)( -?\d+ \))")
    moved, count = pattern.subn(lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + SHIFT_NM, match.group(3)),
                                text, count=1)
    if count != 1:
        print("move_partition: no placed u_part1 in %s" % source)
        return 1
    with open(target, "w") as handle:
        handle.write(moved)
    print("move_partition: wrote %s with u_part1 moved %.1f um east" % (target, SHIFT_NM / 1000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
