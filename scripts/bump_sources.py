#!/usr/bin/env python3
"""Print the quad's bump feed points as TOML for [power] in signoff/dpe_quad.toml,
or with --list the bump centres as a table."""

import argparse
import math
import sys

# DIE AND GRID
DIE_WIDTH = 290.25
DIE_HEIGHT = 285.66
PAIR_PITCH = 7.2            # M8 and M9 pairs
STRAP_FIRST = {"VSS": 4.0, "VDD": 6.6}   # centre of each rail's first M9 strap

# BUMP RULE
# Pads of 20 um at least 40 um apart, centre to centre, also across the edge
# of the next quad, so no centre lies within 20 um of the die's edge.
PAD = 20.0
LEAST_SPACING = 40.0
EDGE = LEAST_SPACING / 2

# PATTERN
# Rows 36 um apart, each with a bump every 43.2 um (six pairs) alternating
# between the rails, the next row shifted by 21.6 um. Each bump stands on a
# strap of its own rail, so the two rails sit 2.6 um apart in x.
ROW_PITCH = 36.0
ROW_SHIFT = 3 * PAIR_PITCH
BUMP_PITCH = 6 * PAIR_PITCH
FIRST_ROW = 34.8
FIRST_PAIR = 3

# A pad feeds every strap of its rail that it covers, at points 3.6 um apart
# along each strap.
POINT_STEP = 3.6


def bumps(row_pitch):
    found = []
    row = 0
    y = FIRST_ROW
    while y <= DIE_HEIGHT - EDGE:
        column = 0
        base = STRAP_FIRST["VDD"] + FIRST_PAIR * PAIR_PITCH + (ROW_SHIFT if row % 2 else 0.0)
        while True:
            rail = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = base + column * BUMP_PITCH + STRAP_FIRST[rail] - STRAP_FIRST["VDD"]
            if x > DIE_WIDTH - EDGE:
                break
            if x >= EDGE:
                found.append((rail, round(x, 3), round(y, 3)))
            column += 1
        row += 1
        y += row_pitch
    return found


def check(found):
    # The pattern repeats at the die's pitch in a chip, so neighbours across
    # each edge count too.
    least = math.inf
    for i, (_, x1, y1) in enumerate(found):
        for _, x2, y2 in found[i + 1:]:
            least = min(least, math.hypot(x2 - x1, y2 - y1))
        for dx in (-DIE_WIDTH, 0.0, DIE_WIDTH):
            for dy in (-DIE_HEIGHT, 0.0, DIE_HEIGHT):
                if dx == 0.0 and dy == 0.0:
                    continue
                for _, x2, y2 in found:
                    least = min(least, math.hypot(x2 + dx - x1, y2 + dy - y1))
    if least < LEAST_SPACING - 1e-6:
        sys.exit(f"bump_sources: bumps {least:.2f} um apart, under the rule's {LEAST_SPACING} um")
    return least


def points(rail, x, y):
    half = PAD / 2
    first = STRAP_FIRST[rail]
    rows = []
    k = math.ceil((x - half - first) / PAIR_PITCH)
    while first + k * PAIR_PITCH <= x + half:
        strap = first + k * PAIR_PITCH
        if 0.0 < strap < DIE_WIDTH:
            steps = int((half - 1.0) // POINT_STEP)
            for n in range(-steps, steps + 1):
                rows.append(f'["M9", {strap:.1f}, {y + n * POINT_STEP:.1f}]')
        k += 1
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", action="store_true", help="print the bump centres as a table")
    parser.add_argument("--row-pitch", type=float, default=ROW_PITCH, help=f"um between rows (default {ROW_PITCH})")
    args = parser.parse_args()
    found = bumps(args.row_pitch)
    least = check(found)
    if args.list:
        print(f"{len(found)} bumps, least spacing {least:.1f} um")
        for rail, x, y in found:
            print(f"{rail} {x:.1f} {y:.1f}")
        return
    count = {rail: sum(1 for b in found if b[0] == rail) for rail in STRAP_FIRST}
    print(f"# Written by scripts/bump_sources.py: {count['VDD']} VDD and {count['VSS']} VSS bumps of {PAD:.0f} um, "
          f"at least {LEAST_SPACING:.0f} um apart, each fed along the M9 straps of its rail under the pad")
    for rail in ("VDD", "VSS"):
        rows = [p for r, x, y in found if r == rail for p in points(r, x, y)]
        print(f"sources.{rail} = [" + ", ".join(rows) + "]")


if __name__ == "__main__":
    main()
