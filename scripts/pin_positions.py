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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF whose pins are copied")
    parser.add_argument("-o", "--output", required=True, help="Tcl file to write")
    args = parser.parse_args()

    pins = pins_of(args.def_file)
    with open(args.output, "w") as output:
        output.write(f"# written by scripts/pin_positions.py from the routed slice of release 1.1, {len(pins)} pins\n")
        for name, layer, x, y, width, height in pins:
            output.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{width:.3f} {height:.3f}}}\n")
    print(f"{len(pins)} pins written to {args.output}")


if __name__ == "__main__":
    main()
