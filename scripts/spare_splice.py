#!/usr/bin/env python3
"""Map a gate-level patch onto the free spare cells of a routed block.

Each patch cell takes the free spare of its type that lies nearest to the pins
that it connects, those of the base named by the map and those of patch cells
already placed. Logic cells must be of a spare's own type; a patch flop takes
a spare scan flop, whose clock, scan input and scan enable stay as they are.
The result is a Tcl file of connection edits for the metal-only stage and a
table of the cells used.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_splice import PatchError, read_lefs, read_map, read_patch, tcl  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
FLOP_PINS = {"D": "D", "QN": "QN"}


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Components with master and place, and the net of every pin of a spare."""
    components = {}
    pin_nets = {}
    section = None
    entry = []
    for line in open(path):
        stripped = line.strip()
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
    return components, pin_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("map")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--buffer-inputs", action="store_true",
                        help="feed the patch from each base net through a spare buffer at its driver")
    parser.add_argument("--table", required=True, help="patch cell, spare, type and distance")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports, wires, cells, aliases = read_patch(args.patch)
    port_bits = {bit: direction for direction, names in ports.values() for bit in names}
    mapping = read_map(args.map, port_bits)
    masters = read_lefs(args.lef)
    sizes = {}
    for lef in args.lef:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]) * 1000, float(words[3]) * 1000)
    components, pin_nets = read_def(args.def_file)

    def centre(inst):
        master, x, y, _ = components[inst]
        width, height = sizes.get(master, (0, 0))
        return x + width / 2, y + height / 2

    # free spares by type
    free = defaultdict(list)
    groups = set()
    for inst, (master, _, _, _) in components.items():
        match = SPARE.match(inst)
        if not match:
            continue
        group, kind, _ = match.groups()
        groups.add(group)
        tie = f"spare_{group}_tie_lo"
        if kind == "flop":
            if pin_nets.get((inst, "D")) == tie:
                free["flop"].append(inst)
        elif kind != "tie":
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
        elif master in free or any(master == components[spare][0] for spares in free.values() for spare in spares):
            kinds[name] = master
        else:
            raise PatchError(f"{name}: no spare cell has the type {master}")
        cell_nets[name] = {pin: root(net) for pin, net in pins.items() if net is not None}

    # Each base net feeds the patch through a spare buffer next to its driver,
    # so that the patch's wires load the buffer and not a path of the base.
    buffers = sorted({components[inst][0] for inst in components
                      if SPARE.match(inst) and SPARE.match(inst).group(2) == "buf"})
    clock_nets = {root(net) for master, name, pins in cells if kinds[name] == "flop"
                  for pin, net in pins.items() if pin == "CLK"}
    isolated = {}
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
            isolated[name] = in_ports[net][0]

    net_cells = defaultdict(list)
    for name, pins in cell_nets.items():
        for pin, net in pins.items():
            net_cells[net].append(name)

    # A base net that feeds the patch keeps its own timing best with the patch
    # cell close to its driver, so a driver weighs as much as four loads.
    def anchors(net):
        points = []
        if net in in_ports:
            points.extend([centre(in_ports[net][0])] * 4)
        for inst, _ in out_pins.get(net, []):
            points.append(centre(inst))
        return points

    # greedy placement onto spares, the best-anchored cell first
    clock_ports = {root(net) for master, name, pins in cells if kinds[name] == "flop"
                   for pin, net in pins.items() if pin == "CLK"}
    used = {}
    remaining = [name for _, name, _ in cells]
    table = []
    while remaining:
        def known(name):
            points = []
            for pin, net in cell_nets[name].items():
                if net in clock_ports:
                    continue
                points.extend(anchors(net))
                points.extend(centre(used[other]) for other in net_cells[net] if other in used and other != name)
            return points

        remaining.sort(key=lambda name: (name not in isolated, -len(known(name)), name))
        name = remaining.pop(0)
        points = [centre(isolated[name])] if name in isolated else known(name)
        kind = kinds[name]
        if not free[kind]:
            raise PatchError(f"no free spare of type {kind} for patch cell {name}")
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
        else:
            x, y = centre(free[kind][0])
        spare = min(free[kind], key=lambda inst: (abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y), inst))
        free[kind].remove(spare)
        used[name] = spare
        distance = abs(centre(spare)[0] - x) + abs(centre(spare)[1] - y)
        table.append((name, spare, components[spare][0], distance / 1000))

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
        if net in net_names or net in clock_ports:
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
            net = root(net)
            if kinds[name] == "flop":
                if pin == "CLK":
                    continue
                if pin == "QN":
                    continue
            lines.append(f"metal_connect {tcl(spare)} {tcl(pin)} {net_expr(net)}")
    for net, pins in sorted(out_pins.items()):
        for inst, pin in pins:
            lines.append(f"metal_connect {tcl(inst)} {tcl(pin)} {net_expr(net)}")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.table, "w") as out:
        out.write("patch_cell\tspare\tmaster\tdistance_um\n")
        for name, spare, master, distance in table:
            out.write(f"{name}\t{spare}\t{master}\t{distance:.1f}\n")
    counts = defaultdict(int)
    for _, spare, master, _ in table:
        counts[master] += 1
    left = {kind: len(spares) for kind, spares in free.items()}
    print(f"{len(table)} patch cells on spares: "
          + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    print("spares left: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left.items())))
    print(f"farthest spare from its pins: {max(row[3] for row in table):.1f} um")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
