#!/usr/bin/env python3
"""Scan shift check of gate-level netlists."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, Nets, read_modules  # noqa: E402


def evaluate(expression, values):
    """Evaluate a Verilog expression of one-bit names on 0 and 1."""
    text = re.sub(r"1'b([01])", r"\1", expression)
    text = re.sub(r"[A-Za-z_]\w*", lambda found: str(values[found.group(0)]), text)
    return eval(text, {"__builtins__": {}}) & 1


class Library:
    """Classify the standard cells by their Liberty functions."""

    def __init__(self, path, scan_pin, enable_pin):
        with open(path) as handle:
            self.cells = json.load(handle)
        self.scan_pin = scan_pin
        self.enable_pin = enable_pin
        self.kinds = {}
        for name, cell in self.cells.items():
            self.kinds[name] = self.classify(cell)

    def classify(self, cell):
        inputs = cell["inputs"]
        outputs = cell["outputs"]
        if cell["clock_gate"]:
            return ("gate", "CLK", next(iter(outputs)))
        if len(inputs) == 1 and len(outputs) == 1:
            (output, function), = outputs.items()
            if function == inputs[0]:
                return ("buffer", inputs[0], output, 0)
            if function == "~" + inputs[0]:
                return ("buffer", inputs[0], output, 1)
        if "next_state" in cell and self.scan_pin in inputs and self.enable_pin in inputs and len(outputs) == 1:
            (output, function), = outputs.items()
            shifted = []
            for scan_value in (0, 1):
                values = {pin: 0 for pin in inputs}
                values[self.scan_pin] = scan_value
                values[self.enable_pin] = 1
                values[cell["state"]] = evaluate(cell["next_state"], values)
                shifted.append(evaluate(function, values))
            if shifted in ([0, 1], [1, 0]):
                return ("scan", self.scan_pin, output, shifted[0])
        return ("logic",)


class Level:
    """Chains of one module, with its hardened blocks entered as chain segments."""

    def __init__(self, modules, name, library, options, blocks):
        self.module = modules[name]
        self.library = library
        self.options = options
        self.blocks = blocks
        self.nets = Nets(self.module)
        self.loads = {}
        self.drivers = {}
        self.port_nets = {}
        for port, direction in self.module.ports.items():
            for bit in self.module.bits(port):
                net = self.nets.find(bit)
                self.port_nets.setdefault(net, []).append((bit, direction))
                if direction == "input":
                    self.drivers[net] = ("port", bit)
        for instance in self.module.instances:
            directions = self.pin_directions(instance)
            block = self.blocks.get(instance.cell)
            for pin, bits in instance.pins.items():
                if len(bits) == 1 and (block is None or pin not in block.module.ranges):
                    names = [pin]
                else:
                    names = ["%s[%d]" % (pin, index) for index in self.block_indices(instance, pin, len(bits))]
                for pin_bit, bit in zip(names, bits):
                    net = self.nets.find(bit)
                    direction = directions.get(pin_bit, directions.get(pin))
                    if direction == "output":
                        self.drivers[net] = ("cell", instance, pin_bit)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance, pin_bit))

    def block_indices(self, instance, pin, width):
        block = self.blocks.get(instance.cell)
        if block and pin in block.module.ranges:
            high, low = block.module.ranges[pin]
            step = -1 if high >= low else 1
            return list(range(high, low + step, step))
        return list(range(width - 1, -1, -1))

    def pin_directions(self, instance):
        if instance.cell in self.blocks:
            block = self.blocks[instance.cell].module
            directions = {}
            for port, direction in block.ports.items():
                directions[port] = direction
                for bit in block.bits(port):
                    directions[bit] = direction
            return directions
        cell = self.library.cells.get(instance.cell)
        if cell is None:
            return {}
        directions = {pin: "input" for pin in cell["inputs"]}
        directions.update({pin: "output" for pin in cell["outputs"]})
        return directions

    def kind(self, instance):
        return self.library.kinds.get(instance.cell, ("logic",))

    def scan_flops(self):
        return [instance for instance in self.module.instances if self.kind(instance)[0] == "scan"]

    def ends(self, net):
        """Find where a chain net leads through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit, direction in self.port_nets.get(net, []):
                if direction == "output" and bit.startswith(self.options.scan_out + "["):
                    found.append(("out", bit, parity))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind[0] == "buffer" and pin == kind[1]:
                    output = instance.pins.get(kind[2], [])
                    if output:
                        pending.append((self.nets.find(output[0]), parity ^ kind[3]))
                elif kind[0] == "scan" and pin == kind[1]:
                    found.append(("flop", instance, parity))
                elif instance.cell in self.blocks and pin.startswith(self.options.scan_in + "["):
                    found.append(("block", (instance, pin), parity))
        return found

    def source(self, net, through_gates):
        """Trace a net back through buffers, inverters and clock gates to its source."""
        parity = 0
        gated = False
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("const", net[3:], parity, gated)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, parity, gated)
            if driver[0] == "port":
                return ("port", driver[1], parity, gated)
            instance, pin = driver[1], driver[2]
            kind = self.kind(instance)
            if kind[0] == "buffer" and pin == kind[2]:
                net = self.nets.find(instance.pins[kind[1]][0])
                parity ^= kind[3]
            elif kind[0] == "gate" and through_gates and pin == kind[2]:
                net = self.nets.find(instance.pins[kind[1]][0])
                gated = True
            else:
                return ("cell", "%s/%s" % (instance.name, pin), parity, gated)
        return ("loop", net, parity, gated)

    def resolve(self, instance, origin, through_gates):
        """Carry a source found inside a block out to this level."""
        kind, name, parity, gated = origin
        if kind != "port":
            return ("%s in %s" % (kind, instance.name), name, parity, gated)
        base = name.split("[")[0]
        bits = instance.pins.get(base, [])
        if "[" in name:
            index = int(name.split("[")[1].rstrip("]"))
            indices = self.block_indices(instance, base, len(bits))
            bits = [bit for bit, position in zip(bits, indices) if position == index]
        if len(bits) != 1:
            return ("unconnected", "%s/%s" % (instance.name, name), parity, gated)
        kind, outer, outer_parity, outer_gated = self.source(self.nets.find(bits[0]), through_gates)
        return (kind, outer, parity ^ outer_parity, gated or outer_gated)

    def trace(self):
        """Follow each chain from its scan input bit."""
        chains = {}
        visited = set()
        used_segments = set()
        for bit in self.module.bits(self.options.scan_in):
            if self.module.ports.get(self.options.scan_in) != "input":
                break
            chain = {"scan_in": bit, "length": 0, "parity": 0, "flops": [], "clocks": {}, "enables": {},
                     "segments": [], "problems": [], "scan_out": None}
            net = self.nets.find(bit)
            for _ in range(1000000):
                ends = self.ends(net)
                if not ends:
                    last = chain["flops"][-1] if chain["flops"] else bit
                    chain["problems"].append("chain stops after %s: its output reaches no scan input and no scan output" % last)
                    break
                if len(ends) > 1:
                    names = [self.describe(end) for end in ends]
                    chain["problems"].append("chain forks after %s into %s" % (chain["flops"][-1] if chain["flops"] else bit, ", ".join(names)))
                    break
                kind, target, parity = ends[0]
                chain["parity"] ^= parity
                if kind == "out":
                    chain["scan_out"] = target
                    break
                if kind == "flop":
                    if target.name in visited:
                        chain["problems"].append("flop %s is reached twice" % target.name)
                        break
                    visited.add(target.name)
                    scan_kind = self.kind(target)
                    chain["length"] += 1
                    chain["parity"] ^= scan_kind[3]
                    chain["flops"].append(target.name)
                    self.count(chain["clocks"], self.source(self.nets.find(target.pins["CLK"][0]), True))
                    self.count(chain["enables"], self.source(self.nets.find(target.pins[self.options.enable_pin][0]), False))
                    output = target.pins.get(scan_kind[2], [])
                    if not output:
                        chain["problems"].append("flop %s has no output net" % target.name)
                        break
                    net = self.nets.find(output[0])
                else:
                    instance, pin = target
                    segment = self.blocks[instance.cell].chains.get(pin)
                    if (instance.name, pin) in used_segments:
                        chain["problems"].append("segment %s/%s is entered twice" % (instance.name, pin))
                        break
                    used_segments.add((instance.name, pin))
                    chain["segments"].append("%s/%s" % (instance.name, pin))
                    if segment is None or segment["problems"] or segment["scan_out"] is None:
                        chain["problems"].append("segment %s/%s is broken inside %s" % (instance.name, pin, instance.cell))
                        break
                    chain["length"] += segment["length"]
                    chain["parity"] ^= segment["parity"]
                    chain["flops"] += ["%s/%s" % (instance.name, flop) for flop in (segment["flops"][0], segment["flops"][-1])]
                    for table, through in (("clocks", True), ("enables", False)):
                        for key, count in segment[table].items():
                            origin = tuple(json.loads(key))
                            self.count(chain[table], self.resolve(instance, origin, through), count)
                    out_base, out_index = segment["scan_out"].rstrip("]").split("[")
                    bits = instance.pins.get(out_base, [])
                    indices = self.block_indices(instance, out_base, len(bits))
                    outputs = [bit for bit, position in zip(bits, indices) if position == int(out_index)]
                    if len(outputs) != 1:
                        chain["problems"].append("segment output %s/%s is unconnected" % (instance.name, segment["scan_out"]))
                        break
                    net = self.nets.find(outputs[0])
            chains[bit] = chain

        # Count scan flops that no chain reaches, here and inside blocks
        orphans = [instance.name for instance in self.scan_flops() if instance.name not in visited]
        for instance in self.module.instances:
            block = self.blocks.get(instance.cell)
            if block is None:
                continue
            for pin, segment in block.chains.items():
                if (instance.name, pin) not in used_segments:
                    orphans.append("%s/%s (%d flops)" % (instance.name, pin, segment["length"]))
            orphans += ["%s/%s" % (instance.name, name) for name in block.orphans]
        self.chains = chains
        self.orphans = orphans
        return chains

    @staticmethod
    def count(table, origin, amount=1):
        key = json.dumps(list(origin))
        table[key] = table.get(key, 0) + amount

    def describe(self, end):
        kind, target, parity = end
        if kind == "flop":
            return "flop %s" % target.name
        if kind == "block":
            return "%s/%s" % (target[0].name, target[1])
        return "port %s" % target

    def total_flops(self):
        total = len(self.scan_flops())
        for instance in self.module.instances:
            block = self.blocks.get(instance.cell)
            if block is not None:
                total += block.total_flops()
        return total


