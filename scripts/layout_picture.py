#!/usr/bin/env python3
"""Layout picture: draws the instance boxes written by layout_boxes.tcl into a small PNG."""

import struct
import sys
import zlib

import numpy

WIDTH = 900

# Colours by unit, macros grey
COLOURS = {
    "u_desc_in": (230, 120, 40),
    "u_pack": (240, 200, 40),
    "u_parser": (200, 60, 60),
    "u_csum": (60, 170, 80),
    "u_buffer": (120, 120, 220),
    "u_segmenter": (60, 140, 200),
    "u_unpack": (170, 80, 190),
    "u_egress": (40, 190, 190),
    "u_regs": (150, 110, 70),
    "u_ring_node": (110, 80, 50),
}
OTHER = (150, 150, 150)
MACRO = (90, 90, 90)
BACKGROUND = (255, 255, 255)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main(boxes_path, png_path):
    print(f"layout picture: reading {boxes_path}")
    with open(boxes_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    x0, y0, x1, y1 = (int(value) for value in lines[0][1:5])
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = numpy.zeros((height, WIDTH, 3), dtype=numpy.uint8)
    pixels[:, :] = BACKGROUND

    # Draw cells first and macros on top
    for wanted in ("cell", "macro"):
        for kind, unit, *box in lines[1:]:
            if kind != wanted:
                continue
            left, bottom, right, top = (int(value) for value in box)
            column0 = int((left - x0) * scale)
            column1 = max(column0 + 1, int((right - x0) * scale))
            row0 = height - int((top - y0) * scale)
            row1 = max(row0 + 1, height - int((bottom - y0) * scale))
            colour = MACRO if kind == "macro" else COLOURS.get(unit, OTHER)
            pixels[max(row0, 0):row1, max(column0, 0):column1] = colour
    write_png(png_path, pixels)
    print(f"layout picture: wrote {png_path}, {WIDTH} x {height} pixels, {len(lines) - 1} instances")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
