#!/usr/bin/env python3
"""Copy a routed netlist with the enable of one clock gate behind a chain of buffers."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("gate", help="instance name of the clock gate")
    parser.add_argument("output")
    parser.add_argument("--buffers", type=int, default=40)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instance = re.compile(r"(\\" + re.escape(args.gate) + r" +\([^;]*?\.ENA\()([^)]+)(\))", re.S)
    found = instance.search(text)
    if not found:
        sys.exit(f"no clock gate {args.gate} with an ENA pin in {args.netlist}")
    source = found.group(2).strip()

    nets = [f"late_enable_{index}" for index in range(1, args.buffers + 1)]
    text = text[: found.start(2)] + nets[-1] + text[found.end(2) :]

    lines = [f" wire {net};" for net in nets]
    previous = source
    for index, net in enumerate(nets, start=1):
        lines.append(f" {args.cell} late_enable_buffer_{index} (.A({previous}), .Y({net}));")
        previous = net
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]

    open(args.output, "w").write(text)
    print(f"{args.gate}/ENA now from {source} through {args.buffers} {args.cell}")


if __name__ == "__main__":
    main()
