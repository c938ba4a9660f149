#!/usr/bin/env python3
"""Write a copy of a partition DEF with two in five standard cells swapped to their SLVT masters.

The target check must fail on this copy, because the SLVT share is then about 40%, above 32%.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    head, body, tail = re.split(r"(?<=\n)(?=COMPONENTS \d+ ;\n)|(?<=\n)(?=END COMPONENTS)", text, maxsplit=2)
    count = 0
    seen = 0

    def swap(match):
        nonlocal count, seen
        seen += 1
        if seen % 5 >= 2:
            return match.group(0)
        count += 1
        return match.group(1) + "_SL"

    pattern = re.compile(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t)_[RL](?= )")
    body = pattern.sub(swap, body)
    if count == 0:
        print("swap_to_slvt: no RVT or LVT cell found in %s" % source)
        return 1
    with open(target, "w") as handle:
        handle.write(head + body + tail)
    print("swap_to_slvt: wrote %s with %d of %d cells swapped to SLVT" % (target, count, seen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
