#!/usr/bin/env python3
"""Remove output ports from the top module of a flat netlist."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: remove_ports.py NETLIST COPY PORT...")
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    # Find the port list of the first module
    header = re.search(r"module\s+\S+\s*\(([^;]*)\);", text)
    if not header:
        print("remove_ports: no module header in %s" % source)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            print("remove_ports: %s has no port %s" % (source, port))
            return 1
        names.remove(port)

        # Keep the net as a wire, so that its drivers stay connected to something declared
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.MULTILINE)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            print("remove_ports: %s is not declared as an output in %s" % (port, source))
            return 1
        print("remove_ports: removed output %s" % port)

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print("remove_ports: wrote %s" % target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
