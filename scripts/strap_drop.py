#!/usr/bin/env python3
"""Static drop of the top with each slice strap's load moved along the strap.

The IR analysis ties a slice's supply to the middle of each of its straps.
For each strap this script takes the analysed drop of the slice, removes the
share of the strap and its stacks at that point, and adds the worst share for
the same current drawn at any point between the outermost stacks of the strap,
and for that current spread evenly along the strap. The strap is solved as a
line of M5 segments between the stacks that land on it, each stack a resistor
to the M8 grid above, which is taken as equipotential. The stretches beyond the
outermost stacks are reported apart. Given the runs of the bump array at two
offsets, the worse of them bounds the share of the grid above for a load
anywhere between two bump rows.
"""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

import numpy as np

# sheet and cut resistances of the kit, in ohms
M5_OHMS_PER_SQUARE = 0.463
CUT_OHMS = {"V5": 11.8, "V6": 8.2, "V7": 8.2}
STACK_VIAS = (("VIA56", "V5"), ("via6_7", "V6"), ("via7_8", "V7"))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef(path):
    size = None
    pins = defaultdict(list)
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in ("VDD", "VSS") and layer == "M5":
                pins[pin].append(tuple(float(value) for value in words[1:5]))
    if size is None or not pins["VDD"] or not pins["VSS"]:
        fail(f"{path}: no SIZE or no M5 supply pins")
    return size, pins


def read_def(path, master):
    units = None
    slices = {}
    cuts = {}
    stacks = defaultdict(dict)
    section = None
    net = None
    via = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    cuts[via] = 0
                match = re.search(r"ROWCOL (\d+) (\d+)", line)
                if match:
                    cuts[via] = int(match.group(1)) * int(match.group(2))
                cuts[via] += len(re.findall(r"RECT V\d", line))
            elif section == "COMPONENTS" and words[0] == "-" and words[2] == master:
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                slices[words[1]] = (float(match.group(1)), float(match.group(2)), match.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)\s*$", line)
                if match and net in ("VDD", "VSS"):
                    name = match.group(3)
                    for prefix, cut in STACK_VIAS:
                        if name.startswith(prefix):
                            key = (int(match.group(1)), int(match.group(2)))
                            stacks[net].setdefault(key, {})[cut] = name
    if units is None or not slices or not cuts:
        fail(f"{path}: no UNITS, no {master} instances or no VIAS")
    scale = 1.0 / units
    slices = {name: (x * scale, y * scale, orient) for name, (x, y, orient) in slices.items()}
    result = {}
    for net, places in stacks.items():
        result[net] = []
        for (x, y), vias in places.items():
            if len(vias) != 3:
                continue
            ohms = sum(CUT_OHMS[cut] / cuts[name] for cut, name in vias.items() if cuts[name])
            result[net].append((x * scale, y * scale, ohms))
    return slices, result


