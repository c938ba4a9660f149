#!/usr/bin/env python3
"""Write a copy of a netlist with the SI pin of one scan flop tied to its own D net.

The scan shift check must fail on this copy, because the chain through that
flop is broken and the flops behind it shift functional data.
"""

import re
import sys

FLOP = re.compile(r"^(\s*SDFH\w+\s+(\S+)\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)


def main():
    if len(sys.argv) != 4:
        print("usage: retie_scan_input.py NETLIST COPY FLOP_NUMBER")
        return 2
    source, target, number = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        text = handle.read()

    # Take the numbered scan flop in file order
    flops = list(FLOP.finditer(text))
    if len(flops) <= number:
        print("retie_scan_input: %s has only %d scan flops" % (source, len(flops)))
        return 1
    flop = flops[number]
    pins = flop.group(3)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    scan = re.search(r"\.SI\(([^()]*)\)", pins)
    if not data or not scan:
        print("retie_scan_input: flop %s has no D or SI connection" % flop.group(2))
        return 1

    # Tie SI to the D net in place of the previous flop of the chain
    pins = pins[:scan.start()] + ".SI(%s)" % data.group(1) + pins[scan.end():]
    start, end = flop.span(3)
    with open(target, "w") as handle:
        handle.write(text[:start] + pins + text[end:])
    print("retie_scan_input: wrote %s with SI of %s moved from %s to %s" % (
        target, flop.group(2), scan.group(1).strip(), data.group(1).strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