def run_trace(options):
    try:
        modules = read_modules(options.netlist)
    except NetlistError as problem:
        print("scan_shift: FAIL, %s" % problem)
        return 1
    if options.top not in modules:
        print("scan_shift: FAIL, no module %s in %s" % (options.top, ", ".join(options.netlist)))
        return 1
    library = Library(options.cells, options.scan_pin, options.enable_pin)

    # Trace hardened blocks first, since their chains are segments of the level above
    blocks = {}
    for name in options.block:
        if name not in modules:
            print("scan_shift: FAIL, no module %s for the hardened block" % name)
            return 1
        block = Level(modules, name, library, options, {})
        block.trace()
        blocks[name] = block
        print("scan_shift: block %s has %d chains and %d scan flops" % (name, len(block.chains), block.total_flops()))

    level = Level(modules, options.top, library, options, blocks)
    unknown = sorted({instance.cell for instance in level.module.instances
                      if instance.cell not in library.cells and instance.cell not in blocks and instance.cell not in modules})
    level.trace()
    if not level.chains:
        print("scan_shift: FAIL, %s has no scan input port %s" % (options.top, options.scan_in))
        return 1
    count_wrong = options.chain_count is not None and len(level.chains) != options.chain_count
    if count_wrong:
        print("scan_shift: %s has %d scan inputs, not %d" % (options.top, len(level.chains), options.chain_count))

    failed = 0
    report = []
    for bit, chain in sorted(level.chains.items(), key=lambda item: int(item[0].split("[")[1].rstrip("]"))):
        index = int(bit.split("[")[1].rstrip("]"))
        expected_out = "%s[%d]" % (options.scan_out, index)
        problems = list(chain["problems"])
        if not problems and chain["scan_out"] != expected_out:
            problems.append("ends at %s, not %s" % (chain["scan_out"], expected_out))
        if not problems and chain["length"] == 0:
            problems.append("holds no flop")
        clocks = [json.loads(key) for key in chain["clocks"]]
        clock_names = sorted({origin[1] for origin in clocks})
        edges = sorted({(origin[0], origin[1], origin[2]) for origin in clocks})
        if len(edges) != 1 or edges[0][0] != "port" or edges[0][2] != 0:
            problems.append("clocked from %s" % ", ".join("%s %s%s" % (kind, name, " inverted" if parity else "") for kind, name, parity in edges))
        enables = [json.loads(key) for key in chain["enables"]]
        for origin in enables:
            if origin[0] != "port" or origin[1] != options.scan_enable or origin[2] != 0:
                count = chain["enables"][json.dumps(origin)]
                problems.append("%d flops take SE from %s %s%s" % (count, origin[0], origin[1], " inverted" if origin[2] else ""))
        entry = {"index": index, "scan_in": bit, "scan_out": chain["scan_out"], "length": chain["length"],
                 "parity": chain["parity"], "clock": clock_names[0] if len(clock_names) == 1 else None,
                 "gated": any(origin[3] for origin in clocks), "segments": chain["segments"],
                 "first": chain["flops"][0] if chain["flops"] else None,
                 "last": chain["flops"][-1] if chain["flops"] else None, "problems": problems}
        report.append(entry)
        state = "traced" if not problems else "BROKEN"
        print("scan_shift: chain %2d %-6s %5d flops, parity %d, clock %s%s%s" % (
            index, state, chain["length"], chain["parity"], entry["clock"] or "-",
            " (some behind a clock gate)" if entry["gated"] else "",
            ", through " + " ".join(chain["segments"]) if chain["segments"] else ""))
        for problem in problems:
            print("scan_shift:          %s" % problem)
        failed += bool(problems)

    # Name the registers that stay off the chains by design, such as synchronizer stages
    others = [instance.name for instance in level.module.instances
              if "next_state" in library.cells.get(instance.cell, {}) and level.kind(instance)[0] != "scan"]
    print("scan_shift: %d registers of %s are not scan flops" % (len(others), options.top))
    for name in others:
        print("scan_shift:     not a scan flop: %s" % name)

    total = level.total_flops()
    chained = sum(entry["length"] for entry in report if not entry["problems"])
    print("scan_shift: %d scan flops, %d on traced chains, %d left off every chain" % (total, chained, len(level.orphans)))
    for name in level.orphans[:20]:
        print("scan_shift:     not on a chain: %s" % name)
    if len(level.orphans) > 20:
        print("scan_shift:     and %d more" % (len(level.orphans) - 20))
    if unknown:
        print("scan_shift: cells without a Liberty function, taken as logic: %s" % ", ".join(unknown))

    ports = []
    for name in level.module.port_order:
        direction = level.module.ports.get(name)
        high, low = level.module.ranges.get(name, (None, None))
        ports.append({"name": name, "direction": direction, "high": high, "low": low})
    with open(options.output, "w") as handle:
        json.dump({"top": options.top, "netlists": options.netlist, "chains": report, "ports": ports,
                   "scan_flops": total, "orphans": level.orphans, "scan_in": options.scan_in,
                   "scan_out": options.scan_out, "scan_enable": options.scan_enable}, handle, indent=1)
    print("scan_shift: wrote %s" % options.output)
    if failed or level.orphans or count_wrong:
        print("scan_shift: FAIL, %d chains found, %d broken, %d scan flops off every chain" % (len(report), failed, len(level.orphans)))
        return 1
    print("scan_shift: traced %d chains of %s" % (len(report), options.top))
    return 0


