#!/usr/bin/env python3
"""Write the flip-chip bump feed points of the top as a sign-off TOML fragment."""

import argparse
import re
import sys


def read_def(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    components = []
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
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    x, y, orient = match.groups()
                    components.append((words[1], words[2], float(x) / units, float(y) / units, orient))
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
    return die, straps, components


def macro_height(lef, name):
    inside = False
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[3])
    sys.exit(f"{lef}: no SIZE for {name}")


def pin_rows(components, master, height, pin_low, pin_high):
    rows = set()
    for _, cell, _, y, orient in components:
        if cell != master:
            continue
        if orient in ("N", "FN"):
            centre = y + (pin_low + pin_high) / 2
        else:
            centre = y + height - (pin_low + pin_high) / 2
        rows.add(round(centre, 3))
    return sorted(rows)


def all_rows(anchors, pitch, low, high):
    if not anchors:
        count = max(1, int((high - low) / pitch))
        return [low + (high - low) * k / count for k in range(count + 1)]
    rows = []
    step = pitch
    for first, second in zip(anchors, anchors[1:]):
        count = max(1, round((second - first) / pitch))
        step = (second - first) / count
        rows += [first + step * k for k in range(count)]
    rows.append(anchors[-1])
    while rows[0] - step >= low:
        rows.insert(0, rows[0] - step)
    while rows[-1] + step <= high:
        rows.append(rows[-1] + step)
    return rows


def bump_points(straps, x, y, pad):
    half = pad / 2
    points = []
    for centre, width, bottom, top in straps:
        left = max(centre - width / 2 + 0.1, x - half)
        right = min(centre + width / 2 - 0.1, x + half)
        if left > right:
            continue
        across = sorted({round(left, 3), round((left + right) / 2, 3), round(right, 3)})
        along = [y - half + pad * k / 4 for k in range(5)]
        along = [v for v in along if bottom + 0.1 <= v <= top - 0.1]
        points += [(u, round(v, 3)) for u in across for v in along]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("-o", "--output", default="-", help="TOML fragment to write")
    parser.add_argument("--lef", help="abstract of the hardened block, for its height")
    parser.add_argument("--macro", default="policer_slice")
    parser.add_argument("--pin-span", nargs=2, type=float, default=[0.531, 167.682],
                        help="y extent of the block's supply pins in its own frame")
    parser.add_argument("--pitch-x", type=float, default=43.2, help="bump pitch of one rail in x")
    parser.add_argument("--pitch-y", type=float, default=45.0, help="row pitch")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size")
    args = parser.parse_args()

    die, straps, components = read_def(args.def_file)
    margin = args.pad / 2 + 2.0
    low, high = die[1] + margin, die[3] - margin
    anchors = []
    if args.lef:
        height = macro_height(args.lef, args.macro)
        anchors = pin_rows(components, args.macro, height, *args.pin_span)
    rows = all_rows(anchors, args.pitch_y, low, high)

    centres = {net: [s[0] for s in found] for net, found in straps.items()}
    start = min(centres["VDD"][0], centres["VSS"][0])
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for index, y in enumerate(rows):
        step = 0
        while True:
            x = start + step * args.pitch_x / 2
            if x > die[2] - margin:
                break
            net = "VDD" if (step + index) % 2 == 0 else "VSS"
            x = min(centres[net], key=lambda c: abs(c - x))
            step += 1
            if x < die[0] + margin or x > die[2] - margin:
                continue
            points = bump_points(straps[net], x, y, args.pad)
            if points:
                bumps[net] += 1
                sources[net] += [("M9", px, py) for px, py in points]

    lines = [
        f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps of {args.pad:g} um in {len(rows)} rows,"
        f" written by scripts/power_sources.py",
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
    print(f"rows at y = {', '.join(f'{y:.2f}' for y in rows)}", file=sys.stderr)
    print(f"{bumps['VDD']} VDD bumps ({len(sources['VDD'])} points), "
          f"{bumps['VSS']} VSS bumps ({len(sources['VSS'])} points)", file=sys.stderr)


if __name__ == "__main__":
    main()
