#!/usr/bin/env python3
"""Write a copy of a placed partition DEF with its first motion-field bank turned by 90 degrees.

The floorplan check must fail on this copy, because a bank must stand upright.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(- \S+ fakeram_256x128\s+\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )(\S+)")
    rotated, count = pattern.subn(r"\1E", text, count=1)
    if count != 1:
        print("rotate_bank: no motion-field bank found in %s" % source)
        return 1
    with open(target, "w") as handle:
        handle.write(rotated)
    print("rotate_bank: wrote %s with one bank turned to E" % target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