def run_bench(options):
    with open(options.chains) as handle:
        trace = json.load(handle)
    clocks = [item.split("=")[0] for item in options.clock]
    periods = {item.split("=")[0]: float(item.split("=")[1]) for item in options.clock}
    chains = trace["chains"]
    lengths = [chain["length"] for chain in chains if not chain["problems"]]
    longest = max(lengths) if lengths else trace["scan_flops"]
    cycles = 2 * longest + options.margin
    count = len(chains)
    chain_clock = {}
    for chain in chains:
        clock = chain["clock"] if chain["clock"] in clocks else clocks[0]
        chain_clock[chain["index"]] = clock
    steady = set(options.hold_high) | {trace["scan_enable"], options.test_mode}

    lines = ["// Scan shift testbench written by scripts/scan_shift.py", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", "",
             "  localparam int CHAINS = %d;" % count,
             "  localparam int CYCLES = %d;" % cycles, ""]

    # Declare the ports, scan and test pins high, other inputs low
    connections = []
    for port in trace["ports"]:
        name = port["name"]
        width = "" if port["high"] is None else "[%d:%d] " % (port["high"], port["low"])
        if port["direction"] == "input":
            if name in clocks:
                value = "1'b0"
            elif name in steady:
                value = "'1"
            else:
                value = "'0"
            lines.append("  logic %s%s = %s;" % (width, name, value))
        else:
            lines.append("  wire %s%s;" % (width, name))
        connections.append("    .%s(%s)" % (name, name))
    lines += ["", "  %s dut (" % trace["top"], ",\n".join(connections), "  );", ""]

    # Run every clock at the shift rate, each with its own phase
    for position, clock in enumerate(clocks):
        half = periods[clock] / 2
        offset = position * periods[clock] / (2 * len(clocks) + 1)
        lines.append("  initial begin")
        lines.append("    #%.4f;" % offset)
        lines.append("    forever #%.4f %s = ~%s;" % (half, clock, clock))
        lines.append("  end")
    lines.append("")

    # Drive each chain from its own sequence and record its output on the falling edge of its clock
    lines += ["  logic [CYCLES-1:0] sent [CHAINS];", "  logic [CYCLES-1:0] seen [CHAINS];",
              "  logic [30:0] pattern [CHAINS];", ""]
    lines.append("  initial begin")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      pattern[chain] = 31'h5a5a5a5 ^ (31'(chain + 1) * 31'h01234567);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    for clock in clocks:
        members = [index for index in sorted(chain_clock) if chain_clock[index] == clock]
        lines.append("  int %s_cycle = 0;" % clock)
        lines.append("  always @(negedge %s) begin" % clock)
        lines.append("    if (%s_cycle < CYCLES) begin" % clock)
        lines.append("      foreach (pattern[chain]) begin")
        lines.append("        if (chain inside {%s}) begin" % ", ".join(str(index) for index in members))
        lines.append("          seen[chain][%s_cycle] = %s[chain];" % (clock, trace["scan_out"]))
        lines.append("          pattern[chain] = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};")
        lines.append("          %s[chain] = pattern[chain][0];" % trace["scan_in"])
        lines.append("          sent[chain][%s_cycle] = pattern[chain][0];" % clock)
        lines.append("        end")
        lines.append("      end")
        lines.append("      %s_cycle++;" % clock)
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    # Write the streams once every clock has finished
    finished = " && ".join("%s_cycle >= CYCLES" % clock for clock in clocks)
    lines.append("  initial begin")
    lines.append("    string path;")
    lines.append("    int file;")
    lines.append("    if (!$value$plusargs(\"streams=%s\", path)) path = \"streams.txt\";")
    lines.append("    $display(\"scan_shift_tb: shifting %0d cycles into %0d chains\", CYCLES, CHAINS);")
    lines.append("    fork")
    lines.append("      wait (%s);" % finished)
    lines.append("      #%.1f;" % (4 * cycles * max(periods.values())))
    lines.append("    join_any")
    lines.append("    if (!(%s)) begin" % finished)
    lines.append("      $display(\"scan_shift_tb: a clock stopped before the end of the shift\");")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("    file = $fopen(path, \"w\");")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      $fwrite(file, \"chain %0d sent %b\\n\", chain, sent[chain]);")
    lines.append("      $fwrite(file, \"chain %0d seen %b\\n\", chain, seen[chain]);")
    lines.append("    end")
    lines.append("    $fclose(file);")
    lines.append("    $display(\"scan_shift_tb: wrote %s\", path);")
    lines.append("    $finish;")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print("scan_shift: wrote %s, %d cycles for %d chains on %s" % (options.output, cycles, count, ", ".join(clocks)))
    return 0


