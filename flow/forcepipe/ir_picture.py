#!/usr/bin/env python3
"""Pictures of the static drop of both rails from the voltage files of an IR run (NET.voltage.csv).

python3 flow/forcepipe/ir_picture.py IR_DIR OUT_DIR [--sources signoff/forcepipe_bumps.toml]
"""
import argparse
import csv
import struct
import tomllib
import zlib
from pathlib import Path

import numpy as np

# 5 x 7 glyphs for the captions
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "u": "00000 00000 10001 10001 10001 10011 01101",
}


def read_drops(path, net, supply):
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts if net == "VSS" else supply - volts)
    if not drops:
        raise SystemExit(f"ir_picture: no nodes in {path}")
    return np.array(xs), np.array(ys), np.array(drops) * 1e3


def colour(fraction):
    # dark blue, cyan, green, yellow, red
    stops = np.array([[20, 20, 120], [0, 160, 220], [40, 190, 60], [240, 220, 0], [220, 20, 20]], float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * stops[low] + weight * stops[low + 1]).astype(np.uint8)


def text(image, x, y, string, size=2, ink=(255, 255, 255)):
    for char in string:
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = ink
        x += 6 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def picture(net, xs, ys, drops, die, full_scale, supply, sources, zoom, path):
    columns, rows = int(np.ceil(die[0])), int(np.ceil(die[1]))

    # Worst drop per square micron. Squares without a node (inside the tiles and SRAMs, whose
    # supply pins are one node each) take the worst of their neighbours' so that a hot macro
    # node shows, else stay grey.
    grid = np.full((rows, columns), -1.0)
    np.maximum.at(grid, (np.clip(ys.astype(int), 0, rows - 1), np.clip(xs.astype(int), 0, columns - 1)), drops)
    padded = np.pad(grid, 2, constant_values=-1.0)
    spread = np.max([padded[2 + dy:2 + dy + rows, 2 + dx:2 + dx + columns]
                     for dy in range(-2, 3) for dx in range(-2, 3)], axis=0)
    grid = np.where(grid < 0, spread, grid)

    image = np.where((grid < 0)[..., None], np.uint8(70), colour(grid / full_scale))
    image = np.repeat(np.repeat(image[::-1], zoom, axis=0), zoom, axis=1)

    # Feed points as white squares, the worst node as a white ring
    for x, y in sources:
        row, column = int((die[1] - y) * zoom), int(x * zoom)
        image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = 255
    worst = int(np.argmax(drops))
    row, column = int((die[1] - ys[worst]) * zoom), int(xs[worst] * zoom)
    for angle in np.linspace(0, 2 * np.pi, 200):
        r = int(row + 9 * np.sin(angle))
        c = int(column + 9 * np.cos(angle))
        if 0 <= r < image.shape[0] and 0 <= c < image.shape[1]:
            image[r, c] = 255

    # Caption and scale bar below the map
    band = np.full((70, image.shape[1], 3), 30, np.uint8)
    bar = colour(np.linspace(0, 1, 400))
    band[8:24, 10:410] = bar[None, :, :]
    text(band, 10, 32, f"0 - {full_scale:.1f} mV", size=2)
    text(band, 430, 8, f"{net} WORST {drops[worst]:.2f} mV ({100 * drops[worst] / supply / 1e3:.2f}%)", size=3)
    text(band, 430, 40, f"AT ({xs[worst]:.1f}, {ys[worst]:.1f}) um, SUPPLY {supply:.2f} V", size=2)
    write_png(path, np.concatenate([image, band]))
    return drops[worst], xs[worst], ys[worst]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--scale", type=float, default=0.0, help="full scale in mV, default the worst of both rails")
    parser.add_argument("--sources", type=Path, help="TOML with power.sources.NET feed points")
    parser.add_argument("--zoom", type=int, default=4, help="pixels per micron")
    parser.add_argument("--stem", default="ir")
    args = parser.parse_args()

    rails = {net: read_drops(args.ir_dir / f"{net}.voltage.csv", net, args.supply) for net in ("VDD", "VSS")}
    die = (max(rail[0].max() for rail in rails.values()) + 1, max(rail[1].max() for rail in rails.values()) + 1)
    full_scale = args.scale or max(rail[2].max() for rail in rails.values())
    feeds = tomllib.loads(args.sources.read_text())["power"]["sources"] if args.sources else {}

    args.out_dir.mkdir(parents=True, exist_ok=True)
    for net, (xs, ys, drops) in rails.items():
        path = args.out_dir / f"{args.stem}_{net}.png"
        sources = [(point[1], point[2]) for point in feeds.get(net, [])]
        worst, x, y = picture(net, xs, ys, drops, die, full_scale, args.supply, sources, args.zoom, path)
        print(f"{path}: {net} worst {worst:.2f} mV ({100 * worst / args.supply / 1e3:.2f}%) at ({x:.1f}, {y:.1f}) um")


if __name__ == "__main__":
    main()
