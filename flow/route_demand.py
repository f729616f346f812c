#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# route_demand.py : vertical route demand across gcell edges, from the guides
# ------------------------------------------------------------------------------
"""Counts, for each horizontal gcell edge in a box, the route guides on the
vertical layers that cross it, and prints the mean, the 90th and 99th
percentiles and how many edges reach a given count.

    route_demand.py GUIDES X0 X1 Y0 Y1 [FULL] [GCELL]

Coordinates in um; FULL (default 21) is the count reported as full, near the
adjusted capacity of a gcell edge away from the straps (Metal2 and Metal4 at
the flow's adjustments); GCELL is the gcell size in um (default 7.2)."""

import collections
import sys

VERTICAL = ("Metal2", "Metal4")


def main():
    if len(sys.argv) not in (6, 7, 8):
        sys.exit(__doc__)
    path = sys.argv[1]
    x0, x1, y0, y1 = (float(value) for value in sys.argv[2:6])
    full = int(sys.argv[6]) if len(sys.argv) > 6 else 21
    gcell = int(round(float(sys.argv[7]) * 1000)) if len(sys.argv) > 7 else 7200
    crossings = collections.Counter()
    rows = 0
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5:
                continue
            rows += 1
            if fields[4] not in VERTICAL:
                continue
            lx, ly, ux, uy = (int(value) for value in fields[:4])
            # edges strictly inside the guide are crossed
            for gy in range(ly // gcell + 1, (uy - 1) // gcell + 1):
                for gx in range(lx // gcell, (ux - 1) // gcell + 1):
                    crossings[(gx, gy)] += 1
    if rows == 0:
        sys.exit(f"route_demand: {path} holds no guide rows")
    columns = range(int(x0 * 1000) // gcell, int(x1 * 1000) // gcell)
    edges = range(int(y0 * 1000) // gcell, int(y1 * 1000) // gcell)
    counts = sorted(crossings[(gx, gy)] for gx in columns for gy in edges)
    if not counts:
        sys.exit("route_demand: the box holds no gcell edge")
    size = len(counts)
    print(f"edges {size}  mean {sum(counts) / size:.2f}  p90 {counts[int(0.9 * size)]}  "
          f"p99 {counts[int(0.99 * size)]}  at {full} or more {sum(c >= full for c in counts)}")


if __name__ == "__main__":
    main()
