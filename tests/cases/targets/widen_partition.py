#!/usr/bin/env python3
"""Write a copy of a partition DEF whose die is 30% wider, with the cells left where they are.

The target check must fail on this copy, because the utilization then falls under the accepted band.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
    match = pattern.search(text)
    if not match:
        print("widen_partition: no die area in %s" % source)
        return 1
    left, bottom, right, top = (int(value) for value in match.groups())
    wide = left + int(round((right - left) * 1.3))
    text = text[:match.start()] + "DIEAREA ( %d %d ) ( %d %d ) ;" % (left, bottom, wide, top) + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print("widen_partition: wrote %s with the die %.3f um wide instead of %.3f um" % (target, (wide - left) / 1000,
                                                                                      (right - left) / 1000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
