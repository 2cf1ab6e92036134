#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

SUPPLY = 1.2


def read_drops(path, supply):
    """Drop in volts at every cell pin of a sign-off run's ir/NET.voltage.csv."""
    pins = []
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply else voltage
            pins.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
    if not pins:
        sys.exit(f"ir_map: no pins in {path}")
    return pins


# COLOURS
# Blue through green and yellow to red, white where no pin lies.
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for rgb in pixels[y * width:(y + 1) * width] for value in rgb)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map of the static drop of one supply net over the die.")
    parser.add_argument("voltage", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--bin", type=float, default=7.56, help="square bin in um, two rows high")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a bin")
    parser.add_argument("--scale-mv", type=float, help="drop shown in red; default the worst pin")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    pins = read_drops(arguments.voltage, 0.0 if arguments.ground else SUPPLY)
    width = int(arguments.die[0] // arguments.bin) + 1
    height = int(arguments.die[1] // arguments.bin) + 1
    worst_bin = [None] * (width * height)
    for drop, _, x, y in pins:
        index = (height - 1 - int(y // arguments.bin)) * width + int(x // arguments.bin)
        if worst_bin[index] is None or drop > worst_bin[index]:
            worst_bin[index] = drop

    pins.sort(reverse=True)
    scale = arguments.scale_mv / 1e3 if arguments.scale_mv else pins[0][0]
    pixels = []
    for row in range(height):
        line = []
        for drop in worst_bin[row * width:(row + 1) * width]:
            line += [(255, 255, 255) if drop is None else colour(drop / scale)] * arguments.zoom
        pixels += line * arguments.zoom
    write_png(arguments.image, width * arguments.zoom, height * arguments.zoom, pixels)

    print(f"{arguments.voltage}: {len(pins)} pins, red at {scale * 1e3:.3f} mV, {arguments.bin:g} um a bin")
    for drop, name, x, y in pins[:arguments.worst]:
        print(f"  {drop * 1e3:.3f} mV ({drop / SUPPLY * 100:.4f} %) {name} ({x:.2f}, {y:.2f})")


if __name__ == "__main__":
    main()
