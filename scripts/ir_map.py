#!/usr/bin/env python3
"""Static IR drop map, one panel a rail, from the sign-off run's node voltages."""

import argparse
import math
import os
import sys

from png_canvas import BLACK, Canvas, ramp, text_width

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
# Drop is taken below the supply on a power rail and above 0 V on a ground rail
RAILS = {"VDD": "power", "VSS": "ground"}
WIDTH = 1200
NO_NODE = (200, 200, 200)
STOPS = [(0.0, (40, 60, 200)), (0.35, (40, 170, 90)), (0.65, (230, 220, 50)),
         (0.85, (240, 140, 30)), (1.0, (210, 30, 30))]


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_rail(path, layer):
    """Node positions and voltages on one layer. Any line that does not parse stops the run."""
    nodes = []
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with file:
        header = file.readline().rstrip("\n")
        if header != HEADER:
            fail(f"{path}:1: expected the header '{HEADER}', found '{header}'")
        for number, line in enumerate(file, start=2):
            # A copy cut inside a number still parses, so a last line without
            # its newline is taken as a cut file.
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the file ends inside this line: '{line}'")
            fields = line[:-1].split(",")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields where 6 are expected: '{line.rstrip()}'")
            if fields[2] != layer:
                continue
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: a position or voltage is not a number: '{line.rstrip()}'")
            if not (math.isfinite(x) and math.isfinite(y) and math.isfinite(volts)):
                fail(f"{path}:{number}: a position or voltage is not finite: '{line.rstrip()}'")
            nodes.append((x, y, volts))
    if not nodes:
        fail(f"{path}: no {layer} node, so the rail cannot be drawn")
    return nodes


def bin_worst(name, nodes, nominal, ground, die, step):
    """Worst drop in millivolts of every bin, None where a bin has no node."""
    columns, rows = math.ceil(die[0] / step), math.ceil(die[1] / step)
    grid = [[None] * columns for _ in range(rows)]
    worst = None
    for x, y, volts in nodes:
        if not (0.0 <= x <= die[0] and 0.0 <= y <= die[1]):
            fail(f"{name}: node at ({x}, {y}) lies outside the {die[0]} x {die[1]} um die")
        drop = 1000.0 * ((volts - nominal) if ground else (nominal - volts))
        row, column = min(rows - 1, int(y / step)), min(columns - 1, int(x / step))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
        if worst is None or drop > worst[0]:
            worst = (drop, x, y)
    return grid, worst


def scale_top(worst):
    """Top of the colour scale at a round number, and its label step, at most ten steps."""
    for magnitude in (0.1, 1.0, 10.0, 100.0, 1000.0):
        for factor in (1, 2, 5):
            step = factor * magnitude
            if worst <= 10 * step:
                return step * math.ceil(max(worst, step) / step), step
    fail(f"a drop of {worst:.1f} mV is beyond the colour scale")


def draw_panel(canvas, top, scale, die, step, grid, limit):
    height = int(die[1] * scale)
    canvas.box(0, top, canvas.width, top + height, NO_NODE)
    for row, line in enumerate(grid):
        y0 = top + height - int(min(die[1], (row + 1) * step) * scale)
        y1 = top + height - int(row * step * scale)
        for column, drop in enumerate(line):
            if drop is None:
                continue
            x0, x1 = int(column * step * scale), int(min(die[0], (column + 1) * step) * scale)
            canvas.box(x0, y0, x1, y1, ramp(STOPS, drop / limit))
    canvas.outline(0, top, canvas.width, top + height, BLACK)
    return top + height


def draw_scale(canvas, top, limit, label_step):
    left, right = 40, canvas.width - 40
    for x in range(left, right):
        canvas.box(x, top, x + 1, top + 14, ramp(STOPS, (x - left) / (right - left)))
    labels = round(limit / label_step)
    for index in range(labels + 1):
        x = left + (right - left) * index // labels
        value = index * label_step
        label = f"{value:g} mV" if index == labels else f"{value:g}"
        canvas.box(x, top + 14, x + 1, top + 20, BLACK)
        if index == labels:
            canvas.text(right - text_width(label), top + 24, label)
        else:
            canvas.text(x - text_width(label) // 2, top + 24, label)
    return top + 44


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", nargs="+", help="RAIL.voltage.csv from the sign-off run's ir folder")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um (default: the extent of the nodes)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--bin", type=float, default=2.7, help="bin size in um")
    parser.add_argument("--layer", default="M1")
    arguments = parser.parse_args()

    rails = []
    for path in arguments.voltages:
        name = os.path.basename(path).split(".")[0]
        if name not in RAILS:
            fail(f"{path}: rail {name} is neither power nor ground here (known: {', '.join(RAILS)})")
        ground = RAILS[name] == "ground"
        nominal = 0.0 if ground else arguments.supply
        rails.append((name, nominal, ground, read_rail(path, arguments.layer)))

    if arguments.die:
        die = tuple(arguments.die)
    else:
        die = (max(x for *_, nodes in rails for x, _, _ in nodes),
               max(y for *_, nodes in rails for _, y, _ in nodes))

    maps = []
    for name, nominal, ground, nodes in rails:
        grid, worst = bin_worst(name, nodes, nominal, ground, die, arguments.bin)
        maps.append((name, grid, worst))
        percent = 100.0 * worst[0] / (1000.0 * arguments.supply)
        print(f"{name}: {len(nodes)} {arguments.layer} nodes, worst drop {worst[0]:.2f} mV "
              f"({percent:.2f}% of {arguments.supply:g} V) at ({worst[1]:.2f}, {worst[2]:.2f}) um")

    limit, label_step = scale_top(max(worst[0] for _, _, worst in maps))
    scale = WIDTH / die[0]
    title = 24
    panel = int(die[1] * scale)
    canvas = Canvas(WIDTH, len(maps) * (title + panel + 10) + 48)
    top = 0
    for name, grid, worst in maps:
        percent = 100.0 * worst[0] / (1000.0 * arguments.supply)
        canvas.text(4, top + 4, f"{name}   worst drop {worst[0]:.1f} mV ({percent:.2f}% of {arguments.supply:g} V)")
        top = draw_panel(canvas, top + title, scale, die, arguments.bin, grid, limit) + 10
    draw_scale(canvas, top, limit, label_step)
    canvas.save(arguments.out)


if __name__ == "__main__":
    main()
