#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# blue through green and yellow to red
PALETTE = numpy.array([[0, 0, 160], [0, 160, 220], [0, 190, 60], [240, 220, 0], [230, 40, 0]], dtype=float)


def read_drops(path, net, supply):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {row}") from None
            drop = supply - volts if net == "VDD" else volts
            if drop < -1e-6:
                raise ValueError(f"{path}:{number}: {net} at {volts} V lies outside the rails")
            drops.append((x, y, drop))
    if not drops:
        raise ValueError(f"{path}: no pins")
    return numpy.array(drops)


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(PALETTE) - 1)
    lower = numpy.floor(position).astype(int)
    upper = numpy.minimum(lower + 1, len(PALETTE) - 1)
    weight = (position - lower)[..., None]
    return (PALETTE[lower] * (1 - weight) + PALETTE[upper] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="static IR drop map from sign-off's pin voltages")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the drop, for a power above the run's")
    parser.add_argument("--full-scale-pct", type=float, default=2.0, help="drop in percent of the supply drawn red")
    parser.add_argument("--out", required=True, help="prefix of the two PNG files")
    arguments = parser.parse_args()

    for net in ("VDD", "VSS"):
        try:
            drops = read_drops(f"{arguments.ir}/{net}.voltage.csv", net, arguments.supply)
        except (OSError, ValueError) as error:
            print(f"FAIL {net}: {error}")
            return 1
        drops[:, 2] *= arguments.scale

        # worst drop per tile
        columns = (drops[:, 0] // arguments.tile).astype(int)
        rows = (drops[:, 1] // arguments.tile).astype(int)
        width, height = columns.max() + 1, rows.max() + 1
        grid = numpy.full((height, width), -1.0)
        numpy.maximum.at(grid, (rows, columns), drops[:, 2])

        # tiles without a pin stay grey; north is up
        pixels = colour(grid / (arguments.supply * arguments.full_scale_pct / 100.0))
        pixels[grid < 0] = (200, 200, 200)
        pixels = numpy.ascontiguousarray(pixels[::-1])
        pixels = numpy.repeat(numpy.repeat(pixels, 4, axis=0), 4, axis=1)
        write_png(f"{arguments.out}_{net}.png", pixels)

        worst = drops[numpy.argmax(drops[:, 2])]
        print(f"{net}: {len(drops)} pins, worst {worst[2] * 1000:.2f} mV "
              f"({100 * worst[2] / arguments.supply:.3f}% of {arguments.supply} V) at ({worst[0]:.1f}, {worst[1]:.1f}), "
              f"scale {arguments.scale}, red at {arguments.full_scale_pct}%, map {arguments.out}_{net}.png")
    return 0


if __name__ == "__main__":
    sys.exit(main())
