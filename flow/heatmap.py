#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import zlib

# colour ramp from blue through green and yellow to red, with white over the top
RAMP = [(0.0, (40, 40, 160)), (0.5, (40, 170, 60)), (0.8, (230, 210, 40)), (1.0, (210, 40, 30))]


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    fraction = max(0.0, fraction)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb)
                    for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("image")
    parser.add_argument("--full", type=float, default=100.0, help="value drawn red; above it is white")
    parser.add_argument("--pixels_per_um", type=float, default=4.0)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die, in um")
    parser.add_argument("--report", action="store_true",
                        help="the table is the global router's congestion report; each overflowing gcell is drawn "
                             "with its overflow in tracks")
    arguments = parser.parse_args()

    with open(arguments.table) as table:
        if arguments.report:
            text = table.read()
            cells = [(float(x0), float(y0), float(x1), float(y1), float(overflow))
                     for overflow, x0, y0, x1, y1 in re.findall(
                         r"congestion:(\d+)\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", text)]
            if text.count("violation type") != len(cells):
                raise SystemExit(f"{arguments.table}: {text.count('violation type')} violations, {len(cells)} read")
        else:
            cells = [(float(r["x0"]), float(r["y0"]), float(r["x1"]), float(r["y1"]), float(r["value (%)"]))
                     for r in csv.DictReader(table)]
    if not cells and not (arguments.report and arguments.window):
        raise SystemExit(f"{arguments.table}: no map cells")
    scale = arguments.pixels_per_um
    left, bottom, right, top = arguments.window or (0.0, 0.0, max(c[2] for c in cells), max(c[3] for c in cells))
    background = (40, 40, 160) if arguments.report else (0, 0, 0)
    width = round((right - left) * scale)
    height = round((top - bottom) * scale)
    pixels = [background] * (width * height)
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value / arguments.full)
        for y in range(max(0, round((y0 - bottom) * scale)), min(height, round((y1 - bottom) * scale))):
            row = (height - 1 - y) * width
            for x in range(max(0, round((x0 - left) * scale)), min(width, round((x1 - left) * scale))):
                pixels[row + x] = rgb
    write_png(arguments.image, width, height, pixels)
    highest = max((c[4] for c in cells), default=0.0)
    print(f"{arguments.image}: {width} x {height} pixels, {len(cells)} map cells, highest {highest:.1f}")


if __name__ == "__main__":
    main()
