#!/usr/bin/env python3
import argparse

import numpy as np

SHEET = {"Metal1": 0.135, "Metal5": 0.103, "TopMetal1": 0.021}  # ohm/sq, technology LEF
RAIL_WIDTH = 0.44
ROW_HEIGHT = 3.78


def read_taps(path, net):
    taps = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 4 and fields[0] == net:
                taps.append((float(fields[2]), float(fields[3])))
    if len(taps) != 5:
        raise SystemExit(f"expected five {net} taps in {path}, found {len(taps)}")
    return taps


# Nodes sit where Metal5 straps cross TopMetal1 straps of the net. Metal5 and
# the Metal1 rails between two straps carry current sideways, TopMetal1
# upright, and the load is spread evenly over the nodes. Vias and the rails'
# own drop between straps are left out, so the figure is a lower bound.
def worst_drop(args, taps):
    current = args.power / args.supply
    x0, y0, x1, y1 = args.core
    first = taps[0][0]
    xs = np.arange(x0 + (first - x0) % args.top_pitch, x1, args.top_pitch)
    ys = np.arange(y0 + ROW_HEIGHT, y1, args.metal5_pitch)
    nx, ny = len(xs), len(ys)
    size = nx * ny
    conductance = np.zeros((size, size))

    def join(a, b, g):
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g

    rails = args.metal5_pitch / (2 * ROW_HEIGHT)
    for i in range(nx):
        for j in range(ny):
            node = i * ny + j
            if i + 1 < nx:
                length = xs[i + 1] - xs[i]
                g = args.metal5_width / (SHEET["Metal5"] * length)
                g += rails * RAIL_WIDTH / (SHEET["Metal1"] * length)
                join(node, node + ny, g)
            if j + 1 < ny:
                length = ys[j + 1] - ys[j]
                join(node, node + 1, args.top_width / (SHEET["TopMetal1"] * length))

    fed = set()
    for x, y in taps:
        fed.add(int(np.argmin(abs(xs - x))) * ny + int(np.argmin(abs(ys - y))))
    free = [n for n in range(size) if n not in fed]
    load = np.full(len(free), current / size)
    drop = np.linalg.solve(conductance[np.ix_(free, free)], load)
    return drop.max()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("taps", help="tap report of the grid stage")
    parser.add_argument("--power", type=float, required=True, help="W")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--core", type=float, nargs=4, default=[10.08, 7.56, 3520.32, 2203.74])
    parser.add_argument("--metal5-width", type=float, default=2.2)
    parser.add_argument("--metal5-pitch", type=float, default=15.12)
    parser.add_argument("--top-width", type=float, default=15.0)
    parser.add_argument("--top-pitch", type=float, default=100.8)
    args = parser.parse_args()
    drop = worst_drop(args, read_taps(args.taps, "VDD"))
    print(f"worst drop {drop * 1000:.1f} mV, {drop / args.supply * 100:.2f}% of {args.supply} V")


if __name__ == "__main__":
    main()
