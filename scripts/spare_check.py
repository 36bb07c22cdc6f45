#!/usr/bin/env python3
"""Check the spare cell groups of a routed slice or top from its DEF and the LEFs.

Spares are named <prefix>NN_<kind>_<k> (logic and flops) and <prefix>NN_tie,
whose output is the group's tie net <prefix>NN_tie_lo. The prefix is spare_ in
the slice and top_spare_ in the top, whose DEF holds the slices as blocks. A
logic spare is used when its output is on a net, and a spare flop when its D
pin has left the tie net.
"""

import argparse
import re
import sys
from collections import defaultdict

KINDS = ("flop", "nand2", "nor2", "inv", "aoi22", "oai22", "xor2", "buf")
FAMILIES = {"flop": "SDFH", "nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "aoi22": "AOI22", "oai22": "OAI22",
            "xor2": "XOR2", "buf": "BUF", "tie": "TIELO"}
MASTERS = {"flop": "SDFHx1_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R",
           "inv": "INVx1_ASAP7_75t_R", "aoi22": "AOI22x1_ASAP7_75t_R", "oai22": "OAI22x1_ASAP7_75t_R",
           "xor2": "XOR2x1_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R", "tie": "TIELOx1_ASAP7_75t_R"}
PREFIX = "spare_"
GROUPS = (36, 48)
SHARE = (1.5, 2.5)
REACH_UM = 20.0

