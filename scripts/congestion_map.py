#!/usr/bin/env python3
"""Draws the global-route congestion map of a placed design as a PNG."""

import argparse
import struct
import sys
import zlib


def read_map(path):
    gcells, macros, regions = [], [], []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            kind = fields[0]
            try:
                if kind == "gcell":
                    gcells.append([float(value) for value in fields[1:9]])
                elif kind == "macro":
                    macros.append((fields[1], [float(value) for value in fields[2:6]]))
                elif kind == "region":
                    regions.append((fields[1], [float(value) for value in fields[2:6]]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if not gcells:
        sys.exit(f"{path}: no gcells")
    return gcells, macros, regions


def colour(ratio):
    # blue below half, through green and yellow to red at full, white above
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.8, (230, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    gcells, macros, regions = read_map(args.table)
    xs = sorted({cell[0] for cell in gcells})
    ys = sorted({cell[1] for cell in gcells})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: i for i, y in enumerate(ys)}
    width, height = len(xs) * args.scale, len(ys) * args.scale
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    # Each gcell shows its fuller direction. Gcells under a macro are grey.
    def under_macro(x, y):
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, box in macros)

    worst = {}
    for x0, y0, x1, y1, h_cap, h_use, v_cap, v_use in gcells:
        ratios = [use / cap for cap, use in ((h_cap, h_use), (v_cap, v_use)) if cap > 0]
        ratio = max(ratios) if ratios else None
        if under_macro((x0 + x1) / 2, (y0 + y1) / 2):
            ratio = None
        worst[(x0, y0)] = (ratio, h_use > h_cap or v_use > v_cap)
        shade = (60, 60, 60) if ratio is None else colour(ratio)
        for dy in range(args.scale):
            for dx in range(args.scale):
                pixels[height - 1 - (row[y0] * args.scale + dy)][column[x0] * args.scale + dx] = shade

    def outline(box, shade):
        x0, y0, x1, y1 = box
        left = min(range(len(xs)), key=lambda i: abs(xs[i] - x0)) * args.scale
        right = min(range(len(xs)), key=lambda i: abs(xs[i] - x1)) * args.scale
        bottom = min(range(len(ys)), key=lambda i: abs(ys[i] - y0)) * args.scale
        top = min(range(len(ys)), key=lambda i: abs(ys[i] - y1)) * args.scale
        for x in range(left, min(right, width - 1) + 1):
            pixels[height - 1 - bottom][x] = shade
            pixels[height - 1 - min(top, height - 1)][x] = shade
        for y in range(bottom, min(top, height - 1) + 1):
            pixels[height - 1 - y][left] = shade
            pixels[height - 1 - y][min(right, width - 1)] = shade

    for _, box in macros:
        outline(box, (200, 200, 200))
    for _, box in regions:
        outline(box, (255, 0, 255))
    write_png(args.png, pixels, width, height)

    # Summary of the whole die and of the regions
    def summary(name, cells):
        ratios = [worst[key][0] for key in cells if worst[key][0] is not None]
        over = sum(1 for key in cells if worst[key][1])
        full = sum(1 for ratio in ratios if ratio >= 0.9)
        mean = sum(ratios) / len(ratios) if ratios else 0.0
        print(f"{name:14s} gcells {len(ratios):6d}  mean {mean:5.1%}  max {max(ratios, default=0):6.1%}"
              f"  at 90% or more {full:5d}  over capacity {over:5d}")

    summary("die", list(worst))
    inside = []
    for key in worst:
        if any(box[0] <= key[0] < box[2] and box[1] <= key[1] < box[3] for _, box in regions):
            inside.append(key)
    if regions:
        summary("ACS columns", inside)


if __name__ == "__main__":
    main()
