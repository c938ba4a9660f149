#!/usr/bin/env python3
"""SLVT share, partition utilization and top channel width of the final layouts."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PART_UTILIZATION, PART_UTILIZATION_ABOVE, PART_UTILIZATION_BELOW, Report, read_sizes

SLVT_SHARE = 32.0
CHANNEL_WIDTH = 12.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram", "fakeregfile", "kitwe_part")


class ReadError(Exception):
    pass


def read_components(path):
    """Die box in um and {instance: (master, x, y, orientation)} of a DEF."""
    if not os.path.exists(path):
        raise ReadError("missing input %s" % path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise ReadError("%s has no units, die area or component section" % path)
    scale = float(units.group(1))
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    components = {}
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ReadError("%s: unreadable component entry %r" % (path, entry.strip()[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise ReadError("%s: component %s is not placed" % (path, name))
        components[name] = (master, float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3))
    if len(components) != int(section.group(1)):
        raise ReadError("%s declares %s components and lists %d" % (path, section.group(1), len(components)))
    return [float(value) / scale for value in die.groups()], components


def logic_cells(components):
    return [value[0] for value in components.values()
            if not value[0].startswith(PHYSICAL_ONLY) and not value[0].startswith(MACROS)]


def check_slvt(report, level, components):
    masters = logic_cells(components)
    if not masters:
        raise ReadError("%s has no standard cells" % level)
    slvt = sum(1 for master in masters if master.endswith("_SL"))
    share = 100.0 * slvt / len(masters)
    report.check(share <= SLVT_SHARE, "%s SLVT share %.2f%% (%d of %d cells), at most %.0f%%" % (
        level, share, slvt, len(masters), SLVT_SHARE))


def check_utilization(report, die, components, sizes):
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    cell_area = 0.0
    macro_area = 0.0
    fill_area = 0.0
    for master, _, _, _ in components.values():
        if master not in sizes:
            raise ReadError("no LEF size for %s" % master)
        area = sizes[master][0] * sizes[master][1]
        if master.startswith(MACROS):
            macro_area += area
        elif master.startswith(("FILLER", "DECAP")):
            fill_area += area
        else:
            cell_area += area
    # Count cells with their taps and the SRAMs over the die, as the floorplan check does.
    # Fill is left out, because it only covers the row space that the cells leave free.
    low = PART_UTILIZATION - PART_UTILIZATION_BELOW
    high = PART_UTILIZATION + PART_UTILIZATION_ABOVE
    utilization = 100.0 * (cell_area + macro_area) / die_area
    print("INFO partition cells %.1f um2 with taps, SRAMs %.1f um2, fill %.1f um2 left out, die %.1f um2" % (
        cell_area, macro_area, fill_area, die_area))
    print("INFO partition cell area over the die less the SRAMs %.1f%%" % (100.0 * cell_area / (die_area - macro_area)))
    report.check(low <= utilization <= high, "partition utilization %.1f%% (cells and SRAMs over the die), within %.0f%% to %.0f%%" % (
        utilization, low, high))


def check_channels(report, die, components, part_size, part_die):
    parts = {name: value for name, value in components.items() if value[0] == "kitwe_part"}
    report.check(len(parts) == 4, "four partitions in the top (%d found)" % len(parts))
    if len(parts) != 4:
        return
    width, height = part_size
    outline = (part_die[2] - part_die[0], part_die[3] - part_die[1])
    report.check(abs(outline[0] - width) < 0.001 and abs(outline[1] - height) < 0.001,
                 "partition abstract %.3f x %.3f um matches its layout %.3f x %.3f um" % (width, height, *outline))
    middle = (die[1] + die[3]) / 2
    for edge in ("north", "south"):
        row = sorted((value[1], name) for name, value in parts.items()
                     if (value[2] + height / 2 > middle) == (edge == "north"))
        if len(row) != 2:
            report.check(False, "two partitions on the %s edge (%d found)" % (edge, len(row)))
            continue
        (west_x, west), (east_x, east) = row
        channel = east_x - (west_x + width)
        report.check(0.0 <= channel <= CHANNEL_WIDTH, "%s channel between %s and %s %.3f um, at most %.0f um" % (
            edge, west, east, channel, CHANNEL_WIDTH))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", default="build/kitwe_part/final.def")
    parser.add_argument("--top-def", default="build/kitwe_mvx/final.def")
    parser.add_argument("--part-lef", default="build/kitwe_part/kitwe_part.lef")
    args = parser.parse_args()
    kit = os.environ.get("KIT_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lef_files = sorted(glob.glob(os.path.join(kit, "lef", "*.lef")))
    report = Report()
    try:
        for path in [args.part_lef] + lef_files[:1]:
            if not os.path.exists(path):
                raise ReadError("missing input %s" % path)
        sizes = read_sizes(lef_files + [args.part_lef])
        if "kitwe_part" not in sizes:
            raise ReadError("%s has no size for kitwe_part" % args.part_lef)

        print("check_targets: reading %s" % args.part_def, flush=True)
        part_die, part_components = read_components(args.part_def)
        check_slvt(report, "kitwe_part", part_components)
        check_utilization(report, part_die, part_components, sizes)

        print("check_targets: reading %s" % args.top_def, flush=True)
        top_die, top_components = read_components(args.top_def)
        check_slvt(report, "kitwe_mvx", top_components)
        check_channels(report, top_die, top_components, sizes["kitwe_part"], part_die)
    except (ReadError, OSError, ValueError) as error:
        print("FAIL check_targets: %s" % error)
        return 2
    print("check_targets: %s with %d failure(s)" % ("passed" if report.failures == 0 else "failed", report.failures))
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
