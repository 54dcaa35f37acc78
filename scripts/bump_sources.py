#!/usr/bin/env python3
"""Print the quad's bump feed points as TOML for [power] in signoff/dpe_quad.toml."""

# Centres of the first M9 (and M8) strap of each rail; a pair every 21.6 um
VSS_FIRST = 4.0
VDD_FIRST = 6.6
PAIR_PITCH = 21.6

# Bumps on every second crossing of a rail's straps, 6 by 6 for each rail,
# VDD on odd pairs and VSS on even pairs from the second, 16 um pads
BUMP_PITCH = 2 * PAIR_PITCH
BUMPS = 6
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
print("sources.VDD = [" + ", ".join(points(VDD_FIRST + PAIR_PITCH)) + "]")
print("sources.VSS = [" + ", ".join(points(VSS_FIRST + 2 * PAIR_PITCH)) + "]")
