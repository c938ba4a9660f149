#!/usr/bin/env python3
"""Write a copy of a placed netlist with its first two-input AND gate turned into an OR gate.

The equivalence check must fail on this copy.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # Swap the cell of the first AND2x2, which has the same pins as OR2x2
    pattern = re.compile(r"^(\s*)AND2x2_ASAP7_75t_([RL])(\s+)(\S+)", re.MULTILINE)
    found = pattern.search(text)
    if not found:
        print("swap_gate: no AND2x2 gate in %s" % source)
        return 1
    swapped = text[:found.start()] + pattern.sub(r"\1OR2x2_ASAP7_75t_\2\3\4", text[found.start():], count=1)

    with open(target, "w") as handle:
        handle.write(swapped)
    print("swap_gate: wrote %s with gate %s turned from AND2x2 to OR2x2" % (target, found.group(4)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
