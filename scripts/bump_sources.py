#!/usr/bin/env python3
"""Print the quad's bump feed points as TOML for [power] in signoff/dpe_quad.toml."""

# Centres of the first M9 (and M8) strap of each rail; a pair every 7.2 um
VSS_FIRST = 4.0
VDD_FIRST = 6.6
PAIR_PITCH = 7.2

# Bumps on every sixth crossing of a rail's straps, 6 by 6 for each rail,
# 16 um pads. The VDD array starts at the fourth pair and the VSS array at
# the seventh, so that the two interleave.
BUMP_PITCH = 6 * PAIR_PITCH
BUMPS = 6
VDD_START = 3
VSS_START = 6
PAD_POINTS = (-7.2, -3.6, 0.0, 3.6, 7.2)


def points(first):
    rows = []
    for i in range(BUMPS):
        for j in range(BUMPS):
            x = first + BUMP_PITCH * i
            y = first + BUMP_PITCH * j
            for step in PAD_POINTS:
                rows.append(f'["M9", {x:.1f}, {y + step:.1f}]')
    return rows


print("# Written by scripts/bump_sources.py: five points along the M9 strap under each 16 um bump pad")
print("sources.VDD = [" + ", ".join(points(VDD_FIRST + VDD_START * PAIR_PITCH)) + "]")
print("sources.VSS = [" + ", ".join(points(VSS_FIRST + VSS_START * PAIR_PITCH)) + "]")
