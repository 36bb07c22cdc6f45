#!/usr/bin/env python3
"""Draw the keep-outs or the bumps of a layout over a picture of its die."""

import argparse
import re
import subprocess
import sys
import tomllib

COLOURS = {"VDD": "#ff4040", "VSS": "#40c0ff", "outline": "#ffffff"}


def read_def(path):
    units = None
    die = None
    blockages = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(n) for n in re.findall(r"-?\d+", line)[:4]]
            elif words[0] == "BLOCKAGES":
                section = "BLOCKAGES"
            elif words[0] == "END" and words[1:2] == ["BLOCKAGES"]:
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                blockages.append([float(n) for n in re.findall(r"-?\d+", line)[:4]])
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = lambda box: [v / units for v in box]
    return scale(die), [scale(box) for box in blockages]


def read_bumps(path, pad):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    with open(path) as handle:
        header = re.search(r"(\d+) VDD and (\d+) VSS bumps", handle.readline())
    bumps = {}
    for net, points in sources.items():
        # feed points closer than half a pad belong to the same bump
        groups = []
        for _, x, y in sorted(points, key=lambda p: (p[1], p[2])):
            for group in groups:
                if any(abs(x - u) < pad / 2 and abs(y - v) < pad / 2 for u, v in group):
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        bumps[net] = groups
    if header:
        listed = {"VDD": int(header.group(1)), "VSS": int(header.group(2))}
        for net, count in listed.items():
            if len(bumps.get(net, [])) != count:
                sys.exit(f"{path}: {len(bumps.get(net, []))} {net} bumps found, {count} listed")
    return bumps


def centre(group):
    xs = [x for x, _ in group]
    ys = [y for _, y in group]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", help="PNG of exactly the die area")
    parser.add_argument("output")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--keepout", action="store_true", help="draw the placement blockages")
    parser.add_argument("--sources", help="sign-off TOML with the bump feed points")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size")
    parser.add_argument("--zoom", nargs=5, metavar=("X0", "Y0", "X1", "Y1", "CROP"),
                        help="write this die area to CROP and outline it in the output")
    args = parser.parse_args()

    die, blockages = read_def(args.def_file)
    size = subprocess.run(["identify", "-format", "%w %h", args.image],
                          check=True, capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    def position(x, y):
        return (x - die[0]) * scale_x, (die[3] - y) * scale_y

    def rectangle(x0, y0, x1, y1):
        left, top = position(x0, y1)
        right, bottom = position(x1, y0)
        return f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"

    def hatch(x0, y0, x1, y1, spacing=6.0):
        left, top = position(x0, y1)
        right, bottom = position(x1, y0)
        step = spacing * scale_x
        lines = []
        offset = left + top + step
        while offset < right + bottom:
            start, end = max(left, offset - bottom), min(right, offset - top)
            lines.append(f"line {start:.1f},{offset - start:.1f} {end:.1f},{offset - end:.1f}")
            offset += step
        return lines

    def dot(x, y):
        u, v = position(x, y)
        return f"circle {u:.1f},{v:.1f} {u + max(0.5, 0.3 * scale_x):.1f},{v:.1f}"

    # Line widths are set on the die (0.4 um), so that the marks keep their weight
    # whatever the scale of the picture they are drawn on.
    line = max(1, round(0.4 * scale_x))
    draws = []

    def draw(fill, stroke, width, shapes):
        draws.extend(["-fill", fill, "-stroke", stroke, "-strokewidth", str(width)])
        # each argument stays far below the kernel's limit of 128 kB for one string
        for first in range(0, len(shapes), 500):
            draws.extend(["-draw", " ".join(shapes[first:first + 500])])

    if args.keepout:
        if not blockages:
            sys.exit(f"{args.def_file}: no placement blockage")
        colour = COLOURS["outline"]
        draw(colour + "30", colour, 2 * line, [rectangle(*box) for box in blockages])
        draw("none", colour + "a0", line, [part for box in blockages for part in hatch(*box)])
    if args.sources:
        half = args.pad / 2
        for net, groups in read_bumps(args.sources, args.pad).items():
            colour = COLOURS[net]
            pads = [rectangle(x - half, y - half, x + half, y + half)
                    for x, y in map(centre, groups)]
            draw(colour + "60", colour, line, pads)
            draw(colour, "none", 0, [dot(x, y) for group in groups for x, y in group])
            print(f"{net}: {len(groups)} bumps, {sum(map(len, groups))} feed points",
                  file=sys.stderr)
    if not draws:
        sys.exit("nothing to draw: give --keepout or --sources")
    if args.zoom:
        x0, y0, x1, y1 = map(float, args.zoom[:4])
        left, top = position(x0, y1)
        right, bottom = position(x1, y0)
        crop = f"{right - left:.0f}x{bottom - top:.0f}+{left:.0f}+{top:.0f}"
        draws += ["(", "+clone", "-crop", crop, "+repage", "-write", args.zoom[4], "+delete", ")"]
        draw("none", COLOURS["outline"], 3 * line, [rectangle(x0, y0, x1, y1)])
    subprocess.run(["convert", args.image, *draws, args.output], check=True)


if __name__ == "__main__":
    main()
