#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import sys

PART_UTILIZATION = 63.0
PART_UTILIZATION_BELOW = 2.0
PART_UTILIZATION_ABOVE = 8.0
MACRO_HALO = 2.0
CLOCK_FROM_MIDDLE = 2.0
ASPECT = (1.9, 2.1)
PORT_ROWS_DEPTH = 2.0
LEVELS = {
    "kitwe_part": {"max_layer": "M6", "chains": 8},
    "kitwe_mvx": {"max_layer": "M7", "chains": 36},
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UPRIGHT = {"N", "FN"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text, flush=True)
        if not passed:
            self.failures += 1


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1)] = (match.group(2), None, None, None)

    pins = {}
    for entry in parts["PINS"].split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name:
            pins[name.group(1)] = (layer.group(1) if layer else None,
                                   float(place.group(1)) / units if place else None,
                                   float(place.group(2)) / units if place else None)

    blockages = []
    for entry in parts["BLOCKAGES"].split(";"):
        if "PLACEMENT" not in entry:
            continue
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            blockages.append([float(value) / units for value in box])

    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)\b", parts["SPECIALNETS"]))

    nets = {}
    for entry in parts["NETS"].split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)
    return die, components, pins, blockages, special_layers, nets


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def edge_of(pin, die):
    layer, x, y = pin
    if x is None:
        return None
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else None


