#!/usr/bin/env python3
"""Static IR drop map of one rail as a PNG, from the voltage file that
OpenROAD's analyze_power_grid writes (sign-off's ir/NET.voltage.csv).

Each pixel shows the worst drop of the grid nodes under it on the chosen
layers, from green (none) through yellow to red (the scale's top), and grey
where the rail has no node.

    flow/ir_map.py VOLTAGE_CSV OUT.png --rail 0.7 --supply 0.7 [--layer M1] [--scale-mv 4.2]
"""

import argparse
import csv
import struct
import sys
import zlib


def read_nodes(path, layers):
    """(x, y, volts) of every node on the given layers; coordinates in um."""
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows:
        sys.exit(f"{path}: empty")
    header = [name.strip().lower() for name in rows[0]]

    def column(*words):
        for index, name in enumerate(header):
            if all(word in name.replace("_", " ").split() for word in words):
                return index
        sys.exit(f"{path}: no column for {' '.join(words)} in {rows[0]}")

    x_at, y_at, volts_at = column("x"), column("y"), column("voltage")
    layer_at = column("layer") if any("layer" in name.split() for name in header) else None
    nodes = []
    for row in rows[1:]:
        if not row:
            continue
        if layers and layer_at is not None and row[layer_at].strip() not in layers:
            continue
        nodes.append((float(row[x_at]), float(row[y_at]), float(row[volts_at])))
    if not nodes:
        sys.exit(f"{path}: no node on {', '.join(layers) or 'any layer'}")
    return nodes


def colour(fraction):
    """Green to yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        return (int(510 * fraction), 200, 40)
    return (255, int(200 * (2 - 2 * fraction)), 40)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--rail", type=float, required=True, help="the rail's ideal voltage (0 for a ground)")
    parser.add_argument("--supply", type=float, required=True, help="the supply voltage that the drop is a share of")
    parser.add_argument("--layer", action="append", default=[], help="layers to draw (default: all)")
    parser.add_argument("--pixel-um", type=float, default=0.5)
    parser.add_argument("--scale-mv", type=float, help="drop at full red (default: the worst)")
    parser.add_argument("--bar", type=int, default=12, help="height of the colour bar under the map")
    arguments = parser.parse_args()

    nodes = read_nodes(arguments.voltages, set(arguments.layer))
    drops = [(x, y, abs(arguments.rail - volts) * 1000) for x, y, volts in nodes]
    worst = max(drop for _, _, drop in drops)
    scale = arguments.scale_mv or worst or 1.0
    left, bottom = min(x for x, _, _ in drops), min(y for _, y, _ in drops)
    right, top = max(x for x, _, _ in drops), max(y for _, y, _ in drops)
    width = int((right - left) / arguments.pixel_um) + 1
    height = int((top - bottom) / arguments.pixel_um) + 1

    cells = {}
    for x, y, drop in drops:
        key = (int((x - left) / arguments.pixel_um), int((top - y) / arguments.pixel_um))
        cells[key] = max(cells.get(key, 0.0), drop)
    pixels = [(128, 128, 128)] * (width * (height + arguments.bar))
    for (column, row), drop in cells.items():
        pixels[row * width + column] = colour(drop / scale)
    for row in range(height, height + arguments.bar):
        for column in range(width):
            pixels[row * width + column] = colour(column / max(width - 1, 1))
    write_png(arguments.png, width, height + arguments.bar, pixels)

    mean = sum(drop for _, _, drop in drops) / len(drops)
    print(f"{arguments.voltages}: {len(drops)} nodes, worst {worst:.2f} mV "
          f"({100 * worst / 1000 / arguments.supply:.2f}% of {arguments.supply} V), mean {mean:.2f} mV, "
          f"scale 0 to {scale:.2f} mV, {width} x {height + arguments.bar} px")


if __name__ == "__main__":
    main()
