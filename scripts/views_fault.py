#!/usr/bin/env python3
"""Faulty copies of the hand-off views, for make views-check-fault."""

import argparse
import re
import sys


def shift_liberty(text, pin, timing_type, shift):
    lines = text.split("\n")
    depth = 0
    pin_depth = None
    timing_start = None
    groups = []
    for number, line in enumerate(lines):
        if re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*{{', line):
            pin_depth = depth
        if pin_depth is not None and re.match(r"\s*timing\s*\(\s*\)\s*{", line):
            timing_start = number
            timing_depth = depth
        depth += line.count("{") - line.count("}")
        if timing_start is not None and depth == timing_depth:
            groups.append((timing_start, number))
            timing_start = None
        if pin_depth is not None and depth == pin_depth:
            pin_depth = None

    shifted = 0
    for first, last in groups:
        body = lines[first:last + 1]
        if not any(re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", line) for line in body):
            continue
        for number in range(first, last + 1):
            match = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$', lines[number])
            if match:
                values = [float(value) + shift for value in match.group(2).split(",")]
                lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
                shifted += 1
    if not shifted:
        sys.exit(f"no {timing_type} arc of pin {pin} found")
    print(f"{pin} {timing_type}: {shifted} tables shifted by {shift} ps")
    return "\n".join(lines)


def shift_lef(text, pin, shift):
    lines = text.split("\n")
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x0 + shift:g} {y0:g} {x1 + shift:g} {y1:g} ;"
            moved += 1
    if not moved:
        sys.exit(f"no rectangle of pin {pin} found")
    print(f"{pin}: {moved} rectangles moved by {shift} um in x")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["liberty", "lef"])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", help="timing_type of the Liberty arc")
    parser.add_argument("--shift", type=float, required=True, help="ps for an arc, um for a pin")
    args = parser.parse_args()

    with open(args.source) as file:
        text = file.read()
    if args.view == "liberty":
        text = shift_liberty(text, args.pin, args.type, args.shift)
    else:
        text = shift_lef(text, args.pin, args.shift)
    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
