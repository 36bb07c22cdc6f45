#!/usr/bin/env python3
"""Write the flip-chip bump array of the top as a sign-off TOML fragment."""

import argparse
import math
import re
import sys


def read_def(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif words[0] == "SPECIALNETS":
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                if net in straps and "M9" in words and "STRIPE" in words:
                    at = words.index("M9")
                    width = float(words[at + 1]) / units
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", line)
                    (x0, y0), (x1, y1) = points[0], points[1]
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1 = (float(v) / units for v in (x0, y0, x1, y1))
                    if x0 == x1:
                        straps[net].append((x0, width, min(y0, y1), max(y0, y1)))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    for net, found in straps.items():
        if not found:
            sys.exit(f"{path}: no vertical M9 stripes on {net}")
        found.sort()
    return die, straps


def lattice(low, high, pitch, origin):
    """Positions origin + k * pitch within [low, high]."""
    first = math.ceil((low - origin) / pitch - 1e-9)
    last = math.floor((high - origin) / pitch + 1e-9)
    return [(k, origin + k * pitch) for k in range(first, last + 1)]


def bump_points(straps, x, y, pad):
    """Points along every strap of the rail that lies whole under the pad.

    Sign-off makes each point a square of the strap's width, so the points
    stand one width apart and their squares cover the strap under the pad.
    """
    half = pad / 2
    points = []
    for centre, width, bottom, top in straps:
        if abs(centre - x) > half - width / 2 + 1e-6:
            continue
        count = max(1, int(round(pad / width)))
        step = (pad - width) / max(1, count - 1)
        for k in range(count):
            v = y - half + width / 2 + k * step
            if bottom + width / 2 <= v <= top - width / 2:
                points.append((round(centre, 3), round(v, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the top with its M9 straps")
    parser.add_argument("-o", "--output", default="-", help="TOML fragment to write")
    parser.add_argument("--pitch-x", type=float, default=24.0, help="bump pitch in x")
    parser.add_argument("--pitch-y", type=float, default=22.54, help="bump pitch in y")
    parser.add_argument("--pad", type=float, default=14.0, help="pad size")
    parser.add_argument("--margin", type=float, default=2.0, help="least distance from a pad to the die edge")
    parser.add_argument("--half-pitch", action="store_true",
                        help="move the array by half a pitch in x and in y")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    edge = args.pad / 2 + args.margin
    shift = 0.5 if args.half_pitch else 0.0

    # The middle column stands halfway between two VDD straps at the centre
    # of the die. With a pitch of whole strap pitches, every VDD pad then
    # covers two straps and every VSS pad three.
    centres = [strap[0] for strap in straps["VDD"]]
    middle = (die[0] + die[2]) / 2
    left = max(c for c in centres if c <= middle)
    right = min(c for c in centres if c > middle)
    origin_x = (left + right) / 2 + shift * args.pitch_x
    origin_y = (die[1] + die[3]) / 2 + shift * args.pitch_y
    columns = lattice(die[0] + edge, die[2] - edge, args.pitch_x, origin_x)
    rows = lattice(die[1] + edge, die[3] - edge, args.pitch_y, origin_y)

    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for row, y in rows:
        for column, x in columns:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            points = bump_points(straps[net], x, y, args.pad)
            if not points:
                sys.exit(f"no {net} strap lies whole under the pad at ({x:.3f}, {y:.3f})")
            bumps[net] += 1
            sources[net] += [("M9", px, py) for px, py in points]

    shifted = ", moved by half a pitch" if args.half_pitch else ""
    lines = [
        f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps of {args.pad:g} um at {args.pitch_x:g} by"
        f" {args.pitch_y:g} um{shifted}, written by scripts/power_sources.py",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        body = ",\n    ".join(f'["{layer}", {px:.3f}, {py:.3f}]' for layer, px, py in sources[net])
        lines.append(f"sources.{net} = [\n    {body},\n]")
    text = "\n".join(lines) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(f"{len(columns)} columns from x = {columns[0][1]:.3f}, {len(rows)} rows from y = {rows[0][1]:.3f}",
          file=sys.stderr)
    print(f"{bumps['VDD']} VDD bumps ({len(sources['VDD'])} points), "
          f"{bumps['VSS']} VSS bumps ({len(sources['VSS'])} points)", file=sys.stderr)


if __name__ == "__main__":
    main()
