#!/usr/bin/env python3
"""Compare the metal-only slice's DEF with the base's: cells, nets and spares."""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
LOGIC_OUTPUTS = {"Y"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Components, special nets as text, and each net's pins and wiring."""
    components = {}
    special = []
    nets = {}
    section = None
    entry = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            if stripped.startswith("- "):
                entry = [stripped]
            else:
                entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                words = text.split()
                components[unescape(words[1])] = " ".join(words[2:])
                entry = []
        elif section == "SPECIALNETS":
            special.append(stripped)
        else:
            if stripped.startswith("- "):
                entry = [stripped]
            else:
                entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                head, _, wiring = text.partition(" + ")
                name = unescape(head.split()[1])
                pins = frozenset((unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head))
                nets[name] = (pins, wiring)
                entry = []
    if not components or not nets:
        sys.exit(f"FAIL {path}: no components or no nets read")
    return components, special, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--nets", required=True, help="nets that the change may touch")
    parser.add_argument("--spares", required=True, help="table of the spares used")
    parser.add_argument("--chains", required=True, help="scan chains of the base")
    args = parser.parse_args()

    base_cells, base_special, base_nets = read_def(args.base)
    eco_cells, eco_special, eco_nets = read_def(args.eco)
    listed = {line.strip() for line in open(args.nets) if line.strip()}
    used = {}
    with open(args.spares) as table:
        next(table)
        for line in table:
            patch_cell, spare, master, _ = line.rstrip("\n").split("\t")
            used[spare] = (patch_cell, master)
    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        if failures <= 20:
            print(f"  {message}")

    # every cell where the base has it, with the same master and orientation
    moved = [name for name in base_cells if name in eco_cells and base_cells[name] != eco_cells[name]]
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    for name in moved[:5]:
        fail(f"{name}: base '{base_cells[name]}', metal-only '{eco_cells[name]}'")
    for name in added[:5]:
        fail(f"{name} only in the metal-only layout")
    for name in removed[:5]:
        fail(f"{name} only in the base")
    result = "PASS" if not (moved or added or removed) else "FAIL"
    print(f"{result} cells: {len(base_cells)} in the base, {len(eco_cells)} in the metal-only layout, "
          f"{len(moved)} moved or changed, {len(added)} added, {len(removed)} removed")

    # power grid and every net outside the list exactly as in the base
    special_same = base_special == eco_special
    if not special_same:
        fail("the special nets differ")
    changed = set()
    for name in set(base_nets) | set(eco_nets):
        if base_nets.get(name) != eco_nets.get(name):
            changed.add(name)
    outside = sorted(changed - listed)
    for name in outside[:5]:
        fail(f"net {name} differs from the base but is not in the list")
    unchanged_listed = sorted(listed - changed)
    rewired = sum(1 for name in changed if name in base_nets and name in eco_nets
                  and base_nets[name][0] != eco_nets[name][0])
    new = sum(1 for name in changed if name not in base_nets)
    gone = sum(1 for name in changed if name not in eco_nets)
    result = "PASS" if special_same and not outside else "FAIL"
    print(f"{result} nets: {len(base_nets) - len(changed & set(base_nets))} of {len(base_nets)} base nets keep "
          f"their pins and wires, {len(changed)} differ ({rewired} rejoined, {new} new, {gone} gone, "
          f"{len(changed) - rewired - new - gone} rerouted alone), {len(outside)} of them outside the list of "
          f"{len(listed)}; special nets {'the same' if special_same else 'differ'}")
    if unchanged_listed:
        print(f"  listed but unchanged: {' '.join(unchanged_listed[:5])}")

    # spares: the used ones off their ties with a driven output, the rest as placed
    def pins_of(nets):
        where = {}
        for name, (pins, _) in nets.items():
            for pin in pins:
                where[pin] = name
        return where

    base_where = pins_of(base_nets)
    eco_where = pins_of(eco_nets)
    counts = defaultdict(int)
    spare_faults = 0
    for name, text in eco_cells.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        group, kind, _ = match.groups()
        tie = f"spare_{group}_tie_lo"
        inputs = ["D"] if kind == "flop" else sorted(pin for (inst, pin) in base_where
                                                       if inst == name and pin not in LOGIC_OUTPUTS)
        output = "QN" if kind == "flop" else "Y"
        on_tie = [pin for pin in inputs if eco_where.get((name, pin)) == tie]
        driving = eco_where.get((name, output))
        loads = len(eco_nets[driving][0]) - 1 if driving else 0
        if base_where.get((name, output)) and kind != "flop":
            spare_faults += 1
            fail(f"{name}: output {output} already on {base_where[(name, output)]} in the base")
        if name in used:
            counts["used"] += 1
            if on_tie or len(inputs) == 0:
                spare_faults += 1
                fail(f"{name}: used for {used[name][0]} but {' '.join(on_tie) or 'no input'} on {tie}")
            if loads == 0:
                spare_faults += 1
                fail(f"{name}: used for {used[name][0]} but its {output} drives nothing")
            if kind == "flop":
                for pin in ("CLK", "SE", "SI", "QN"):
                    if base_where.get((name, pin)) != eco_where.get((name, pin)):
                        spare_faults += 1
                        fail(f"{name}/{pin}: on {eco_where.get((name, pin))}, in the base {base_where.get((name, pin))}")
        else:
            counts["unused"] += 1
            if len(on_tie) != len(inputs) or not inputs:
                spare_faults += 1
                fail(f"{name}: unused but only {len(on_tie)} of {len(inputs)} inputs on {tie}")
            if kind != "flop" and driving:
                spare_faults += 1
                fail(f"{name}: unused but its output drives {driving}")
            for pin in ("CLK", "SE", "SI", "QN") if kind == "flop" else ():
                if base_where.get((name, pin)) != eco_where.get((name, pin)):
                    spare_faults += 1
                    fail(f"{name}/{pin}: moved from {base_where.get((name, pin))} to {eco_where.get((name, pin))}")
    missing = sorted(spare for spare in used if spare not in eco_cells)
    for name in missing:
        spare_faults += 1
        fail(f"{name}: in the table of spares used but not in the layout")
    result = "PASS" if spare_faults == 0 and counts["used"] == len(used) else "FAIL"
    print(f"{result} spares: {counts['used']} used of {len(used)} in the table, all off their ties and driving; "
          f"{counts['unused']} unused with every input on the tie and no load; "
          f"{spare_faults} faults")

    # each link of the recorded chains as in the base, the used spare flops among them
    chains = defaultdict(dict)
    with open(args.chains) as table:
        next(table)
        for line in table:
            chain, position, inst = line.rstrip("\n").split("\t")
            chains[chain][int(position)] = unescape(inst)
    links = 0
    direct = 0
    chain_faults = 0
    on_chain = {}
    for chain, flops in chains.items():
        order = [flops[position] for position in sorted(flops)]
        for position, inst in enumerate(order):
            on_chain[inst] = (chain, position, len(order))
        for before, after in zip(order, order[1:]):
            links += 1
            base_link = (base_where.get((before, "QN")), base_where.get((after, "SI")))
            eco_link = (eco_where.get((before, "QN")), eco_where.get((after, "SI")))
            if eco_link[0] is not None and eco_link[0] == eco_link[1]:
                direct += 1
            if base_link != eco_link or None in eco_link:
                chain_faults += 1
                fail(f"chain {chain}: {before}/QN to {after}/SI on {eco_link}, in the base {base_link}")
    flops_used = sorted(name for name in used if SPARE.match(name).group(2) == "flop")
    for name in flops_used:
        if name not in on_chain:
            chain_faults += 1
            fail(f"{name}: used but on no recorded chain")
        else:
            chain, position, length = on_chain[name]
            print(f"  {name} ({used[name][0]}): chain {chain} position {position} of {length}, "
                  f"QN on {eco_where.get((name, 'QN'))} with {len(eco_nets[eco_where[(name, 'QN')]][0]) - 1} loads")
    result = "PASS" if chain_faults == 0 and flops_used else "FAIL"
    print(f"{result} chains: {len(chains)} chains of {len(on_chain)} flops, {links} links as in the base "
          f"({direct} direct from QN to SI), {len(flops_used)} used spare flops on them; {chain_faults} faults")

    if failures:
        print(f"FAIL metal-only layout, {failures} faults")
        sys.exit(1)
    print("PASS metal-only layout")


if __name__ == "__main__":
    main()
