"""Overflow of a global-route congestion report, summed on a coarse grid.

usage: python3 scripts/congestion_map.py REPORT WIDTH_UM HEIGHT_UM [TILE_X TILE_Y]
"""

import collections
import re
import sys


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__)
    report, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    tile_x, tile_y = (float(sys.argv[4]), float(sys.argv[5])) if len(sys.argv) == 6 else (32.0, 20.0)

    text = open(report).read()
    entries = re.findall(
        r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)",
        text, re.S)
    if not entries and "violation type" in text:
        sys.exit(f"{report}: no entry could be read")

    tiles = collections.Counter()
    kinds = collections.Counter()
    for kind, overflow, x, y in entries:
        tiles[(int(float(x) // tile_x), int(float(y) // tile_y))] += int(overflow)
        kinds[kind] += int(overflow)

    columns = int(width // tile_x) + 1
    print(f"{len(entries)} congested gcells, overflow by direction: {dict(kinds)}")
    print("y (um) \\ x (um) " + " ".join(f"{int(c * tile_x):5d}" for c in range(columns)))
    for row in range(int(height // tile_y), -1, -1):
        cells = " ".join(f"{tiles.get((c, row), 0):5d}" for c in range(columns))
        print(f"{int(row * tile_y):15d} {cells}")


if __name__ == "__main__":
    main()
