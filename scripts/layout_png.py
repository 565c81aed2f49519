#!/usr/bin/env python3
"""Layout picture: cell outlines coloured by unit, from flow/picture.tcl's boxes."""

import sys

from png_canvas import Canvas, text_width

COLOURS = {
    "g_lane": (220, 120, 40), "u_jacobian": (60, 140, 220), "u_warp": (70, 180, 90),
    "u_sample": (200, 70, 160), "u_residual_weight": (160, 110, 220), "u_sequencer": (230, 200, 60),
    "u_ring": (120, 200, 200), "u_band_writer": (240, 100, 100), "u_target_store": (150, 100, 50),
    "u_stream_input": (40, 50, 150), "macro": (90, 90, 90),
}
OTHER = (200, 200, 200)

# Legend
SWATCH = 14
ENTRY_GAP = 28
ROW_HEIGHT = 26


def read_boxes(path):
    with open(path) as file:
        lines = [line.split() for line in file]
    if not lines or lines[0][0] != "die":
        sys.exit(f"layout_png: {path} does not start with the die line")
    return (float(lines[0][2]), float(lines[0][3])), lines[1:]


def legend_entries(units):
    """Units that have a colour of their own, in the table's order, then other."""
    entries = [(unit, colour) for unit, colour in COLOURS.items() if unit in units]
    return entries + [("other", OTHER)]


def layout_legend(entries, width, margin, scale=2):
    """Pixel column and row of every entry, filled left to right."""
    column_width = max(SWATCH + 8 + text_width(name, scale) for name, _ in entries) + ENTRY_GAP
    per_row = max(1, (width - 2 * margin + ENTRY_GAP) // column_width)
    return [(margin + (index % per_row) * column_width, (index // per_row) * ROW_HEIGHT)
            for index in range(len(entries))]


def main(boxes_path, png_path, width=1600):
    die, boxes = read_boxes(boxes_path)
    scale = width / die[0]
    die_height = int(die[1] * scale) + 1
    units = {fields[0] for fields in boxes}
    entries = legend_entries(units)
    margin = 12
    places = layout_legend(entries, width, margin)
    legend_top = die_height + 14
    canvas = Canvas(width, legend_top + places[-1][1] + ROW_HEIGHT + 6)

    # Macros first, then cells on top
    ordered = sorted(boxes, key=lambda fields: fields[0] != "macro")
    for unit, *corners in ordered:
        x0, y0, x1, y1 = (float(value) for value in corners)
        canvas.box(int(x0 * scale), die_height - 1 - int(y1 * scale),
                   int(x1 * scale) + 1, die_height - int(y0 * scale), COLOURS.get(unit, OTHER))

    for (name, colour), (x, y) in zip(entries, places):
        top = legend_top + y
        canvas.box(x, top, x + SWATCH, top + SWATCH, colour)
        canvas.outline(x, top, x + SWATCH, top + SWATCH, (0, 0, 0))
        canvas.text(x + SWATCH + 8, top, name)
    canvas.save(png_path)

    unlisted = sorted(unit for unit in units if unit not in COLOURS and unit != "other")
    if unlisted:
        print("drawn as other: " + " ".join(unlisted))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_png.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
