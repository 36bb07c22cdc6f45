#!/usr/bin/env python3
"""Base copies and verdicts of the metal-only stage's bad-input cases."""

import argparse
import re
import subprocess
import sys

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def copy_base(args):
    lines = open(args.base).readlines()
    units = 1000
    placed = {}
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = COMPONENT.match(line)
        if match:
            name, master, x, y = match.groups()
            placed[plain(name)] = (master, int(x) / units, int(y) / units)
    sizes = macro_sizes(args.lef or [])

    def box(name):
        master, x, y = placed[name]
        if master not in sizes:
            sys.exit(f"ERROR: no LEF size for {master} of {name}")
        width, height = sizes[master]
        return x, y, x + width, y + height

    spares = sorted(name for name in placed if SPARE.match(name))
    if not spares:
        sys.exit(f"ERROR: {args.base} has no spare cells")
    if args.one_each:
        # every spare flop stays, and the first logic spare of each type by name
        kept = {}
        for name in spares:
            kind = SPARE.match(name).group(2)
            if kind != "flop":
                kept.setdefault(placed[name][0], name)
        dropped = {name for name in spares if SPARE.match(name).group(2) != "flop"} - set(kept.values())
    else:
        # every spare whose centre lies within the radius of a mapped cell's outline
        anchors = []
        for number, line in enumerate(open(args.clear_around), 1):
            if not line.strip() or line.startswith("#"):
                continue
            instance = re.sub(r"\\([\[\]])", r"\1", line.rstrip("\n").split("\t")[2].strip())
            if instance not in placed:
                sys.exit(f"ERROR: {args.clear_around}:{number}: the base has no instance {instance}")
            anchors.append(box(instance))
        dropped = set()
        for name in spares:
            left, bottom, right, top = box(name)
            x, y = (left + right) / 2, (bottom + top) / 2
            for low_x, low_y, high_x, high_y in anchors:
                if max(low_x - x, 0, x - high_x) + max(low_y - y, 0, y - high_y) <= args.radius_um:
                    dropped.add(name)
                    break
    if not dropped:
        sys.exit("ERROR: no spare was taken out of the copy")

    with open(args.output, "w") as out:
        for line in lines:
            match = COMPONENT.match(line)
            if match and plain(match.group(1)) in dropped:
                continue
            if line.startswith("COMPONENTS "):
                line = f"COMPONENTS {int(line.split()[1]) - len(dropped)} ;\n"
            out.write(line)
    print(f"{len(dropped)} of {len(spares)} spares taken out of {args.output}")


def run_case(args):
    started = True
    with open(args.log, "w") as log:
        try:
            status = subprocess.run(args.command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"cannot run {args.command[0]}: {error}\n")
            started, status = False, 127
    text = open(args.log).read()
    last = text.strip().splitlines()[-1] if text.strip() else "no output"
    try:
        written = open(args.output).read().strip() != ""
    except OSError:
        written = False

    if args.stop:
        found = next((line for line in text.splitlines() if re.search(args.stop, line)), None)
        passed = started and status != 0 and found is not None and not written
        detail = f"exit {status}, " + (found if found else f"not the expected stop: {last}")
        if written:
            detail += ", edits written"
    else:
        rows = None
        try:
            with open(args.table) as table:
                column = table.readline().rstrip("\n").split("\t").index("base_um")
                rows = [(fields[0], None if fields[column] == "-" else float(fields[column]))
                        for fields in (line.rstrip("\n").split("\t") for line in table if line.strip())]
        except (OSError, ValueError, IndexError) as error:
            last = f"table not read: {error}"
        distances = [distance for _, distance in rows or [] if distance is not None]
        beyond = [name for name, distance in rows or [] if distance is not None and distance > args.limit_um]
        passed = status == 0 and written and bool(distances) and not beyond
        if status != 0 or not distances:
            detail = f"exit {status}, {last}"
        else:
            detail = (f"exit {status}, {len(rows)} patch cells mapped, farthest base pin "
                      f"{max(distances):.1f} um of {args.limit_um:g} um")
            if beyond:
                detail += f", beyond the limit: {', '.join(beyond)}"
    print(f"{'PASS' if passed else 'FAIL'} {args.name}: {detail}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="step", required=True)

    copy = commands.add_parser("copy")
    copy.add_argument("base")
    copy.add_argument("-o", "--output", required=True)
    copy.add_argument("--lef", action="append")
    choice = copy.add_mutually_exclusive_group(required=True)
    choice.add_argument("--one-each", action="store_true")
    choice.add_argument("--clear-around", metavar="MAP")
    copy.add_argument("--radius-um", type=float)

    case = commands.add_parser("run")
    case.add_argument("name")
    case.add_argument("--log", required=True)
    case.add_argument("--table", required=True)
    case.add_argument("--output", required=True)
    case.add_argument("--limit-um", type=float, required=True)
    case.add_argument("--stop", help="message that the stage must stop with")

    # the command to run follows a lone --
    words = sys.argv[1:]
    command = words[words.index("--") + 1:] if "--" in words else []
    args = parser.parse_args(words[:words.index("--")] if "--" in words else words)
    if args.step == "run" and not command:
        parser.error("run needs the command to run after --")
    args.command = command
    if args.step == "copy":
        if args.clear_around and (args.radius_um is None or not args.lef):
            parser.error("--clear-around needs --radius-um and --lef")
        copy_base(args)
    else:
        run_case(args)


if __name__ == "__main__":
    main()
