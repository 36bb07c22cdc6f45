#!/usr/bin/env python3
"""Write place_pin commands that put every signal pin where a DEF has it."""

import argparse
import re
import sys


def pins_of(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin_positions: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not placed:
            sys.exit(f"pin_positions: pin {name} has no single shape and placement")
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        if placed.group(3) not in ("N", "S", "FN", "FS"):
            sys.exit(f"pin_positions: pin {name} is turned ({placed.group(3)})")
        width, height = abs(x2 - x1), abs(y2 - y1)
        x = int(placed.group(1)) + (x1 + x2) / 2
        y = int(placed.group(2)) + (y1 + y2) / 2
        pins.append((name, layer.group(1), x / units, y / units, width / units, height / units))
    return pins


def outline_of(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"pin_positions: no DIEAREA in {path}")
    return units, [int(value) / units for value in die.groups()]


def moved(pins, source, target):
    """Scale the pins' x positions from one outline onto another, on the
    target's tracks of each pin's layer, and put them on its top edge."""
    units, (x_min, y_min, x_max, y_max) = outline_of(source)
    _, (new_x_min, new_y_min, new_x_max, new_y_max) = outline_of(target)
    text = open(target).read()
    scale = (new_x_max - new_x_min) / (x_max - x_min)
    placed = []
    taken = set()
    for name, layer, x, y, width, height in pins:
        tracks = re.search(rf"^TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER {layer} ;", text, re.M)
        if not tracks:
            sys.exit(f"pin_positions: no vertical tracks of {layer} in {target}")
        if abs(y + height / 2 - y_max) > 1e-3:
            sys.exit(f"pin_positions: pin {name} is not on the top edge of {source}")
        start, step = (int(value) / units for value in tracks.groups())
        track = round((new_x_min + (x - x_min) * scale - start) / step)
        if (layer, track) in taken:
            sys.exit(f"pin_positions: pin {name} lands on a track already taken")
        taken.add((layer, track))
        placed.append((name, layer, start + track * step, new_y_max - height / 2, width, height))
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF whose pins are copied")
    parser.add_argument("--onto", help="DEF of another outline, onto whose top edge the pins are scaled")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    parser.add_argument("-o", "--output", required=True, help="Tcl file to write")
    args = parser.parse_args()

    pins = pins_of(args.def_file)
    origin = args.source
    if args.onto:
        pins = moved(pins, args.def_file, args.onto)
        _, (x_min, y_min, x_max, y_max) = outline_of(args.onto)
        origin += f", scaled onto the outline of {x_max - x_min:.3f} x {y_max - y_min:.3f} um"
    with open(args.output, "w") as output:
        output.write(f"# written by scripts/pin_positions.py from {origin}, {len(pins)} pins\n")
        for name, layer, x, y, width, height in pins:
            output.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{width:.3f} {height:.3f}}}\n")
    print(f"{len(pins)} pins written to {args.output}")


if __name__ == "__main__":
    main()
