#!/usr/bin/env python3
"""Layout picture: cell outlines coloured by unit, from flow/picture.tcl's boxes."""

import struct
import sys
import zlib

COLOURS = {
    "macro": (90, 90, 90), "g_lane": (220, 120, 40), "u_jacobian": (60, 140, 220),
    "u_warp": (70, 180, 90), "u_sample": (200, 70, 160), "u_residual_weight": (160, 110, 220),
    "u_sequencer": (230, 200, 60), "u_ring": (120, 200, 200), "u_band_writer": (240, 100, 100),
    "u_target_store": (150, 150, 150), "u_stream_input": (100, 100, 220),
}
OTHER = (200, 200, 200)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, width=1600):
    lines = [line.split() for line in open(boxes_path)]
    die_w, die_h = float(lines[0][2]), float(lines[0][3])
    scale = width / die_w
    height = int(die_h * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    # Macros first, then cells on top
    ordered = sorted(lines[1:], key=lambda fields: fields[0] != "macro")
    for unit, *corners in ordered:
        x0, y0, x1, y1 = (float(value) for value in corners)
        colour = COLOURS.get(unit, OTHER)
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                index = (row * width + x) * 3
                pixels[index:index + 3] = bytes(colour)
    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
