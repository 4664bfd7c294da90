#!/usr/bin/env python3
"""Shrink a layout picture for the records: block averaging, grey levels."""

import argparse
import struct
import zlib

import numpy
from klayout import lay


def read_grey(path):
    picture = lay.PixelBuffer.read_png(path)
    width, height = picture.width(), picture.height()
    grey = numpy.zeros((height, width), dtype=numpy.float32)
    for y in range(height):
        for x in range(width):
            pixel = picture.pixel(x, y)
            red, green, blue = (pixel >> 16) & 255, (pixel >> 8) & 255, pixel & 255
            grey[y, x] = 0.3 * red + 0.59 * green + 0.11 * blue
    return grey


def write_png(path, grey):
    height, width = grey.shape
    raw = b"".join(b"\x00" + grey[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    parser.add_argument("--levels", type=int, default=16)
    args = parser.parse_args()

    grey = read_grey(args.source)
    factor = args.factor
    height = grey.shape[0] // factor * factor
    width = grey.shape[1] // factor * factor
    blocks = grey[:height, :width].reshape(height // factor, factor, width // factor, factor)
    small = blocks.mean(axis=(1, 3))

    # Few grey levels keep the file small
    step = 256 / args.levels
    small = numpy.clip(numpy.floor(small / step) * step * 255 / (255 - step + 1), 0, 255)
    write_png(args.target, small.astype(numpy.uint8))


if __name__ == "__main__":
    main()
