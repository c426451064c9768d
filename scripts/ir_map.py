#!/usr/bin/env python3
"""Draw a static IR-drop map from sign-off's NET.voltage.csv as a PNG."""
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

BINS_UM = 1.0
SCALE = 4


def read_points(path):
    points = []
    if not path.is_file():
        sys.exit(f"ir_map: {path}: no such file")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        wanted = ["X location", "Y location", "Voltage"]
        if header is None or any(name not in header for name in wanted):
            sys.exit(f"ir_map: {path}: no header with {', '.join(wanted)}")
        columns = [header.index(name) for name in wanted]
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = (float(row[column]) for column in columns)
            except (IndexError, ValueError):
                sys.exit(f"ir_map: {path} line {number}: cannot read {row!r}")
            points.append((x, y, volts))
    if not points:
        sys.exit(f"ir_map: {path}: no points")
    return points


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", type=Path)
    parser.add_argument("--nominal", type=float, required=True, help="volts of the net without drop, 0 for ground")
    parser.add_argument("--vdd", type=float, required=True, help="supply of the corner, for the percentage")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    points = read_points(arguments.voltages)
    drops = [abs(arguments.nominal - volts) for _, _, volts in points]
    worst = max(drops) or 1e-12
    x_max = max(x for x, _, _ in points)
    y_max = max(y for _, y, _ in points)
    columns = int(x_max / BINS_UM) + 1
    rows = int(y_max / BINS_UM) + 1

    # worst drop in each bin, empty bins black
    grid = [[None] * columns for _ in range(rows)]
    for (x, y, _), drop in zip(points, drops):
        row, column = int(y / BINS_UM), int(x / BINS_UM)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    pixels = []
    for row in reversed(range(rows)):
        line = [(0, 0, 0) if drop is None else colour(drop / worst) for drop in grid[row]]
        line = [rgb for rgb in line for _ in range(SCALE)]
        pixels.extend([line] * SCALE)
    write_png(arguments.out, columns * SCALE, rows * SCALE, pixels)
    print(f"ir_map: {arguments.voltages.name}: {len(points)} points, worst drop {worst * 1000:.2f} mV, "
          f"{100 * worst / arguments.vdd:.3f}% of {arguments.vdd} V")


if __name__ == "__main__":
    main()
