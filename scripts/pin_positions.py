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


def moved(pins, source, target, added=()):
    """Scale the pins' x positions from one outline onto another, on the
    target's tracks of each pin's layer, and put them on its top edge. A pin
    that the source lacks goes beside the bit of its bus nearest in index."""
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
    for name in added:
        placed.append(beside(name, placed, taken, text, units))
    return placed


def bit_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if not match:
        sys.exit(f"pin_positions: {name} is not a bit of a bus")
    return match.group(1), int(match.group(2))


def beside(name, placed, taken, text, units):
    """The free track nearest the bus's closest bit, with a free track on
    either side, as every scaled pin keeps."""
    bus, bit = bit_of(name)
    members = [pin for pin in placed if "[" in pin[0] and bit_of(pin[0])[0] == bus]
    if not members:
        sys.exit(f"pin_positions: no pin of bus {bus} for {name}")
    if any(bit_of(pin[0])[1] == bit for pin in members):
        sys.exit(f"pin_positions: {name} is in the source already")
    _, layer, x, y, width, height = min(members, key=lambda pin: abs(bit_of(pin[0])[1] - bit))
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M)
    start, count, step = int(tracks.group(1)) / units, int(tracks.group(2)), int(tracks.group(3)) / units
    home = round((x - start) / step)
    for offset in sorted(range(-count, count + 1), key=lambda offset: (abs(offset), offset)):
        track = home + offset
        if 0 < track < count - 1 and all((layer, track + side) not in taken for side in (-1, 0, 1)):
            taken.add((layer, track))
            return (name, layer, start + track * step, y, width, height)
    sys.exit(f"pin_positions: no free track for {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF whose pins are copied")
    parser.add_argument("--onto", help="DEF of another outline, onto whose top edge the pins are scaled")
    parser.add_argument("--add", action="append", default=[], metavar="PIN",
                        help="a bus bit that the DEF lacks, put beside its bus (needs --onto)")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    parser.add_argument("-o", "--output", required=True, help="Tcl file to write")
    args = parser.parse_args()

    pins = pins_of(args.def_file)
    origin = args.source
    if args.add and not args.onto:
        sys.exit("pin_positions: --add needs --onto")
    if args.onto:
        pins = moved(pins, args.def_file, args.onto, args.add)
        _, (x_min, y_min, x_max, y_max) = outline_of(args.onto)
        origin += f", scaled onto the outline of {x_max - x_min:.3f} x {y_max - y_min:.3f} um"
        if args.add:
            origin += f", with {', '.join(args.add)} beside its bus"
    with open(args.output, "w") as output:
        output.write(f"# written by scripts/pin_positions.py from {origin}, {len(pins)} pins\n")
        for name, layer, x, y, width, height in pins:
            output.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{width:.3f} {height:.3f}}}\n")
    print(f"{len(pins)} pins written to {args.output}")


if __name__ == "__main__":
    main()
