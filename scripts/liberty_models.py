#!/usr/bin/env python3
"""Simulation models of standard cells from their Liberty views."""

import argparse
import gzip
import json
import re
import sys

TOKEN = re.compile(r'\s*(?:(\\\n)|(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            break
        position = found.end()
        if found.group(1) or found.group(2):
            continue
        word = found.group(3) or found.group(4) or found.group(5)
        if word is not None:
            yield word


def parse(text):
    """Read the group tree, keeping simple attributes and dropping tables."""
    root = Group("root", [])
    stack = [root]
    pending = []
    for word in tokens(text):
        if word == "{":
            name = pending[0] if pending else ""
            args = [item.strip('"') for item in pending[2:-1] if item != ","] if "(" in pending else []
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            pending = []
        elif word == "}":
            stack.pop()
            pending = []
        elif word == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1].attributes[pending[0]] = " ".join(pending[2:]).strip('"')
            pending = []
        else:
            pending.append(word)
    return root


class Expression:
    """Turn a Liberty boolean function into a Verilog expression."""

    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&|+^()]", text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def convert(self):
        result = self.either()
        if self.peek() is not None:
            raise ValueError("unparsed text after %s" % result)
        return result

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.product()]
        while self.peek() == "^":
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def product(self):
        terms = [self.unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def unary(self):
        item = self.take()
        if item == "!":
            result = "~" + self.unary()
        elif item == "(":
            result = self.either()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif item in ("0", "1"):
            result = "1'b" + item
        elif item is None or not re.match(r"[A-Za-z_]", item):
            raise ValueError("unexpected %r" % item)
        else:
            result = item
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(function):
    return Expression(function).convert()


def flop_lines(group, delay):
    state = group.args[0]
    clock = group.attributes["clocked_on"]
    edge = "posedge"
    clock_expression = verilog(clock)
    if clock_expression.startswith("~") and re.fullmatch(r"~\w+", clock_expression):
        edge, clock_expression = "negedge", clock_expression[1:]
    lines = ["  reg %s;" % state]
    events = ["%s %s" % (edge, clock_expression)]
    clear = group.attributes.get("clear")
    preset = group.attributes.get("preset")
    if clear:
        lines.append("  wire %s_clear = %s;" % (state, verilog(clear)))
        events.append("posedge %s_clear" % state)
    if preset:
        lines.append("  wire %s_preset = %s;" % (state, verilog(preset)))
        events.append("posedge %s_preset" % state)
    lines.append("  always @(%s) begin" % " or ".join(events))
    branch = "if"
    if clear and preset:
        both = {"L": "1'b0", "H": "1'b1"}.get(group.attributes.get("clear_preset_var1", "X"), "1'bx")
        lines.append("    if (%s_clear & %s_preset) %s <= #%s %s;" % (state, state, state, delay, both))
        branch = "else if"
    if clear:
        lines.append("    %s (%s_clear) %s <= #%s 1'b0;" % (branch, state, state, delay))
        branch = "else if"
    if preset:
        lines.append("    %s (%s_preset) %s <= #%s 1'b1;" % (branch, state, state, delay))
        branch = "else if"
    next_state = verilog(group.attributes["next_state"])
    if branch == "if":
        lines.append("    %s <= #%s %s;" % (state, delay, next_state))
    else:
        lines.append("    else %s <= #%s %s;" % (state, delay, next_state))
    lines.append("  end")
    return lines


def latch_lines(group, delay):
    state = group.args[0]
    lines = ["  reg %s;" % state]
    lines.append("  always @* begin")
    lines.append("    if (%s) %s <= #%s %s;" % (verilog(group.attributes["enable"]), state, delay, verilog(group.attributes["data_in"])))
    lines.append("  end")
    return lines


def clock_gate_lines(cell, inputs, delay):
    """Model an integrated clock gate, which Liberty gives only as a state table."""
    style = cell.attributes["clock_gating_integrated_cell"]
    if style != "latch_posedge_precontrol":
        raise ValueError("clock gate style %s has no model" % style)
    clock = [pin.args[0] for pin in cell.children("pin") if pin.attributes.get("clock_gate_clock_pin") == "true"]
    if not clock:
        clock = [name for name in inputs if name == "CLK"]
    if len(clock) != 1:
        raise ValueError("no single clock pin")
    enables = [name for name in inputs if name != clock[0]]

    # Open the latch while the clock is low, so that the enable cannot cut a high phase short
    lines = ["  reg IQ;"]
    lines.append("  always @* begin")
    lines.append("    if (~%s) IQ <= #%s %s;" % (clock[0], delay, " | ".join(enables)))
    lines.append("  end")
    return lines


def cell_model(cell, delay):
    pins = cell.children("pin")
    inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    name = cell.args[0]
    ports = [pin.args[0] for pin in outputs] + inputs
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for pin in outputs:
        lines.append("  output %s;" % pin.args[0])
    for pin in inputs:
        lines.append("  input %s;" % pin)

    if "clock_gating_integrated_cell" in cell.attributes:
        lines += clock_gate_lines(cell, inputs, delay)
    for group in cell.children("ff"):
        lines += flop_lines(group, delay)
    for group in cell.children("latch"):
        lines += latch_lines(group, delay)
    if cell.children("statetable") and "clock_gating_integrated_cell" not in cell.attributes:
        raise ValueError("state table without a model")

    # Give the complement of a state a name only where an output reads it
    functions = {}
    for pin in outputs:
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if function is None:
            raise ValueError("output %s has no function" % pin.args[0])
        functions[pin.args[0]] = verilog(function)
    used = set(re.findall(r"\w+", " ".join(functions.values())))
    for group in cell.children("ff") + cell.children("latch"):
        if len(group.args) > 1 and group.args[1] in used:
            lines.append("  wire %s = ~%s;" % (group.args[1], group.args[0]))
    for name, function in functions.items():
        lines.append("  assign %s = %s;" % (name, function))
    lines.append("endmodule")
    return lines


def cell_summary(cell):
    """Keep what a netlist tracer needs: pin directions, functions and state."""
    summary = {"inputs": [], "outputs": {}, "clock_gate": "clock_gating_integrated_cell" in cell.attributes}
    for pin in cell.children("pin"):
        direction = pin.attributes.get("direction")
        if direction == "input":
            summary["inputs"].append(pin.args[0])
        elif direction == "output":
            function = pin.attributes.get("function") or pin.attributes.get("state_function")
            summary["outputs"][pin.args[0]] = verilog(function) if function else None
    for group in cell.children("ff"):
        summary["state"] = group.args[0]
        summary["clock"] = verilog(group.attributes["clocked_on"])
        summary["next_state"] = verilog(group.attributes["next_state"])
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    # Give registers and latches a small clock-to-output delay, so that no output changes before the zero-delay clock tree has reached every register
    parser.add_argument("--delay", default="0.02", help="clock-to-output delay of registers and latches, in ns")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", help="also write pin directions and functions as JSON")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    seen = set()
    written = 0
    failed = []
    summaries = {}
    lines = ["// Cell models written from Liberty by scripts/liberty_models.py", "`timescale 1ns/1ps", ""]
    for path in options.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            root = parse(handle.read())
        libraries = root.children("library")
        if not libraries:
            print("liberty_models: no library in %s" % path)
            return 1
        cells = libraries[0].children("cell")
        print("liberty_models: %s holds %d cells" % (path, len(cells)))
        for cell in cells:
            name = cell.args[0]
            if name in seen:
                continue
            seen.add(name)
            try:
                lines += cell_model(cell, options.delay) + [""]
                summaries[name] = cell_summary(cell)
                written += 1
            except (ValueError, KeyError) as problem:
                failed.append("%s (%s)" % (name, problem))

    # Name the cells left without a model
    for item in failed:
        print("liberty_models: no model for %s" % item)
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print("liberty_models: wrote %d cell models to %s" % (written, options.output))
    if options.summary:
        with open(options.summary, "w") as handle:
            json.dump(summaries, handle, indent=1, sort_keys=True)
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
