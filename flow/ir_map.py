#!/usr/bin/env python3
"""Static IR drop map of one rail as a PNG, from the voltage file that
OpenROAD's analyze_power_grid writes (sign-off's ir/NET.voltage.csv).

Each pixel shows the worst drop of the grid nodes under it on the chosen
layers, from green (none) through yellow to red (the scale's top), and grey
where the rail has no node. Static drop is linear in current, so the map is
drawn at --factor times the drop of the run (1.25 by default, the current at
which the specification sets its limit), and a caption under the colour bar
gives both figures.

    flow/ir_map.py VOLTAGE_CSV OUT.png --rail 0.7 --supply 0.7 --net VDD [--layer M1] [--scale-mv 4.2]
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

# 5 x 7 glyphs for the caption, one row of five bits a number, top row first
GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "%": (24, 25, 2, 4, 8, 19, 3), "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8),
    "-": (0, 0, 0, 31, 0, 0, 0), ":": (0, 12, 12, 0, 12, 12, 0), "/": (1, 1, 2, 4, 8, 16, 16),
    "=": (0, 0, 31, 0, 31, 0, 0), "'": (4, 4, 8, 0, 0, 0, 0),
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 10, 4, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
}


def caption_rows(lines, width):
    """Black text on white, one or more lines wrapped to the image's width."""
    columns = max(width // 6, 1)
    wrapped = []
    for line in lines:
        words, current = line.upper().split(), ""
        for word in words:
            if current and len(current) + 1 + len(word) > columns:
                wrapped.append(current)
                current = word
            else:
                current = f"{current} {word}".strip()
        wrapped.append(current)
    rows = []
    for text in wrapped:
        band = [[(255, 255, 255)] * width for _ in range(9)]
        for index, char in enumerate(text[:columns]):
            for row, bits in enumerate(GLYPHS.get(char, GLYPHS[" "])):
                for bit in range(5):
                    if bits >> (4 - bit) & 1:
                        band[row + 1][index * 6 + bit] = (0, 0, 0)
        rows.extend(band)
    return rows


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
    parser.add_argument("--net", default="the rail", help="the rail's name, for the caption")
    parser.add_argument("--factor", type=float, default=1.25, help="current multiple at which the map is drawn")
    parser.add_argument("--note", default="", help="a line added to the caption (the run, for example)")
    parser.add_argument("--layer", action="append", default=[], help="layers to draw (default: all)")
    parser.add_argument("--pixel-um", type=float, default=0.5)
    parser.add_argument("--scale-mv", type=float, help="drop at full red (default: the worst)")
    parser.add_argument("--bar", type=int, default=12, help="height of the colour bar under the map")
    arguments = parser.parse_args()

    nodes = read_nodes(arguments.voltages, set(arguments.layer))
    drops = [(x, y, abs(arguments.rail - volts) * 1000 * arguments.factor) for x, y, volts in nodes]
    worst = max(drop for _, _, drop in drops)
    measured = worst / arguments.factor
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

    def share(millivolts):
        return 100 * millivolts / 1000 / arguments.supply

    caption = [f"{arguments.net} at {arguments.factor:g} x the power-virus current: worst {worst:.1f} mV "
               f"({share(worst):.2f}%), measured {measured:.1f} mV ({share(measured):.2f}%). "
               f"Static drop is linear in current. Bar 0 to {scale:.1f} mV."]
    if arguments.note:
        caption.append(arguments.note)
    for row in caption_rows(caption, width):
        pixels.extend(row)
    write_png(arguments.png, width, len(pixels) // width, pixels)

    mean = sum(drop for _, _, drop in drops) / len(drops)
    print(f"{arguments.voltages}: {len(drops)} nodes, measured worst {measured:.2f} mV ({share(measured):.2f}% of "
          f"{arguments.supply} V), at {arguments.factor:g} x the current {worst:.2f} mV ({share(worst):.2f}%), "
          f"mean {mean:.2f} mV, scale 0 to {scale:.2f} mV, {width} x {len(pixels) // width} px")


if __name__ == "__main__":
    main()
