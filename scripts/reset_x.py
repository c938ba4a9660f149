#!/usr/bin/env python3
"""Four-state reset check of the top's control outputs."""

import argparse
import fnmatch
import json
import re
import sys

PORT = re.compile(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*[,)]")


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"\bmodule\s+%s\b(.*?)\);" % re.escape(top), text, re.DOTALL)
    if not found:
        raise ValueError("no module %s in %s" % (top, path))
    header = found.group(1) + ")"
    ports = [{"direction": direction, "width": width or "", "name": name}
             for direction, width, name in PORT.findall(header)]
    if not ports:
        raise ValueError("no ports found in the header of %s" % top)
    return ports


def run_bench(options):
    try:
        ports = read_ports(options.source, options.top)
    except (OSError, ValueError) as problem:
        print("reset_x: FAIL, %s" % problem)
        return 1
    clocks = {item.split("=")[0]: float(item.split("=")[1]) for item in options.clock}
    resets = {item.split("=")[0]: float(item.split("=")[1]) for item in options.reset}
    names = {port["name"] for port in ports}
    for name in list(clocks) + list(resets):
        if name not in names:
            print("reset_x: FAIL, %s has no port %s" % (options.top, name))
            return 1
    control = re.compile(options.control)
    checked = []
    for port in ports:
        if port["direction"] == "output" and control.search(port["name"]):
            clock = next(iter(clocks))
            for pattern in options.port_clock:
                glob, name = pattern.split("=")
                if fnmatch.fnmatch(port["name"], glob):
                    clock = name
            checked.append((port, clock))
    if not checked:
        print("reset_x: FAIL, no output of %s matches %s" % (options.top, options.control))
        return 1

    release = max(resets.values())
    window = options.cycles * max(clocks.values())
    lines = ["// Reset check testbench written by scripts/reset_x.py", "`timescale 1ns/1ps", "",
             "module reset_x_tb;"]
    for package in options.package:
        lines.append("  import %s::*;" % package)
    lines.append("")

    # Declare the ports, resets low and every other input at 0
    connections = []
    for port in ports:
        width = port["width"] + " " if port["width"] else ""
        if port["direction"] == "input":
            lines.append("  logic %s%s = '0;" % (width, port["name"]))
        else:
            lines.append("  logic %s%s;" % (width, port["name"]))
        connections.append("    .%s(%s)" % (port["name"], port["name"]))
    lines += ["", "  %s dut (" % options.top, ",\n".join(connections), "  );", ""]

    # Run the clocks from time zero, each with its own phase
    for position, (clock, period) in enumerate(clocks.items()):
        lines.append("  initial begin")
        lines.append("    #%.4f;" % (position * period / (2 * len(clocks) + 1)))
        lines.append("    forever #%.4f %s = ~%s;" % (period / 2, clock, clock))
        lines.append("  end")
    lines.append("")

    # Hold each reset for its length, counting the rising edges of every clock meanwhile
    for reset, length in resets.items():
        lines.append("  initial begin")
        lines.append("    #%.4f %s = 1'b1;" % (length, reset))
        lines.append("  end")
    for clock in clocks:
        for reset in resets:
            lines.append("  int %s_edges_in_%s = 0;" % (clock, reset))
            lines.append("  always @(posedge %s) if (%s !== 1'b1) %s_edges_in_%s++;" % (clock, reset, clock, reset))
    lines.append("")

    # Count unknown samples of each control output on the falling edges of its clock
    lines.append("  localparam int PORTS = %d;" % len(checked))
    lines.append("  int samples [PORTS];")
    lines.append("  int unknown [PORTS];")
    lines.append("  realtime first [PORTS];")
    lines.append("  bit checking = 1'b0;")
    lines.append("")
    for clock in clocks:
        members = [(index, port) for index, (port, port_clock) in enumerate(checked) if port_clock == clock]
        if not members:
            continue
        lines.append("  always @(negedge %s) begin" % clock)
        lines.append("    if (checking) begin")
        for index, port in members:
            lines.append("      samples[%d]++;" % index)
            lines.append("      if ($isunknown(%s)) begin" % port["name"])
            lines.append("        if (unknown[%d] == 0) first[%d] = $realtime;" % (index, index))
            lines.append("        unknown[%d]++;" % index)
            lines.append("      end")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("  initial begin")
    lines.append("    string path;")
    lines.append("    int file;")
    lines.append("    if (!$value$plusargs(\"result=%s\", path)) path = \"reset_x.txt\";")
    lines.append("    $display(\"reset_x_tb: resets released by %.3f ns, checking %d control outputs for %.3f ns\");" % (release, len(checked), window))
    lines.append("    #%.4f;" % release)
    lines.append("    checking = 1'b1;")
    lines.append("    #%.4f;" % window)
    lines.append("    checking = 1'b0;")
    lines.append("    file = $fopen(path, \"w\");")
    for clock in clocks:
        for reset in resets:
            lines.append("    $fwrite(file, \"edges %s %s %%0d\\n\", %s_edges_in_%s);" % (clock, reset, clock, reset))
    for index, (port, clock) in enumerate(checked):
        lines.append("    $fwrite(file, \"port %s %s %%0d %%0d %%0.3f\\n\", samples[%d], unknown[%d], first[%d]);" % (
            port["name"], clock, index, index, index))
    lines.append("    $fclose(file);")
    lines.append("    $display(\"reset_x_tb: wrote %s\", path);")
    lines.append("    $finish;")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    with open(options.ports, "w") as handle:
        json.dump({"top": options.top, "ports": [port["name"] for port, clock in checked],
                   "clocks": clocks, "resets": resets}, handle, indent=1)
    print("reset_x: wrote %s checking %d control outputs of %s: %s" % (
        options.output, len(checked), options.top, " ".join(port["name"] for port, clock in checked)))
    return 0


