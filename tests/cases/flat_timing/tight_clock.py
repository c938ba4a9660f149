#!/usr/bin/env python3
"""Write a copy of the top's functional constraints with core_clk at half its period.

Flat timing must fail on this copy, because no register-to-register path of the design fits in 357 ps.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"^(create_clock -name core_clk -period )(\d+(?:\.\d+)?)", re.M)
    match = pattern.search(text)
    if not match:
        print("tight_clock: no core_clk clock in %s" % source)
        return 1
    period = float(match.group(2)) / 2
    text = text[:match.start()] + "%s%g" % (match.group(1), period) + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print("tight_clock: wrote %s with core_clk at %g ps" % (target, period))
    return 0


if __name__ == "__main__":
    sys.exit(main())
