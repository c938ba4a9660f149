#!/usr/bin/env python3
"""Write a copy of the top's parasitics with 2 pF more on the net of the core_clk port.

The insertion check must fail on this copy, because that load delays every sink far past 650 ps.
With "none" as the source, the copy holds that one net alone.
"""

import re
import sys

EXTRA_PF = 2.0
HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "kitwe_mvx"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def alone():
    return HEADER + "*D_NET core_clk %g\n*CONN\n*P core_clk I\n*CAP\n1 core_clk %g\n*END\n" % (EXTRA_PF, EXTRA_PF)


def loaded(text):
    unit = re.search(r"^\*C_UNIT (\S+) (\S+)", text, re.M)
    if not unit:
        raise ValueError("no *C_UNIT line")
    scale = float(unit.group(1)) * {"PF": 1.0, "FF": 1e-3}[unit.group(2).upper()]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    keys = [key for key, name in names.items() if name == "core_clk"] + ["core_clk"]
    for key in keys:
        net = re.search(r"^\*D_NET %s (\S+)\n(.*?)^\*END$" % re.escape(key), text, re.S | re.M)
        if net:
            break
    else:
        raise ValueError("no *D_NET for core_clk")
    port = re.search(r"^\*P (\S+) ", net.group(2), re.M)
    cap = re.search(r"^\*CAP\n", net.group(2), re.M)
    if not (port and cap):
        raise ValueError("the core_clk net has no port or no *CAP section")
    extra = EXTRA_PF / scale
    body = net.group(2)
    body = body[:cap.end()] + "0 %s %g\n" % (port.group(1), extra) + body[cap.end():]
    total = float(net.group(1)) + extra
    return text[:net.start()] + "*D_NET %s %g\n" % (key, total) + body + "*END" + text[net.end():]


def main():
    source, target = sys.argv[1], sys.argv[2]
    try:
        if source == "none":
            text = alone()
        else:
            with open(source) as handle:
                text = loaded(handle.read())
    except (OSError, ValueError) as error:
        print("load_clock_port: %s: %s" % (source, error))
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    print("load_clock_port: wrote %s with %g pF more on the core_clk port net" % (target, EXTRA_PF))
    return 0


if __name__ == "__main__":
    sys.exit(main())
