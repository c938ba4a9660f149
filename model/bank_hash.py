#!/usr/bin/env python3
# Motion-field bank hash search

import argparse
import itertools
import multiprocessing
import sys

CTU_UNITS = 32

# Masks of rtl/kitwe_pkg.sv: (X0_BY_X, X0_BY_Y, Y0_BY_X, Y0_BY_Y)
PACKAGE_MASKS = (0b11010, 0b00010, 0b00010, 0b11100)
PLAIN_MASKS = (0, 0, 0, 0)


def parity(value):
    return bin(value).count("1") & 1


def bank(masks, x, y):
    x0_by_x, x0_by_y, y0_by_x, y0_by_y = masks
    low = (x & 1) ^ parity(x & x0_by_x) ^ parity(y & x0_by_y)
    high = (y & 1) ^ parity(x & y0_by_x) ^ parity(y & y0_by_y)
    return high << 1 | low


def address(x, y):
    return (y >> 1) << 4 | (x >> 1)


# CU shapes reachable by QT, BT and TT splits of a 128x128 CTU

def cu_shapes():
    seen = set()
    stack = [(0, 0, 32, 32, True)]
    while stack:
        block = stack.pop()
        if block in seen:
            continue
        seen.add(block)
        x, y, wu, hu, qt_allowed = block
        if qt_allowed and wu == hu and wu >= 4:
            half = wu // 2
            for dx, dy in ((0, 0), (half, 0), (0, half), (half, half)):
                stack.append((x + dx, y + dy, half, half, True))
        if wu >= 2 and (wu // 2) * hu >= 2:
            stack += [(x, y, wu // 2, hu, False), (x + wu // 2, y, wu // 2, hu, False)]
        if hu >= 2 and wu * (hu // 2) >= 2:
            stack += [(x, y, wu, hu // 2, False), (x, y + hu // 2, wu, hu // 2, False)]
        if wu >= 4 and (wu // 4) * hu >= 2:
            quarter = wu // 4
            stack += [(x, y, quarter, hu, False), (x + quarter, y, 2 * quarter, hu, False),
                      (x + 3 * quarter, y, quarter, hu, False)]
        if hu >= 4 and wu * (hu // 4) >= 2:
            quarter = hu // 4
            stack += [(x, y, wu, quarter, False), (x, y + quarter, wu, 2 * quarter, False),
                      (x, y + 3 * quarter, wu, quarter, False)]
    return sorted({block[:4] for block in seen})


def inside_neighbors(shape):
    x, y, wu, hu = shape
    units = ((x - 1, y + hu), (x - 1, y + hu - 1), (x + wu, y - 1), (x + wu - 1, y - 1), (x - 1, y - 1))
    return [(ux, uy) for ux, uy in units if 0 <= ux < CTU_UNITS and 0 <= uy < CTU_UNITS]


# Scoring

def patterns(shapes):
    # A linear hash puts two units in one bank exactly when it maps their XOR to bank 0,
    # so CUs with the same set of XOR offsets load the banks alike.
    weights = {}
    for shape in shapes:
        units = [ux | uy << 5 for ux, uy in inside_neighbors(shape)]
        if not units:
            continue
        key = tuple(sorted(unit ^ units[0] for unit in units[1:]))
        weights[key] = weights.get(key, 0) + 1
    return list(weights.items())


BUSIEST = [max((total >> (4 * index)) & 15 for index in range(4))
           for total in range(1 << 16)]


def score(masks, pattern_weights):
    shifts = [1 << (4 * bank(masks, offset & 31, offset >> 5)) for offset in range(1024)]
    total = 0
    worst = 0
    heavy = 0
    count = 0
    for offsets, weight in pattern_weights:
        busiest = BUSIEST[1 + sum(shifts[offset] for offset in offsets)]
        total += busiest * weight
        count += weight
        if busiest > worst:
            worst = busiest
        if busiest >= 3:
            heavy += weight
    return total / count, worst, heavy / count


def bank_totals(masks, shapes):
    totals = [0] * 4
    for shape in shapes:
        for ux, uy in inside_neighbors(shape):
            totals[bank(masks, ux, uy)] += 1
    return totals


def mask_text(masks):
    return " ".join(f"{mask:05b}" for mask in masks)


def check_mapping(masks):
    # Every unit needs its own (bank, address) pair, and each 2x2 group one unit per bank
    seen = set()
    for y in range(CTU_UNITS):
        for x in range(CTU_UNITS):
            seen.add((bank(masks, x, y), address(x, y)))
    if len(seen) != CTU_UNITS * CTU_UNITS:
        raise AssertionError(f"masks {mask_text(masks)} map two units to one bank word")


def candidate_masks():
    # Bit 0 stays out of every mask: it would cancel x[0] or y[0] or break the 2x2 groups
    upper = range(0, 32, 2)
    return itertools.product(upper, upper, upper, upper)


def search_chunk(arguments):
    chunk, pattern_weights = arguments
    best = []
    for masks in chunk:
        mean, worst, heavy = score(masks, pattern_weights)
        best.append(((round(mean, 9), worst, round(heavy, 9), sum(bin(m).count("1") for m in masks)), masks))
    best.sort()
    return best[:20]


def main():
    parser = argparse.ArgumentParser(description="Score motion-field bank hashes over every CU shape")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    shapes = cu_shapes()
    pattern_weights = patterns(shapes)
    counted = sum(weight for _, weight in pattern_weights)
    print(f"bank_hash: {len(shapes)} CU shapes and positions, {counted} with a neighbor inside the CTU, "
          f"{len(pattern_weights)} offset patterns", flush=True)

    # Self-check: the pattern shortcut must agree with a direct count
    for masks in (PLAIN_MASKS, PACKAGE_MASKS):
        check_mapping(masks)
        direct = []
        for shape in shapes:
            loads = [0] * 4
            for ux, uy in inside_neighbors(shape):
                loads[bank(masks, ux, uy)] += 1
            if any(loads):
                direct.append(max(loads))
        mean, worst, _ = score(masks, pattern_weights)
        if abs(mean - sum(direct) / len(direct)) > 1e-9 or worst != max(direct):
            raise AssertionError(f"pattern score disagrees with the direct count for {mask_text(masks)}")
    print("bank_hash: pattern score matches the direct count", flush=True)

    # Exhaustive search over the upper mask bits
    every = list(candidate_masks())
    chunks = [every[index::arguments.threads * 8] for index in range(arguments.threads * 8)]
    print(f"bank_hash: scoring {len(every)} hashes on {arguments.threads} processes", flush=True)
    with multiprocessing.Pool(arguments.threads) as pool:
        results = []
        for number, part in enumerate(pool.imap_unordered(search_chunk, [(chunk, pattern_weights)
                                                                         for chunk in chunks])):
            results += part
            if number % 8 == 7:
                print(f"bank_hash: {number + 1} of {len(chunks)} chunks scored", flush=True)
    results.sort()

    rows = [("plain {y0, x0}", PLAIN_MASKS), ("kitwe_pkg", PACKAGE_MASKS)]
    rows += [(f"search {rank + 1}", masks) for rank, (_, masks) in enumerate(results[:5])]
    print()
    print(f"{'hash':16} {'X0_BY_X X0_BY_Y Y0_BY_X Y0_BY_Y':32} {'mean busiest':>12} {'worst':>5} "
          f"{'busiest>=3':>10}  reads per bank")
    for name, masks in rows:
        check_mapping(masks)
        mean, worst, heavy = score(masks, pattern_weights)
        totals = bank_totals(masks, shapes)
        print(f"{name:16} {mask_text(masks):32} {mean:12.4f} {worst:5d} {heavy:10.2%}  "
              f"{' '.join(str(total) for total in totals)}")

    package = score(PACKAGE_MASKS, pattern_weights)
    best_masks = results[0][1]
    best = score(best_masks, pattern_weights)
    print()
    if (round(best[0], 9), best[1]) < (round(package[0], 9), package[1]):
        print(f"bank_hash: better hash found: {mask_text(best_masks)} "
              f"(mean busiest {best[0]:.4f} against {package[0]:.4f})")
    else:
        print("bank_hash: kitwe_pkg masks are as good as the best found")
    print("bank_hash: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
