#!/usr/bin/env python3
"""Copy a routed netlist with one input pin of a cell behind a chain of buffers."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("output")
    parser.add_argument("--buffers", type=int, default=40)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = re.escape(args.instance)
    if not args.instance[0].isalpha() or not re.fullmatch(r"\w+", args.instance):
        name = r"\\" + name + " "
    instance = re.compile(r"(\s" + name + r"\s*\([^;]*?\." + re.escape(args.pin) + r"\()([^)]+)(\))", re.S)
    found = instance.search(text)
    if not found:
        sys.exit(f"no instance {args.instance} with a pin {args.pin} in {args.netlist}")
    source = found.group(2).strip()

    nets = [f"late_pin_{index}" for index in range(1, args.buffers + 1)]
    text = text[: found.start(2)] + nets[-1] + text[found.end(2):]
    lines = [f" wire {net};" for net in nets]
    previous = source
    for index, net in enumerate(nets, start=1):
        lines.append(f" {args.cell} late_pin_buffer_{index} (.A({previous}), .Y({net}));")
        previous = net
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]

    open(args.output, "w").write(text)
    print(f"{args.instance}/{args.pin} now from {source} through {args.buffers} {args.cell}")


if __name__ == "__main__":
    main()