# the standard-cell area leaves out macros, fill, decaps and taps
PHYSICAL_CLASSES = {"BLOCK", "CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class ParseError(Exception):
    pass


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == name and pin is None:
                    if macro["size"] is None:
                        raise ParseError(f"{path}:{number}: macro {name} has no SIZE")
                    macro = None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = ""
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    if not match:
                        raise ParseError(f"{path}:{number}: SIZE not understood: {line.strip()}")
                    macro["size"] = (float(match.group(1)), float(match.group(2)))
        if macro is not None:
            raise ParseError(f"{path}: macro {name} has no END")
    if not masters:
        raise ParseError("no macro in the LEFs")
    return masters


def statements(handle, first):
    """Statements of a DEF section, each from its dash to its semicolon."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise ParseError(f"statement without its semicolon before {stripped}: {' '.join(text)[:80]}")
            return stripped
        if not stripped:
            continue
        if not text and not stripped.startswith("- "):
            raise ParseError(f"line not understood in {first}: {stripped[:80]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(" ".join(text).split())
            text = []
    raise ParseError(f"section {first} has no END")


def read_def(path):
    units = None
    components = {}
    ports = {}
    nets = {}
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
                count = int(words[1])
                found = 0
                reader = statements(handle, section)
                for statement in reader:
                    found += 1
                    if section == "COMPONENTS":
                        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ", statement)
                        if not match:
                            raise ParseError(f"component not understood: {statement[:80]}")
                        name, master, _, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
                    elif section == "PINS":
                        match = re.match(r"- (\S+) .*\+ DIRECTION (\S+)", statement)
                        if not match:
                            raise ParseError(f"pin not understood: {statement[:80]}")
                        ports[match.group(1)] = match.group(2)
                    else:
                        head = statement.split(" + ")[0].rstrip(" ;")
                        match = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)$", head)
                        if not match:
                            raise ParseError(f"net not understood: {head[:80]}")
                        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                if found != count:
                    raise ParseError(f"{section} holds {found} entries, its header says {count}")
                sections.add(section)
    if units is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if missing:
        raise ParseError(f"no {', '.join(sorted(missing))} section")
    return units, components, ports, nets


def centre(component, masters, units):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def check(def_path, lef_paths, prefix=PREFIX, group_limits=GROUPS, share_limits=SHARE, dont_touch=False):
    failures = []
    spare = re.compile(rf"^{re.escape(prefix)}(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
    min_groups, max_groups = group_limits
    min_share, max_share = share_limits
    masters = read_lefs(lef_paths)
    units, components, ports, nets = read_def(def_path)

    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        raise ParseError(f"masters missing from the LEFs: {' '.join(unknown[:5])}")

    # every pin of every component on its net, and the drivers of each net
    pin_net = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                if pin not in ports:
                    raise ParseError(f"net {net} names a port {pin} that PINS lacks")
                (drivers if ports[pin] == "INPUT" else loads)[net].append(("PIN", pin))
                continue
            if owner not in components:
                raise ParseError(f"net {net} names a component {owner} that COMPONENTS lacks")
            if (owner, pin) in pin_net:
                raise ParseError(f"{owner}/{pin} is on {pin_net[owner, pin]} and on {net}")
            direction = masters[components[owner][0]]["pins"].get(pin)
            if direction is None:
                raise ParseError(f"net {net} names pin {pin} that {components[owner][0]} lacks")
            pin_net[owner, pin] = net
            (drivers if direction == "OUTPUT" else loads)[net].append((owner, pin))

    # groups of spares
    groups = defaultdict(dict)
    for name, (master, *_) in components.items():
        if not name.startswith(prefix):
            continue
        match = spare.match(name)
        if not match or (match.group(3) and match.group(3) not in KINDS):
            raise ParseError(f"spare not understood: {name}")
        index, tie, kind, _ = match.groups()
        kind = "tie" if tie else kind
        if not master.startswith(FAMILIES[kind] + "x"):
            failures.append(f"FAIL type: {name} is a {master}")
        groups[index][name] = kind

    def is_spare_tie(owner):
        match = spare.match(owner)
        return bool(match and match.group(2))

    def real_driver(net):
        return any(owner == "PIN" or not is_spare_tie(owner) for owner, _ in drivers[net])

    counts = {kind: [0, 0] for kind in KINDS}
    group_rows = []
    free_inputs = 0
    tied_inputs = 0
    used_inputs = 0
    for index in sorted(groups, key=int):
        members = groups[index]
        tie_name = f"{prefix}{index}_tie"
        tie_net = f"{prefix}{index}_tie_lo"
        if tie_name not in members:
            failures.append(f"FAIL tie: group {index} has no {tie_name}")
        elif pin_net.get((tie_name, "L")) != tie_net:
            failures.append(f"FAIL tie: {tie_name}/L is on {pin_net.get((tie_name, 'L'), 'no net')}, not {tie_net}")
        if dont_touch:
            # a DEF keeps no dont_touch mark, but a marked cell keeps its master
            # and a marked tie net takes no buffer and no pin of another cell
            for name, kind in sorted(members.items()):
                if kind != "flop" and components[name][0] != MASTERS[kind]:
                    failures.append(f"FAIL dont_touch: {name} is a {components[name][0]}, not {MASTERS[kind]}")
            for owner, pin in nets.get(tie_net, []):
                if owner not in members:
                    failures.append(f"FAIL dont_touch: {tie_net} reaches {owner} {pin}, outside group {index}")
        used_here = 0
        tied_here = 0
        for name, kind in sorted(members.items()):
            if kind == "tie":
                continue
            pins = masters[components[name][0]]["pins"]
            if kind == "flop":
                inputs = ["D"]
                used = pin_net.get((name, "D")) not in (None, tie_net)
            else:
                inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
                used = any(pin_net.get((name, pin)) for pin, direction in pins.items() if direction == "OUTPUT")
            counts[kind][1 if used else 0] += 1
            used_here += used
            for pin in inputs:
                net = pin_net.get((name, pin))
                if net is None:
                    failures.append(f"FAIL input: {name}/{pin} on no net")
                elif net != tie_net and not real_driver(net):
                    failures.append(f"FAIL input: {name}/{pin} on {net}, neither {tie_net} nor a net with a driver")
                elif not used and net != tie_net:
                    failures.append(f"FAIL input: {name} is free, and {pin} is on {net}, not {tie_net}")
                if used:
                    used_inputs += 1
                else:
                    free_inputs += 1
                    tied_here += net == tie_net
            if kind == "flop":
                for pin in ("CLK", "SE", "SI"):
                    if pin_net.get((name, pin)) is None:
                        failures.append(f"FAIL flop: {name}/{pin} on no net")
                chain = pin_net.get((name, "QN"))
                sinks = len(loads[chain]) if chain else 0
                if not used and sinks != 1:
                    failures.append(f"FAIL flop: {name}/QN drives {sinks} pins, not its chain successor alone")
        points = [centre(components[name], masters, units) for name in members]
        group_centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        group_rows.append((index, group_centre, len(members), used_here, tied_here))
        tied_inputs += tied_here

    # standard cells and their distance to the nearest and second nearest group centre
    cell_area = 0.0
    spare_area = 0.0
    farthest = (0.0, "", "")
    nearest_of = {}
    for name, component in components.items():
        master = masters[component[0]]
        if master["class"] in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(component[0]):
            continue
        width, height = master["size"]
        cell_area += width * height
        if name.startswith(prefix):
            spare_area += width * height
        if not group_rows:
            continue
        x, y = centre(component, masters, units)
        ranked = sorted((abs(x - cx) + abs(y - cy), index) for index, (cx, cy), *_ in group_rows)[:2]
        nearest_of[name] = ranked
        if ranked[0][0] > farthest[0]:
            farthest = (ranked[0][0], name, ranked[0][1])

    # the group without which a cell lies farthest from the others
    needed = (0.0, "", "")
    if len(group_rows) > 1:
        for index, *_ in group_rows:
            worst = (0.0, "")
            for name, ranked in nearest_of.items():
                distance = ranked[1][0] if ranked[0][1] == index else ranked[0][0]
                if distance > worst[0]:
                    worst = (distance, name)
            if worst[0] > needed[0]:
                needed = (worst[0], index, worst[1])

    # report
    spare_cells = sum(len(members) for members in groups.values())
    print(f"spare groups {len(groups)}, {spare_cells} spare cells with their tie cells")
    print(f"{'group':<6} {'centre (um)':<16} {'cells':>5} {'used':>5} {'tied':>5}")
    for index, (x, y), size, used, tied in group_rows:
        print(f"{index:<6} {f'({x:.1f}, {y:.1f})':<16} {size:>5} {used:>5} {tied:>5}")
    print(f"{'type':<6} {'cells':>5} {'used':>5} {'free':>5}")
    for kind in KINDS:
        free, used = counts[kind]
        print(f"{kind:<6} {free + used:>5} {used:>5} {free:>5}")
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"standard-cell area {cell_area:.1f} um2 (every component but macros, fill, decaps and taps), "
          f"spares {spare_area:.1f} um2, {share:.2f}%")
    if group_rows:
        print(f"farthest standard cell {farthest[1]} at {farthest[0]:.1f} um from the centre of group {farthest[2]}")
    if needed[1]:
        print(f"most needed group {needed[1]}: without it {needed[2]} lies {needed[0]:.1f} um from the others")
    print(f"inputs of free spares {free_inputs}, {tied_inputs} of them on their group's tie net; "
          f"inputs of used spares {used_inputs}")

    if not min_groups <= len(groups) <= max_groups:
        failures.append(f"FAIL groups: {len(groups)} groups, wanted {min_groups} to {max_groups}")
    if not min_share <= share <= max_share:
        failures.append(f"FAIL share: spares take {share:.2f}% of the standard-cell area, "
                        f"wanted {min_share} to {max_share}%")
    if group_rows and farthest[0] > REACH_UM:
        failures.append(f"FAIL reach: {farthest[1]} lies {farthest[0]:.1f} um from the nearest group centre "
                        f"(at most {REACH_UM:.0f})")

    return failures, len(groups), share, farthest[0]


def limits(text):
    low, separator, high = text.partition(":")
    if not separator:
        raise argparse.ArgumentTypeError(f"not MIN:MAX: {text}")
    number = float if "." in text else int
    try:
        return number(low), number(high)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not MIN:MAX: {text}") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes, repeated")
    parser.add_argument("--prefix", default=PREFIX, help=f"name prefix of the groups (default {PREFIX})")
    parser.add_argument("--groups", type=limits, default=GROUPS, metavar="MIN:MAX",
                        help=f"number of groups wanted (default {GROUPS[0]}:{GROUPS[1]})")
    parser.add_argument("--share", type=limits, default=SHARE, metavar="MIN:MAX",
                        help=f"spare share of the standard-cell area in percent (default {SHARE[0]}:{SHARE[1]})")
    parser.add_argument("--dont-touch", action="store_true",
                        help="also hold the logic spares and tie cells to their masters and each tie net to its group")
    args = parser.parse_args()
    try:
        failures, groups, share, reach = check(args.def_file, args.lef, args.prefix, args.groups, args.share,
                                               args.dont_touch)
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL parse: {error}")
        return 1
    except Exception as error:
        print(f"FAIL check: {type(error).__name__}: {error}")
        return 1
    for line in failures:
        print(line)
    if failures:
        print(f"spare check: {len(failures)} failures")
        return 1
    print(f"PASS spare check: {groups} groups, {share:.2f}% of the standard-cell area, farthest cell {reach:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