def run_check(options):
    with open(options.ports) as handle:
        expected = json.load(handle)
    records = {}
    edges = []
    try:
        with open(options.result) as handle:
            for line in handle:
                parts = line.split()
                if parts and parts[0] == "port" and len(parts) == 6:
                    records[parts[1]] = (parts[2], int(parts[3]), int(parts[4]), float(parts[5]))
                elif parts and parts[0] == "edges" and len(parts) == 4:
                    edges.append((parts[1], parts[2], int(parts[3])))
                else:
                    print("reset_x: FAIL, unreadable line in %s: %s" % (options.result, line.strip()))
                    return 1
    except OSError as problem:
        print("reset_x: FAIL, no record from the simulation: %s" % problem)
        return 1

    label = options.label or expected["top"]
    print("reset_x: %s" % label)
    for clock, reset, count in edges:
        print("reset_x: %d rising edges of %s while %s was low" % (count, clock, reset))
    failed = 0
    print("reset_x: %-18s  %-8s  %7s  %7s  %s" % ("output", "clock", "samples", "unknown", "result"))
    for name in expected["ports"]:
        if name not in records:
            print("reset_x: %-18s  no record  FAIL" % name)
            failed += 1
            continue
        clock, samples, unknown, first = records[name]
        verdict = "PASS" if samples > 0 and unknown == 0 else "FAIL"
        note = ""
        if unknown:
            note = ", first unknown at %.3f ns" % first
        elif samples == 0:
            note = ", never sampled"
        print("reset_x: %-18s  %-8s  %7d  %7d  %s%s" % (name, clock, samples, unknown, verdict, note))
        failed += verdict == "FAIL"
    if failed:
        print("reset_x: FAIL, %d of %d control outputs were unknown or unsampled after reset" % (failed, len(expected["ports"])))
        return 1
    print("reset_x: PASS, every control output of %s was 0 or 1 after reset" % label)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    bench = commands.add_parser("bench", help="write the testbench from the port list of the top's source")
    bench.add_argument("--source", required=True, help="file with the top's port declarations")
    bench.add_argument("--top", required=True)
    bench.add_argument("--package", action="append", default=[], help="package the port widths use")
    bench.add_argument("--clock", action="append", required=True, help="NAME=PERIOD in ns, the first is the default clock of an output")
    bench.add_argument("--reset", action="append", required=True, help="NAME=LENGTH in ns, active low from time zero")
    bench.add_argument("--port-clock", action="append", default=[], help="GLOB=CLOCK for outputs of another clock")
    bench.add_argument("--control", default=r"(valid|ready|last)$", help="pattern of the control outputs")
    bench.add_argument("--cycles", type=int, default=200, help="length of the window after release, in cycles of the slowest clock")
    bench.add_argument("--output", required=True)
    bench.add_argument("--ports", required=True, help="JSON list of the checked outputs")

    check = commands.add_parser("check", help="judge what the testbench recorded")
    check.add_argument("--ports", required=True)
    check.add_argument("--result", required=True)
    check.add_argument("--label")

    options = parser.parse_args()
    if options.command == "bench":
        return run_bench(options)
    return run_check(options)


if __name__ == "__main__":
    sys.exit(main())
