#!/usr/bin/env python3
# =============================================================================
# ir_map.py : worst static drop by region, and a drop map
# =============================================================================

import argparse
import csv
import os
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
REGIONS = [["south-west", "south", "south-east"], ["west", "centre", "east"], ["north-west", "north", "north-east"]]


def fail(text):
    print(f"IR MAP FAIL: {text}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Node voltages
# -----------------------------------------------------------------------------
# Drop is counted from the supply on a power net and from 0 V on a ground net.
def read_drops(path, supply):
    nodes = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = [column.strip() for column in next(reader, [])]
        if header != COLUMNS:
            fail(f"{path}: columns {header}, expected {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {line} does not parse: {row}")
            nodes.append((row[0], x, y, supply - volts if supply else volts, (row[1].strip(), row[2].strip())))
    if not nodes:
        fail(f"{path} holds no nodes")
    return nodes


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 160)), (0.5, (60, 190, 90)), (0.8, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


# Each net's map side by side on one scale; a pixel shows its worst node
def draw(path, maps, box, scale_mv, size):
    x0, y0, x1, y1 = box
    pitch = (x1 - x0) / size
    height = int((y1 - y0) / pitch) + 1
    gap = 12
    width = len(maps) * size + (len(maps) - 1) * gap
    pixels = bytearray(b"\xff" * (width * height * 3))
    for index, (_, nodes) in enumerate(maps):
        worst = {}
        for _, x, y, drop, _ in nodes:
            cell = (min(int((x - x0) / pitch), size - 1), min(int((y1 - y) / pitch), height - 1))
            worst[cell] = max(worst.get(cell, 0.0), drop)
        for (column, row), drop in worst.items():
            offset = (row * width + index * (size + gap) + column) * 3
            pixels[offset:offset + 3] = bytes(colour(drop * 1000.0 / scale_mv))
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--png")
    parser.add_argument("--size", type=int, default=400)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    maps = []
    for net in args.nets.split(","):
        path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            fail(f"no {path}")
        maps.append((net, read_drops(path, 0.0 if net in args.ground.split(",") else args.volts)))

    every = [node for _, nodes in maps for node in nodes]
    box = (min(node[1] for node in every), min(node[2] for node in every),
           max(node[1] for node in every), max(node[2] for node in every))
    # Standard cells' rail pins mark the rows; the pad cells' are lower case
    rows = [node for node in every if node[4] in (("VDD", "Metal1"), ("VSS", "Metal1"))]
    if not rows:
        fail("no cell rail nodes on Metal1")
    core = (min(node[1] for node in rows), min(node[2] for node in rows),
            max(node[1] for node in rows), max(node[2] for node in rows))

    # -------------------------------------------------------------------------
    # Worst node of each region
    # -------------------------------------------------------------------------
    print(f"cell rows from ({core[0]:.1f}, {core[1]:.1f}) to ({core[2]:.1f}, {core[3]:.1f}) um in thirds, "
          f"other nodes in the nearest; drop in mV, share of {args.volts} V")
    print(f"{'net':<5} {'region':<11} {'worst mV':>9} {'share':>7} {'mean mV':>8}  node")
    for net, nodes in maps:
        regions = {}
        for node in nodes:
            column = min(max(int(3 * (node[1] - core[0]) / (core[2] - core[0] or 1)), 0), 2)
            row = min(max(int(3 * (node[2] - core[1]) / (core[3] - core[1] or 1)), 0), 2)
            regions.setdefault(REGIONS[row][column], []).append(node)
        for name in [name for row in reversed(REGIONS) for name in row]:
            if name not in regions:
                continue
            members = regions[name]
            worst = max(members, key=lambda node: node[3])
            mean = sum(node[3] for node in members) / len(members)
            print(f"{net:<5} {name:<11} {worst[3] * 1000:>9.3f} {worst[3] / args.volts:>7.3%} {mean * 1000:>8.3f}  "
                  f"{worst[0]} ({worst[1]:.1f}, {worst[2]:.1f})")
        ranked = sorted(nodes, key=lambda node: -node[3])[:args.worst]
        print(f"{net:<5} worst nodes: " + ", ".join(f"{node[0]} {node[3] * 1000:.3f} mV ({node[1]:.0f}, {node[2]:.0f})"
                                                   for node in ranked))

    if args.png:
        scale = max(node[3] for node in every) * 1000.0
        draw(args.png, maps, box, scale, args.size)
        print(f"wrote {args.png}: {', '.join(net for net, _ in maps)} side by side, red at {scale:.3f} mV")


if __name__ == "__main__":
    main()
