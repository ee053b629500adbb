#!/usr/bin/env python3
"""Share of each routing layer's tracks that the detailed routes fill, per gcell."""

import argparse
import collections
import sys

from def_routes import ParseError, read_def, route_shapes

PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = {"met1": True, "met2": False, "met3": True, "met4": False}


def segments(path):
    """Wire segments in um on met1 to met4, in the order of the DEF."""
    units, components, vias, nets = read_def(path)
    for record in nets.values():
        wires, placed_vias = route_shapes(record["routes"])
        for layer, x0, y0, x1, y1 in wires:
            if layer in PITCH:
                yield layer, x0 / units, y0 / units, x1 / units, y1 / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--box", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    args = parser.parse_args()

    used = collections.defaultdict(float)
    count = 0
    try:
        wires = list(segments(args.def_file))
    except ParseError as error:
        sys.exit(f"track_usage: {error}")
    for layer, x0, y0, x1, y1 in wires:
        count += 1
        if HORIZONTAL[layer] and y0 == y1:
            low, high, fixed, axis = min(x0, x1), max(x0, x1), y0, 0
        elif not HORIZONTAL[layer] and x0 == x1:
            low, high, fixed, axis = min(y0, y1), max(y0, y1), x0, 1
        else:
            continue
        position = low
        while position < high:
            cell = int(position // args.gcell)
            end = min(high, max((cell + 1) * args.gcell, position + 1e-6))
            key = (layer, cell, int(fixed // args.gcell)) if axis == 0 else (layer, int(fixed // args.gcell), cell)
            used[key] += end - position
            position = end
    if count == 0:
        sys.exit(f"{args.def_file}: no routed segments")
    x0, y0, x1, y1 = args.box
    for layer in PITCH:
        tracks = args.gcell / PITCH[layer]
        shares = sorted(length / args.gcell / tracks for (name, i, j), length in used.items()
                        if name == layer and x0 <= i * args.gcell < x1 and y0 <= j * args.gcell < y1)
        if not shares:
            print(f"{layer}: no wire in the box")
            continue
        def at(quantile):
            return shares[min(len(shares) - 1, int(quantile * len(shares)))]
        print(f"{layer}: {len(shares)} gcells with wire, share of tracks filled: median {at(0.5):.2f}, "
              f"99th percentile {at(0.99):.2f}, 99.9th {at(0.999):.2f}, most {shares[-1]:.2f}")


if __name__ == "__main__":
    main()
