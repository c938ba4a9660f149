#!/usr/bin/env python3
"""Copy the RTL with the reset taken off the candidate-set valid register of the lane.

The reset check must fail on this copy, because the register then keeps its
unknown start value while the set is neither loaded nor taken.
"""

import os
import shutil
import sys

RESET = """    if (!port_rst_n || !core_rst_n) begin
      rsp_valid <= 1'b0;
    end else if (rsp_valid && rsp_ready) begin"""
NO_RESET = """    if (rsp_valid && rsp_ready) begin"""


def main():
    if len(sys.argv) < 3:
        print("usage: drop_valid_reset.py FOLDER RTL_FILE...")
        return 2
    folder, sources = sys.argv[1], sys.argv[2:]
    os.makedirs(folder, exist_ok=True)
    copies = []
    changed = 0
    for source in sources:
        target = os.path.join(folder, os.path.basename(source))
        shutil.copyfile(source, target)
        copies.append(target)
        if os.path.basename(source) != "kitwe_lane.sv":
            continue

        # Remove the reset branch of rsp_valid, and nothing else
        with open(target) as handle:
            text = handle.read()
        if text.count(RESET) != 1:
            print("drop_valid_reset: the reset of rsp_valid is not found once in %s" % source)
            return 1
        with open(target, "w") as handle:
            handle.write(text.replace(RESET, NO_RESET))
        changed += 1
    if changed != 1:
        print("drop_valid_reset: kitwe_lane.sv is not among the sources")
        return 1
    with open(os.path.join(folder, "rtl.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print("drop_valid_reset: wrote %d files to %s, rsp_valid of kitwe_lane has no reset" % (len(copies), folder))
    return 0


if __name__ == "__main__":
    sys.exit(main())
