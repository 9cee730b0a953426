#!/usr/bin/env python3
"""Draws a placement from the table that flow/picture.tcl writes, as a PNG."""

import struct
import sys
import zlib

COLOURS = {
    "stream_in": (230, 120, 30),
    "pulse_store": (150, 90, 40),
    "correlator": (40, 110, 220),
    "lag_estimator": (30, 170, 170),
    "align_buffer": (200, 170, 0),
    "combiner_out": (210, 40, 160),
    "interpolator": (220, 30, 30),
    "axi_regs": (120, 60, 200),
    "shared": (140, 140, 140),
    "repair": (60, 60, 60),
    "none": (170, 170, 170),
    "top": (90, 160, 60),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    table, image = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
    records = [line.rstrip("\n").split("\t") for line in open(table)]
    die = next(r for r in records if r[0] == "die")
    width = int(float(die[4]) / scale) + 1
    height = int(float(die[5]) / scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour, outline_only=False):
        left, right = int(x0 / scale), min(width - 1, int(x1 / scale))
        bottom, top = int(y0 / scale), min(height - 1, int(y1 / scale))
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                if outline_only and bottom < y < top and left < x < right:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Core, macros and regions under the cells, overflow and outlines over them
    for kind, *values in records:
        if kind == "core":
            fill(*map(float, values[1:5]), (235, 235, 235))
    for kind, *values in records:
        if kind == "macro":
            fill(*map(float, values[1:5]), (200, 200, 215))
    for kind, *values in records:
        if kind == "cell":
            unit, x, y = values[0], float(values[1]), float(values[2])
            fill(x, y, x + scale * 0.5, y + scale * 0.5, COLOURS.get(unit, (0, 0, 0)))
    for kind, *values in records:
        if kind == "overflow":
            fill(*map(float, values[0:4]), (255, 0, 0), outline_only=True)
    for kind, *values in records:
        if kind in ("macro", "region", "blockage"):
            colour = {"macro": (60, 60, 90), "region": (0, 0, 0), "blockage": (0, 150, 0)}[kind]
            fill(*map(float, values[1:5]), colour, outline_only=True)
    write_png(image, width, height, pixels)


if __name__ == "__main__":
    main()
