#!/usr/bin/env python3
"""Copy the routed entries of some nets from one DEF into another.

The NETS section of the patched layout, whose changed nets have no wires,
takes the entries of those nets from the scratch session that routed them.
Everything else of the patched layout is copied unchanged.
"""

import argparse
import re
import sys


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_entries(path):
    entries = {}
    section = False
    entry = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            section = True
            continue
        if stripped == "END NETS":
            section = False
            continue
        if not section:
            continue
        if stripped.startswith("- "):
            entry = [line]
        elif entry:
            entry.append(line)
        if entry and stripped.endswith(";"):
            entries[plain(entry[0].split()[1])] = entry
            entry = []
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("ERROR: no nets to splice")
    routed = net_entries(args.routed)
    escaped = set(names)
    missing = [name for name in escaped if name not in routed]
    if missing:
        sys.exit(f"ERROR: the routed layout has no net {missing[0]}")
    unrouted = [name for name in escaped if "+ ROUTED" not in "".join(routed[name])
                and len(re.findall(r"\( \S+ \S+ \)", routed[name][0])) > 1]
    if unrouted:
        sys.exit(f"ERROR: {len(unrouted)} nets have no wires in the routed layout, {unrouted[0]} first")

    spliced = 0
    out = open(args.output, "w")
    section = False
    entry = []
    for line in open(args.patched):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            section = True
        elif stripped == "END NETS":
            section = False
        if section and (stripped.startswith("- ") or entry):
            entry.append(line)
            if stripped.endswith(";"):
                name = plain(entry[0].split()[1])
                if name in escaped:
                    out.writelines(routed[name])
                    spliced += 1
                else:
                    out.writelines(entry)
                entry = []
            continue
        out.write(line)
    out.close()
    if spliced != len(escaped):
        sys.exit(f"ERROR: {spliced} of {len(escaped)} nets were found in the patched layout")
    print(f"{spliced} routed nets spliced into {args.output}")

    # layers of the spliced wiring: wire segments and vias by layer
    wires, vias = {}, {}
    for name in escaped:
        text = " ".join(line.strip() for line in routed[name])
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            words = segment.split()
            via = re.search(r"\b(VIA\w+)", segment)
            if len(re.findall(r"\([^)]*\)", segment)) >= 2 or "RECT" in segment:
                wires[words[0]] = wires.get(words[0], 0) + 1
            if via:
                vias[via.group(1)] = vias.get(via.group(1), 0) + 1
    print("wire segments: " + ", ".join(f"{layer} {count}" for layer, count in sorted(wires.items())))
    print("vias: " + ", ".join(f"{via} {count}" for via, count in sorted(vias.items())))


if __name__ == "__main__":
    main()