def measure(sent, seen):
    """Find the shortest latency and inversion that explain every recorded bit."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for latency in range(1, len(seen) // 2 + 1):
        window = seen[latency:]
        if window == sent[:len(window)]:
            return latency, 0
        if window == flipped[:len(window)]:
            return latency, 1
    return None, None


def run_compare(options):
    with open(options.chains) as handle:
        trace = json.load(handle)
    streams = {}
    try:
        with open(options.streams) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) != 4 or parts[0] != "chain" or parts[2] not in ("sent", "seen"):
                    print("scan_shift: FAIL, unreadable line in %s: %s" % (options.streams, line.strip()))
                    return 1
                # The testbench prints the last cycle first
                streams.setdefault(int(parts[1]), {})[parts[2]] = parts[3][::-1].lower()
    except OSError as problem:
        print("scan_shift: FAIL, no streams from the simulation: %s" % problem)
        return 1

    failed = 0
    rows = []
    for chain in trace["chains"]:
        index = chain["index"]
        stream = streams.get(index, {})
        sent, seen = stream.get("sent"), stream.get("seen")
        problems = list(chain["problems"])
        latency = parity = None
        if sent is None or seen is None:
            problems.append("no stream recorded")
        else:
            if any(bit not in "01" for bit in sent):
                problems.append("the testbench sent unknown bits")
            latency, parity = measure(sent, seen)
            if latency is None:
                unknown = sum(bit not in "01" for bit in seen[len(seen) // 2:])
                problems.append("no length and inversion explain the output (%d unknown bits in its second half)" % unknown)
            elif not chain["problems"] and (latency != chain["length"] or parity != chain["parity"]):
                problems.append("shifts through %d stages with parity %d, the netlist has %d with parity %d" % (
                    latency, parity, chain["length"], chain["parity"]))
        verdict = "FAIL" if problems else "PASS"
        failed += bool(problems)
        rows.append((index, chain["clock"] or "-", chain["length"], chain["parity"],
                     "-" if latency is None else latency, "-" if parity is None else parity, verdict, problems))

    print("scan_shift: %s, %d chains" % (trace["top"], len(rows)))
    print("scan_shift: %5s  %-8s  %6s  %6s  %8s  %8s  %s" % ("chain", "clock", "length", "parity", "measured", "inverted", "result"))
    for index, clock, length, parity, measured, inverted, verdict, problems in rows:
        print("scan_shift: %5d  %-8s  %6d  %6d  %8s  %8s  %s" % (index, clock, length, parity, measured, inverted, verdict))
        for problem in problems:
            print("scan_shift:        %s" % problem)
    lengths = [row[2] for row in rows]
    if lengths:
        print("scan_shift: chain lengths from %d to %d, %d scan flops" % (min(lengths), max(lengths), trace["scan_flops"]))
    if trace["orphans"]:
        print("scan_shift: FAIL, %d scan flops are on no chain" % len(trace["orphans"]))
    if failed:
        print("scan_shift: FAIL, %d of %d chains failed" % (failed, len(rows)))
    if failed or trace["orphans"]:
        return 1
    print("scan_shift: PASS, every chain of %s shifts as traced" % trace["top"])
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="follow every chain from its scan input to its scan output")
    trace.add_argument("--top", required=True)
    trace.add_argument("--block", action="append", default=[], help="module of a hardened block whose chains are segments")
    trace.add_argument("--cells", required=True, help="cell summary written by liberty_models.py")
    trace.add_argument("--output", required=True)
    trace.add_argument("--chain-count", type=int, help="number of chains the level must have")
    trace.add_argument("--scan-in", default="scan_in")
    trace.add_argument("--scan-out", default="scan_out")
    trace.add_argument("--scan-enable", default="scan_en")
    trace.add_argument("--scan-pin", default="SI")
    trace.add_argument("--enable-pin", default="SE")
    trace.add_argument("netlist", nargs="+")

    bench = commands.add_parser("bench", help="write a testbench that shifts a pseudo-random stream into every chain")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--output", required=True)
    bench.add_argument("--clock", action="append", required=True, help="NAME=PERIOD in ns")
    bench.add_argument("--test-mode", default="test_mode")
    bench.add_argument("--hold-high", action="append", default=[], help="input held at 1, such as a reset")
    bench.add_argument("--margin", type=int, default=64)

    compare = commands.add_parser("compare", help="measure each chain from the recorded streams and hold it to the trace")
    compare.add_argument("--chains", required=True)
    compare.add_argument("--streams", required=True)

    options = parser.parse_args()
    if options.command == "trace":
        return run_trace(options)
    if options.command == "bench":
        return run_bench(options)
    return run_compare(options)


if __name__ == "__main__":
    sys.exit(main())
