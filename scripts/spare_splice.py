#!/usr/bin/env python3
"""Map a gate-level patch onto the free spare cells of a routed block.

Logic cells must be of a spare's own type, and a patch flop takes a spare scan
flop, whose clock, scan input and scan enable stay as they are. The result is
a Tcl file of connection edits for the metal-only stage and a table of the
cells used.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_splice import PatchError, read_lefs, read_map, read_patch, tcl  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?")


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Database units, components with master and place, and the net of every pin."""
    units = 1000
    components = {}
    pin_nets = {}
    section = None
    entry = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
            continue
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "components" and stripped.startswith("- "):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
            if not match:
                raise PatchError(f"component not understood: {stripped[:80]}")
            name, master, x, y, orient = match.groups()
            components[def_name(name)] = (master, int(x), int(y), orient)
        elif section == "nets":
            if stripped.startswith("- "):
                entry = [stripped]
            elif entry:
                entry.append(stripped)
            if entry and stripped.endswith(";"):
                head = " ".join(entry)
                net = def_name(head.split()[1])
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]):
                    pin_nets[(def_name(inst), pin)] = net
                entry = []
    if not components:
        raise PatchError(f"{path} has no components")
    return units, components, pin_nets


def read_geometry(paths, units):
    """Size of every macro, and the centre of each pin's shapes, from the macro's origin."""
    sizes = {}
    pins = {}
    for path in paths:
        macro = pin = None
        box = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]) * units, float(words[3]) * units)
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin, box = words[1], None
            elif pin and words[0] in ("RECT", "POLYGON"):
                values = [float(value) * units for value in NUMBER.findall(line.split(";")[0])]
                if words[1] == "MASK":
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                if box:
                    xs, ys = xs + [box[0], box[2]], ys + [box[1], box[3]]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if box:
                        pins[(macro, pin)] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("map")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-um", type=float, required=True,
                        help="farthest a spare may lie from a base pin that its cell joins")
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--buffer-inputs", action="store_true",
                        help="feed the patch from each base net through a spare buffer at its tap")
    parser.add_argument("--table", required=True, help="patch cell, spare, type and distances")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.limit_um <= 0:
        raise PatchError(f"the distance limit must be positive, not {args.limit_um:g} um")

    ports, wires, cells, aliases = read_patch(args.patch)
    port_bits = {bit: direction for direction, names in ports.values() for bit in names}
    mapping = read_map(args.map, port_bits)
    masters = read_lefs(args.lef)
    units, components, pin_nets = read_def(args.def_file)
    sizes, pin_offsets = read_geometry(args.lef, units)
    limit = args.limit_um * units

    def centre(inst):
        master, x, y, _ = components[inst]
        width, height = sizes.get(master, (0, 0))
        return x + width / 2, y + height / 2

    def pin_point(inst, pin):
        master, x, y, orient = components[inst]
        if (master, pin) not in pin_offsets or master not in sizes:
            raise PatchError(f"{inst}/{pin}: the LEF files give no shape for pin {pin} of {master}")
        width, height = sizes[master]
        px, py = pin_offsets[(master, pin)]
        placed = {"N": (px, py), "S": (width - px, height - py),
                  "FN": (width - px, py), "FS": (px, height - py)}
        if orient not in placed:
            raise PatchError(f"{inst}: orientation {orient} is not handled")
        return x + placed[orient][0], y + placed[orient][1]

    def distance(one, other):
        return abs(one[0] - other[0]) + abs(one[1] - other[1])

    # free spares by type
    free = defaultdict(list)
    spare_types = set()
    groups = set()
    for inst, (master, _, _, _) in components.items():
        match = SPARE.match(inst)
        if not match:
            continue
        group, kind, _ = match.groups()
        groups.add(group)
        tie = f"spare_{group}_tie_lo"
        if kind == "flop":
            spare_types.add("flop")
            if pin_nets.get((inst, "D")) == tie:
                free["flop"].append(inst)
        else:
            spare_types.add(master)
            output = [pin for pin, (direction, _) in masters.get(master, {}).items() if direction == "OUTPUT"]
            if output and (inst, output[0]) not in pin_nets:
                free[master].append(inst)
    if not groups:
        raise PatchError(f"{args.def_file} has no spare groups")

    # patch nets joined by assigns
    declared = set(port_bits) | wires
    parent = {net: net for net in declared}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    in_ports = {}
    out_pins = defaultdict(list)
    for port, role, inst, pin in mapping:
        if inst not in components:
            raise PatchError(f"{port}: the base has no instance {inst}")
        if role == "in":
            if (inst, pin) not in pin_nets:
                raise PatchError(f"{port}: {inst}/{pin} is on no net")
            in_ports[root(port)] = (inst, pin)
        else:
            out_pins[root(port)].append((inst, pin))

    # the spare type of each patch cell, and the nets it touches
    kinds = {}
    cell_nets = {}
    for master, name, pins in cells:
        if master.startswith("DFFHQN"):
            kinds[name] = "flop"
            extra = set(pins) - {"D", "QN", "CLK"}
            if extra:
                raise PatchError(f"{name}: flop pins {sorted(extra)} have no spare counterpart")
        elif master in spare_types:
            kinds[name] = master
        else:
            raise PatchError(f"{name}: no spare cell has the type {master}")
        cell_nets[name] = {pin: root(net) for pin, net in pins.items() if net is not None}

    # Each base net feeds the patch through a spare buffer next to its tap,
    # so that the patch's wires load the buffer and not a path of the base.
    buffers = sorted({components[inst][0] for inst in components
                      if SPARE.match(inst) and SPARE.match(inst).group(2) == "buf"})
    clock_nets = {root(net) for master, name, pins in cells if kinds[name] == "flop"
                  for pin, net in pins.items() if pin == "CLK"}
    isolated = set()
    if args.buffer_inputs:
        if not buffers:
            raise PatchError("the base has no spare buffers")
        for net in sorted(in_ports):
            loads = [(name, pin) for name, pins in cell_nets.items() for pin, other in pins.items()
                     if other == net and not (kinds[name] == "flop" and pin == "CLK")]
            if not loads or net in clock_nets:
                continue
            name = f"buffer_{len(isolated)}"
            buffered = f"{net}_buffered"
            parent[buffered] = buffered
            for load, pin in loads:
                cell_nets[load][pin] = buffered
                for master, other, pins in cells:
                    if other == load:
                        pins[pin] = buffered
            cells.append((buffers[0], name, {"A": net, "Y": buffered}))
            kinds[name] = buffers[0]
            cell_nets[name] = {"A": net, "Y": buffered}
            isolated.add(name)

    net_cells = defaultdict(list)
    for name, pins in cell_nets.items():
        for pin, net in pins.items():
            net_cells[net].append(name)

    # The limit holds between a spare and every base pin that its cell joins:
    # the tap that the map names for each base net that the cell loads, and
    # each base pin that it drives. Wires between patch cells are the patch's
    # own timing and have no limit.
    base_points = {}
    for name, pins in cell_nets.items():
        points = set()
        for net in pins.values():
            if net in clock_nets:
                continue
            if net in in_ports:
                points.add(pin_point(*in_ports[net]))
            points.update(pin_point(inst, pin) for inst, pin in out_pins.get(net, []))
        base_points[name] = sorted(points)

    def reach(name, spare):
        return max((distance(centre(spare), point) for point in base_points[name]), default=0)

    def within(name):
        return [spare for spare in free[kinds[name]] if reach(name, spare) <= limit]

    # A tap weighs as much as four loads, so that a cell fed from a base net
    # lands near the net's tap.
    def anchors(net):
        points = []
        if net in in_ports:
            points.extend([pin_point(*in_ports[net])] * 4)
        for inst, pin in out_pins.get(net, []):
            points.append(pin_point(inst, pin))
        return points

    # greedy placement onto spares: the buffers first, the one with the fewest
    # spares in reach leading, then the best-anchored cell
    used = {}
    remaining = [name for _, name, _ in cells]
    while remaining:
        def known(name):
            points = []
            for net in cell_nets[name].values():
                if net in clock_nets:
                    continue
                points.extend(anchors(net))
                points.extend(centre(used[other]) for other in net_cells[net] if other in used and other != name)
            return points

        remaining.sort(key=lambda name: (name not in isolated, len(within(name)) if name in isolated else 0,
                                         -len(known(name)), name))
        name = remaining.pop(0)
        kind = kinds[name]
        if not free[kind]:
            raise PatchError(f"no free spare of type {kind} for patch cell {name}")
        allowed = within(name)
        if not allowed:
            nearest = min(free[kind], key=lambda spare: (reach(name, spare), spare))
            raise PatchError(f"no free spare of type {kind} within {args.limit_um:g} um of the base pins "
                             f"of patch cell {name}: the nearest free one, {nearest}, "
                             f"is {reach(name, nearest) / units:.1f} um away")
        points = known(name)
        if points:
            target = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        else:
            target = centre(allowed[0])
        spare = min(allowed, key=lambda inst: (distance(centre(inst), target), inst))
        free[kind].remove(spare)
        used[name] = spare

    table = []
    for _, name, _ in cells:
        spare = used[name]
        others = [used[other] for net in cell_nets[name].values() if net not in clock_nets
                  for other in net_cells[net] if other != name]
        base = reach(name, spare) / units if base_points[name] else None
        patch = max(distance(centre(spare), centre(other)) for other in others) / units if others else None
        table.append((name, spare, components[spare][0], base, patch))

    # nets of the change: the base's net where a port or a spare flop's
    # output already gives one, a new net otherwise
    net_names = {}
    for net, (inst, pin) in in_ports.items():
        net_names[net] = ("base", inst, pin)
    for master, name, pins in cells:
        if kinds[name] == "flop" and pins.get("QN"):
            net = root(pins["QN"])
            if net in net_names:
                raise PatchError(f"{name}/QN drives a net that the base already drives")
            net_names[net] = ("base", used[name], "QN")
    taken = set()
    for net in sorted(set(net_cells) | set(out_pins)):
        if net in net_names or net in clock_nets:
            continue
        new = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)
        if new in taken:
            raise PatchError(f"two patch nets become {new}")
        taken.add(new)
        net_names[net] = ("new", new)

    # the base's nets are read before the first edit moves a pin
    lines = [f"# {len(cells)} patch cells on spares of {len({spare.split('_')[1] for spare in used.values()})} groups"]
    base_index = {}
    for net, entry in sorted(net_names.items()):
        if entry[0] == "base":
            base_index[net] = len(base_index)
            lines.append(f"set metal_base({base_index[net]}) [metal_net_of {tcl(entry[1])} {tcl(entry[2])}]")

    def net_expr(net):
        entry = net_names[net]
        if entry[0] == "base":
            return f"$metal_base({base_index[net]})"
        return f"[metal_new_net {tcl(entry[1])}]"
    for master, name, pins in cells:
        spare = used[name]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if kinds[name] == "flop" and pin in ("CLK", "QN"):
                continue
            lines.append(f"metal_connect {tcl(spare)} {tcl(pin)} {net_expr(root(net))}")
    for net, pins in sorted(out_pins.items()):
        for inst, pin in pins:
            lines.append(f"metal_connect {tcl(inst)} {tcl(pin)} {net_expr(net)}")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")

    def figure(value):
        return "-" if value is None else f"{value:.1f}"
    with open(args.table, "w") as out:
        out.write("patch_cell\tspare\tmaster\tbase_um\tpatch_um\n")
        for name, spare, master, base, patch in table:
            out.write(f"{name}\t{spare}\t{master}\t{figure(base)}\t{figure(patch)}\n")
    counts = defaultdict(int)
    for _, _, master, _, _ in table:
        counts[master] += 1
    left = {kind: len(spares) for kind, spares in free.items()}
    farthest_base = max((row[3] for row in table if row[3] is not None), default=None)
    farthest_patch = max((row[4] for row in table if row[4] is not None), default=None)
    print(f"{len(table)} patch cells on spares: "
          + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    print("spares left: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left.items())))
    print(f"farthest spare from a base pin of its cell: {figure(farthest_base)} um, limit {args.limit_um:g} um")
    print(f"farthest spare from a patch cell that it joins: {figure(farthest_patch)} um")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