def reach(net, nets, by_pin, components, depth=64):
    """Loads of a net, looking through buffers and inverters that repair put in."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                master = components.get(inst, ("",))[0]
                if inst != "PIN" and pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV")):
                    following.append(by_pin.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        frontier = [item for item in following if item]
        if not frontier:
            break
    return found


def trace_chains(components, pins, nets):
    by_pin = {}
    for net, terms in nets.items():
        for term in terms:
            by_pin[term] = net
    chains = {}
    for pin in pins:
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        if not match:
            continue
        index = int(match.group(1))
        net = by_pin.get(("PIN", pin))
        flops = []
        seen = set()
        end = None
        while net and net not in seen:
            seen.add(net)
            terms = reach(net, nets, by_pin, components)
            if ("PIN", "scan_out[%d]" % index) in terms:
                end = "port"
                break
            block = [inst for inst, name in terms if name == "scan_in[%d]" % (index % 8)
                     and components.get(inst, ("",))[0] == "kitwe_part"]
            if block:
                flops.append(block[0])
                out_net = by_pin.get((block[0], "scan_out[%d]" % (index % 8)))
                if out_net and ("PIN", "scan_out[%d]" % index) in reach(out_net, nets, by_pin, components):
                    end = "partition"
                break
            next_flop = [inst for inst, name in terms if name == "SI"
                         and components.get(inst, ("",))[0].startswith("SDFH")]
            if len(next_flop) != 1:
                break
            flops.append(next_flop[0])
            net = by_pin.get((next_flop[0], "QN"))
        chains[index] = (flops, end)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/placed.def)")
    parser.add_argument("--setup", help="flow settings (default flow/LEVEL/setup.tcl)")
    args = parser.parse_args()
    level = args.level
    def_file = args.def_file or "build/%s/placed.def" % level
    setup_file = args.setup or "flow/%s/setup.tcl" % level
    kit = os.environ.get("KIT_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lef_files = glob.glob(os.path.join(kit, "lef", "*.lef"))
    if level == "kitwe_mvx":
        lef_files.append("build/kitwe_part/kitwe_part.lef")
    for path in [def_file, setup_file] + lef_files:
        if not os.path.exists(path):
            print("FAIL missing input %s" % path)
            return 1

    print("check_floorplan: reading %s" % def_file, flush=True)
    sizes = read_sizes(lef_files)
    die, components, pins, blockages, special_layers, nets = read_def(def_file)
    report = Report()
    unplaced = [name for name, value in components.items() if value[1] is None]
    report.check(not unplaced, "every instance placed (%d unplaced)" % len(unplaced))
    unknown = sorted({value[0] for value in components.values() if value[0] not in sizes})
    report.check(not unknown, "every master has a LEF size (%s)" % ", ".join(unknown[:5]))
    if unplaced or unknown:
        return 1

    macros = {name: value for name, value in components.items()
              if value[0].startswith(("fakeram", "fakeregfile")) or value[0] == "kitwe_part"}
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    used = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in components.values())
    utilization = 100.0 * used / die_area
    middle = (die[0] + die[2]) / 2

    # Utilization
    if level == "kitwe_part":
        low = PART_UTILIZATION - PART_UTILIZATION_BELOW
        high = PART_UTILIZATION + PART_UTILIZATION_ABOVE
        report.check(low <= utilization <= high, "utilization %.1f%% within %.0f%% to %.0f%%" % (utilization, low, high))
    else:
        print("INFO top utilization %.1f%% of the die, partitions included" % utilization)
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = width / height
        report.check(ASPECT[0] <= aspect <= ASPECT[1], "die %.3f x %.3f um, aspect %.2f within %.1f to %.1f" % (
            width, height, aspect, ASPECT[0], ASPECT[1]))
        for name, value in sorted(macros.items()):
            if value[0] != "kitwe_part":
                continue
            box = box_of(value, sizes)
            depth = die[3] - box[3] if box[1] > (die[1] + die[3]) / 2 else box[1] - die[1]
            report.check(0 <= depth <= PORT_ROWS_DEPTH, "partition %s %.2f um from its core edge, at most %.1f" % (
                name, depth, PORT_ROWS_DEPTH))

    # Keep-outs
    for name, value in sorted(macros.items()):
        if value[0] == "kitwe_part":
            continue
        box = box_of(value, sizes)
        halo = (max(die[0], box[0] - MACRO_HALO), max(die[1], box[1] - MACRO_HALO),
                min(die[2], box[2] + MACRO_HALO), min(die[3], box[3] + MACRO_HALO))
        covered = any(covers(blockage, halo) for blockage in blockages)
        report.check(covered, "keep-out of %.1f um around %s" % (MACRO_HALO, name))
    intruders = 0
    macro_boxes = [box_of(value, sizes) for value in macros.values() if value[0] != "kitwe_part"]
    for name, value in components.items():
        if name in macros:
            continue
        box = box_of(value, sizes)
        for macro_box in macro_boxes:
            if (box[0] < macro_box[2] + MACRO_HALO - 0.01 and box[2] > macro_box[0] - MACRO_HALO + 0.01
                    and box[1] < macro_box[3] + MACRO_HALO - 0.01 and box[3] > macro_box[1] - MACRO_HALO + 0.01):
                intruders += 1
                break
    report.check(intruders == 0, "no cell inside a macro keep-out (%d found)" % intruders)

    # Pin sides
    def side_check(pattern, wanted, text):
        names = [name for name in pins if re.match(pattern, name)]
        wrong = [name for name in names if edge_of(pins[name], die) != wanted]
        report.check(names and not wrong, "%s: %d pins on the %s edge, %d elsewhere%s" % (
            text, len(names) - len(wrong), wanted, len(wrong), (" (%s)" % wrong[0]) if wrong else ""))

    if level == "kitwe_part":
        side_check(r"(req|rsp|cmt)_", "north", "core-side pins")
        side_check(r"(ls|col|cm)_", "south", "line-store, collocated and compressed-motion pins")
        side_check(r"core_clk$", "south", "clock pin")
        clock = pins.get("core_clk")
        report.check(clock and abs(clock[1] - middle) <= CLOCK_FROM_MIDDLE,
                     "clock pin within %.0f um of the middle of the inner edge" % CLOCK_FROM_MIDDLE)
    else:
        for core, edge in ((0, "north"), (1, "north"), (2, "south"), (3, "south")):
            side_check(r"enc%d_" % core, edge, "core %d pins" % core)
        side_check(r"m_axi_", "west", "AXI pins")
        side_check(r"noc_(clk|rst_n)$", "west", "NoC clock and reset")
        side_check(r"(scan_|test_mode)", "east", "test pins")
        side_check(r"core_clk$", "north", "clock pin")
        clock = pins.get("core_clk")
        report.check(clock and abs(clock[1] - middle) <= CLOCK_FROM_MIDDLE,
                     "clock pin within %.0f um of the middle of the north edge" % CLOCK_FROM_MIDDLE)

    # Macro orientation
    if level == "kitwe_part":
        banks = {name: value for name, value in macros.items() if value[0] == "fakeram_256x128"}
        report.check(len(banks) == 4, "four motion-field banks (%d found)" % len(banks))
        for name, value in sorted(banks.items()):
            box = box_of(value, sizes)
            facing = "FN" if (box[0] + box[2]) / 2 < middle else "N"
            report.check(value[3] == facing, "bank %s is upright with its pins toward the middle (%s, wants %s)" % (
                name, value[3], facing))
        windows = {name: value for name, value in macros.items() if value[0] == "fakeram7_128x64"}
        report.check(len(windows) == 3, "three window SRAMs (%d found)" % len(windows))
        for name, value in sorted(windows.items()):
            report.check(value[3] in UPRIGHT and abs(value[2] - die[1]) < 0.01,
                         "window SRAM %s is upright on the inner edge (%s)" % (name, value[3]))
    else:
        wanted = {"u_part0": "N", "u_part1": "N", "u_part2": "FS", "u_part3": "FS"}
        for name, orient in wanted.items():
            value = components.get(name)
            report.check(value is not None and value[3] == orient,
                         "partition %s placed as %s (%s)" % (name, orient, value[3] if value else "missing"))
        banks = {name: value for name, value in macros.items() if value[0] == "fakeram_256x128"}
        report.check(len(banks) == 8, "eight line-store banks (%d found)" % len(banks))
        ordered = sorted(banks.items(), key=lambda item: box_of(item[1], sizes)[0])
        for (west, west_value), (east, east_value) in zip(ordered[0::2], ordered[1::2]):
            west_box = box_of(west_value, sizes)
            east_box = box_of(east_value, sizes)
            report.check(west_value[3] == "FN" and east_value[3] == "N" and east_box[0] > west_box[2]
                         and west_box[1] == east_box[1],
                         "line-store banks %s and %s stand upright with their pins facing across a channel "
                         "(%s and %s, %.2f um apart)" % (west, east, west_value[3], east_value[3], east_box[0] - west_box[2]))

    # Scan chains
    chains = trace_chains(components, pins, nets)
    expected = LEVELS[level]["chains"]
    report.check(len(chains) == expected, "%d scan inputs (%d expected)" % (len(chains), expected))
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    chained = set()
    for index in sorted(chains):
        flops, end = chains[index]
        through_block = end == "partition"
        report.check(end is not None, "chain %d runs from scan_in to scan_out%s with %d %s" % (
            index, " through its partition" if through_block else "", len(flops),
            "stop" if through_block else "flops"))
        chained.update(flop for flop in flops if flop in scan_flops)
    report.check(chained == scan_flops, "every scan flop is on a chain (%d of %d)" % (len(chained), len(scan_flops)))

    # Routing layers
    with open(setup_file) as handle:
        setup = handle.read()
    max_layer = re.search(r"^set max_layer (\S+)", setup, re.M)
    wanted_layer = LEVELS[level]["max_layer"]
    report.check(max_layer and max_layer.group(1) == wanted_layer,
                 "flow routes signals up to %s (%s)" % (wanted_layer, max_layer.group(1) if max_layer else "unset"))
    high_pins = [name for name, value in pins.items()
                 if name not in ("VDD", "VSS") and layer_index(value[0]) > layer_index(wanted_layer)]
    report.check(not high_pins, "no signal pin above %s (%d found)" % (wanted_layer, len(high_pins)))
    supply_top = "M6" if level == "kitwe_part" else "M9"
    high_supply = sorted(layer for layer in special_layers if layer_index(layer) > layer_index(supply_top))
    report.check(not high_supply, "supply wires stay at or below %s (%s)" % (supply_top, " ".join(high_supply)))

    print("check_floorplan: %s %s with %d failure(s)" % (level, "passed" if report.failures == 0 else "failed",
                                                         report.failures))
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
