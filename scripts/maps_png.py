#!/usr/bin/env python3
"""Density and congestion pictures from the grids that flow/maps.tcl writes."""

import sys

from png_canvas import Canvas, ramp, text_width

WIDTH = 1200
MACRO = (110, 110, 110)
BLOCKED = (200, 200, 200)
BACKGROUND = (255, 255, 255)
TEXT = (0, 0, 0)

# Colour scale stops in percent: blue, green, yellow, orange, red
STOPS = [(0, (40, 60, 200)), (40, (40, 170, 90)), (70, (230, 220, 50)),
         (90, (240, 140, 30)), (100, (210, 30, 30))]


def colour(percent):
    return ramp(STOPS, percent)


def read_grids(path):
    die, macros, grids = None, [], {}
    with open(path) as file:
        lines = iter(file.read().splitlines())
        for line in lines:
            fields = line.split()
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[1:]])
            elif fields[0] == "grid":
                name = fields[1]
                columns, rows = int(fields[2]), int(fields[3])
                origin_x, origin_y, step_x, step_y = (float(value) for value in fields[4:8])
                values = [[float(value) for value in next(lines).split()] for _ in range(rows)]
                grids[name] = (origin_x, origin_y, step_x, step_y, values)
    return die, macros, grids


def coarsen(grid, scale):
    """Merge cells smaller than two pixels, keeping the worst of each block."""
    origin_x, origin_y, step_x, step_y, values = grid
    factor = max(1, int(2.0 / (min(step_x, step_y) * scale) + 0.999))
    if factor == 1:
        return grid
    merged = []
    for row in range(0, len(values), factor):
        block_rows = values[row:row + factor]
        line = []
        for column in range(0, len(values[0]), factor):
            block = [value for cells in block_rows for value in cells[column:column + factor]]
            line.append(max(block))
        merged.append(line)
    return origin_x, origin_y, step_x * factor, step_y * factor, merged


def draw_panel(canvas, top, scale, die, macros, grid, filled):
    """One die outline with the grid's values, north up, starting at pixel row top.

    Macros are grey where the grid says nothing about them (placement), and
    only outlined where it does (routing over them)."""
    height = int(die[1] * scale)
    canvas.box(0, top, canvas.width, top + height, BACKGROUND)
    origin_x, origin_y, step_x, step_y, values = coarsen(grid, scale)
    for row, line in enumerate(values):
        y1 = top + height - int((origin_y + row * step_y) * scale)
        y0 = top + height - int((origin_y + (row + 1) * step_y) * scale)
        for column, value in enumerate(line):
            x0 = int((origin_x + column * step_x) * scale)
            x1 = int((origin_x + (column + 1) * step_x) * scale)
            canvas.box(x0, y0, x1, y1, BLOCKED if value < 0 else colour(value))
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 * scale), int(x1 * scale)
        upper, lower = top + height - int(y1 * scale), top + height - int(y0 * scale)
        if filled:
            canvas.box(left, upper, right, lower, MACRO)
            canvas.box(left + 2, upper + 2, right - 2, lower - 2, BLOCKED)
        else:
            for x0_, y0_, x1_, y1_ in ((left, upper, right, upper + 2), (left, lower - 2, right, lower),
                                       (left, upper, left + 2, lower), (right - 2, upper, right, lower)):
                canvas.box(x0_, y0_, x1_, y1_, MACRO)
    return top + height


def draw_scale(canvas, top):
    """Colour bar from 0 to 120 percent with labels every 20."""
    left, right = 40, canvas.width - 40
    for x in range(left, right):
        canvas.box(x, top, x + 1, top + 14, colour(120.0 * (x - left) / (right - left)))
    for percent in range(0, 121, 20):
        x = left + (right - left) * percent // 120
        canvas.box(x, top + 14, x + 1, top + 20, TEXT)
        label = f"{percent}%"
        canvas.text(x - text_width(label) // 2, top + 24, label)
    return top + 40


def picture(grids_path, names, png_path):
    die, macros, grids = read_grids(grids_path)
    filled = names == ["density"]
    scale = WIDTH / die[0]
    panel = int(die[1] * scale)
    gap = 8
    canvas = Canvas(WIDTH, len(names) * (panel + gap) + 44)
    top = 0
    for name in names:
        top = draw_panel(canvas, top, scale, die, macros, grids[name], filled) + gap
    draw_scale(canvas, top)
    canvas.save(png_path)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: maps_png.py GRIDS PNG GRID_NAME...")
    picture(sys.argv[1], sys.argv[3:], sys.argv[2])