def place(rect, origin, size, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def parallel(a, b):
    return a * b / (a + b)


class Strap:
    """A strap with stacks at sorted points, solved by its Thevenin sweeps."""

    def __init__(self, stacks, ohms_per_um):
        self.stacks = sorted(stacks)
        self.rho = ohms_per_um
        y = [point for point, _ in self.stacks]
        shunt = [ohms for _, ohms in self.stacks]
        self.left = [shunt[0]]
        for k in range(1, len(y)):
            self.left.append(parallel(shunt[k], self.left[-1] + self.rho * (y[k] - y[k - 1])))
        self.right = [shunt[-1]]
        for k in range(len(y) - 2, -1, -1):
            self.right.insert(0, parallel(shunt[k], self.right[0] + self.rho * (y[k + 1] - y[k])))
        self.y = y

    def point(self, y):
        """Drop per ampere drawn at y."""
        if y <= self.y[0]:
            return self.rho * (self.y[0] - y) + self.right[0]
        if y >= self.y[-1]:
            return self.rho * (y - self.y[-1]) + self.left[-1]
        k = bisect.bisect_right(self.y, y) - 1
        return parallel(self.left[k] + self.rho * (y - self.y[k]), self.right[k + 1] + self.rho * (self.y[k + 1] - y))

    def spread(self, y0, y1, amperes, step):
        """Largest drop with the current drawn evenly from y0 to y1."""
        points = sorted(set(self.y) | {round(v, 3) for v in np.arange(y0, y1, step)})
        shunt = {y: ohms for y, ohms in self.stacks}
        share = amperes / len(points)
        count = len(points)
        diagonal = [1.0 / shunt[y] if y in shunt else 0.0 for y in points]
        coupling = []
        for a, b in zip(points, points[1:]):
            g = 1.0 / max(self.rho * (b - a), 1e-9)
            coupling.append(g)
        for k, g in enumerate(coupling):
            diagonal[k] += g
            diagonal[k + 1] += g
        # tridiagonal solve of G v = i
        c = [0.0] * count
        d = [0.0] * count
        c[0] = -coupling[0] / diagonal[0] if count > 1 else 0.0
        d[0] = share / diagonal[0]
        for k in range(1, count):
            m = diagonal[k] + coupling[k - 1] * c[k - 1]
            c[k] = -coupling[k] / m if k < count - 1 else 0.0
            d[k] = (share + coupling[k - 1] * d[k - 1]) / m
        v = d[-1]
        worst = v
        for k in range(count - 2, -1, -1):
            v = d[k] - c[k] * v
            worst = max(worst, v)
        return worst


def read_currents(path):
    """Current into or out of each M5 node, through every segment that ends there.

    A strap's middle may sit on a stack, so the via current counts as well.
    """
    nodes = defaultdict(float)
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None or len(header) != 7:
            fail(f"{path}: not a current table")
        for row in rows:
            try:
                current = abs(float(row[6]))
                first = (row[0], round(float(row[1]), 3), round(float(row[2]), 3))
                second = (row[3], round(float(row[4]), 3), round(float(row[5]), 3))
            except (ValueError, IndexError):
                fail(f"{path}: unreadable line {row}")
            if row[0] == "M5":
                nodes[first] += current
            if row[3] == "M5":
                nodes[second] += current
    if not nodes:
        fail(f"{path}: no M5 segment")
    return nodes


def read_drops(path, net, volts):
    drops = {}
    with open(path) as table:
        rows = csv.reader(table)
        next(rows, None)
        for row in rows:
            try:
                value = float(row[5])
            except (ValueError, IndexError):
                fail(f"{path}: unreadable line {row}")
            drops[row[0]] = volts - value if net == "VDD" else value
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ir", required=True, nargs="+",
                        help="folders with NET.current.csv and NET.voltage.csv, one for each offset of the bumps")
    parser.add_argument("--master", default="policer_slice")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--step-um", type=float, default=0.02)
    parser.add_argument("--balance-pct", type=float, default=5.0,
                        help="largest difference between a slice's VDD and VSS current at the strap middles")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    slices, stacks = read_def(args.design, args.master)
    worst = 0.0
    worst_ends = 0.0
    for folder in args.ir:
        totals = defaultdict(dict)
        for net in ("VDD", "VSS"):
            nodes = read_currents(f"{folder}/{net}.current.csv")
            drops = read_drops(f"{folder}/{net}.voltage.csv", net, args.volts)
            for name in sorted(slices):
                x, y, orient = slices[name]
                if name not in drops:
                    fail(f"{folder} {net}: no drop for {name}")
                rows = []
                for rect in pins[net]:
                    x0, y0, x1, y1 = place(rect, (x, y), size, orient)
                    ohms_per_um = M5_OHMS_PER_SQUARE / (x1 - x0)
                    on_strap = [(sy, ohms) for sx, sy, ohms in stacks.get(net, [])
                                if x0 <= sx <= x1 and y0 <= sy <= y1]
                    if not on_strap:
                        fail(f"{net} {name}: no stack on the strap at x {x0:.3f}")
                    centre = (y0 + y1) / 2
                    near = [(abs(ny - centre), load) for (layer, nx, ny), load in nodes.items()
                            if layer == "M5" and x0 <= nx <= x1 and abs(ny - centre) < 0.1]
                    if not near:
                        fail(f"{folder} {net} {name}: no load node at the middle of the strap at x {x0:.3f}")
                    load = min(near)[1]
                    if load < 1e-6:
                        fail(f"{folder} {net} {name}: no current drawn at the middle of the strap at x {x0:.3f}")
                    strap = Strap(on_strap, ohms_per_um)
                    at_centre = load * strap.point(centre)
                    low, high = strap.y[0], strap.y[-1]
                    anywhere = load * max(strap.point(sy) for sy in np.arange(low, high, args.step_um))
                    ends = load * max(strap.point(y0), strap.point(y1))
                    even = strap.spread(y0, y1, load, args.step_um)
                    rows.append((load, at_centre, anywhere, ends, even, len(on_strap),
                                 min(ohms for _, ohms in on_strap), max(low - y0, y1 - high)))
                totals[name][net] = sum(row[0] for row in rows)
                # the analysed drop bounds each strap's grid share, since it is
                # at least that share plus the strap's own at its middle
                inside = max(drops[name] - row[1] + row[2] for row in rows)
                ends = max(drops[name] - row[1] + row[3] for row in rows)
                even = max(drops[name] - row[1] + row[4] for row in rows)
                worst = max(worst, inside, even)
                worst_ends = max(worst_ends, ends)
                print(f"{folder} {net} {name}: {totals[name][net] * 1e3:.1f} mA at the strap middles, "
                      f"up to {max(row[0] for row in rows) * 1e3:.2f} mA a strap, "
                      f"{min(row[5] for row in rows)} stacks a strap, the smallest {min(row[6] for row in rows):.3f} ohm; "
                      f"analysed {drops[name] * 1e3:.2f} mV with a strap share of {max(row[1] for row in rows) * 1e3:.2f} mV; "
                      f"load between the stacks {inside * 1e3:.2f} mV, spread evenly {even * 1e3:.2f} mV, "
                      f"beyond the outermost stacks (up to {max(row[7] for row in rows):.2f} um) {ends * 1e3:.2f} mV")
        # each rail carries a slice's whole current, so a shortfall on one
        # rail means that current left the middles by a path not counted here
        for name, rails in sorted(totals.items()):
            larger = max(rails.values())
            if abs(rails["VDD"] - rails["VSS"]) > args.balance_pct / 100 * larger:
                fail(f"{folder} {name}: {rails['VDD'] * 1e3:.1f} mA on VDD and {rails['VSS'] * 1e3:.1f} mA on VSS "
                     f"at the strap middles")
    if len(args.ir) == 1:
        print("note: one offset of the bumps only, so the share of the grid above is taken at that offset")
    percent = 100 * worst / args.volts
    verdict = "PASS" if percent <= args.limit_pct else "FAIL"
    print(f"note: with the load beyond the outermost stacks of a strap, {100 * worst_ends / args.volts:.2f}%")
    print(f"{verdict} drop with each strap's load between its stacks or spread along it: {percent:.2f}% "
          f"(at most {args.limit_pct}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
