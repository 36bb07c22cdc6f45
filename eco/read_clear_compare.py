#!/usr/bin/env python3
"""Compare the next state of every flop of two netlists of the top on random states.

The golden netlist is the patched RTL synthesized again. The candidate is the
patched layout's netlist, or the frozen netlist with the patch spliced in as
the map says. Flops pair by name, and both netlists see the same flop values,
ports and block outputs, with the request decode biased towards read-and-clears
so that every counter is cleared in some states. This is a quick screen before
and after layout; the proof is the sign-off equivalence check.
"""

import argparse
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_functions as nf  # noqa: E402


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def flops_of(netlist):
    return {name.split("$")[0]: name for name, (cell, _) in netlist.instances.items() if netlist.is_flop(cell)}


def biased_values(names, rng):
    """Random flop values, with request headers and clears frequent."""
    values = {name: rng.getrandbits(nf.PATTERNS) for name in names}

    def column(stem, low, high, draw):
        words = [draw() for _ in range(nf.PATTERNS)]
        for bit in range(low, high + 1):
            name = f"{stem}[{bit}]"
            if name in values:
                values[name] = sum(((word >> (bit - low)) & 1) << position for position, word in enumerate(words))

    def header():
        word = rng.getrandbits(32)
        opcode = rng.choices((0, 1, 2, 3), weights=(3, 3, 4, 1))[0]
        word = (word & ~(3 << 30)) | (opcode << 30)
        if rng.random() < 0.8:
            word = (word & ~(0xF << 26)) | (8 << 26)
        if rng.random() < 0.8:
            word = (word & ~(0xF << 22)) | ((1 if rng.random() < 0.8 else 0) << 22)
        if rng.random() < 0.8:
            word &= ~(0x3FF << 6)
        return word

    def read_clear_word():
        word = rng.getrandbits(32)
        if rng.random() < 0.6:
            word = (word & ~(0x3FF << 22)) | (0b1010000001 << 22)
        return word

    # counters at their wrap, with a carry pending
    for index in range(64):
        stem = f"u_counters.g_pipe[{index // 8}].g_counter[{index % 8}]"
        wrap = sum(int(rng.random() < 0.3) << position for position in range(nf.PATTERNS))
        values[f"{stem}.carry"] = values.get(f"{stem}.carry", 0) | wrap
        for bit in range(24):
            if f"{stem}.high[{bit}]" in values:
                values[f"{stem}.high[{bit}]"] |= wrap

    column("u_config.header", 0, 31, header)
    column("u_config.in_data", 0, 31, read_clear_word)
    column("u_config.held_data", 0, 31, read_clear_word)
    for name in ("u_config.top_read_first", "u_reset.core_reset_n"):
        values[name] = sum(int(rng.random() < 0.7) << position for position in range(nf.PATTERNS))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("golden", help="netlist of the patched RTL")
    parser.add_argument("candidate", help="netlist of the patched layout, or the frozen netlist with --patch")
    parser.add_argument("--patch", help="patch netlist to splice into the candidate")
    parser.add_argument("--map", help="map of the patch ports")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seeds", type=int, default=4)
    args = parser.parse_args()

    libraries = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not libraries:
        fail("no Liberty files")
    functions = nf.read_functions(libraries)
    golden = nf.Netlist(args.golden)
    candidate = nf.Netlist(args.candidate)
    if args.patch:
        with open(args.map) as table:
            rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
        if any(len(row) != 4 for row in rows):
            fail(f"{args.map}: a line without four fields")
        candidate.splice(nf.Netlist(args.patch), rows)

    golden_flops = flops_of(golden)
    candidate_flops = flops_of(candidate)
    if set(golden_flops) != set(candidate_flops):
        only = sorted(set(golden_flops) ^ set(candidate_flops))
        fail(f"{len(only)} flops in one netlist only, the first {only[0]}")
    golden_pins = golden.block_pins(functions)
    candidate_pins = candidate.block_pins(functions)
    if set(golden_pins) != set(candidate_pins):
        fail("the blocks' pins differ between the netlists")
    inputs = sorted(golden.inputs & candidate.inputs)
    outputs = sorted(net for net in golden.outputs & candidate.outputs if not net.startswith("scan_out"))

    differ = {}
    for seed in range(1, args.seeds + 1):
        rng = random.Random(seed)
        values = biased_values(sorted(golden_flops), rng)
        shared = {key: rng.getrandbits(nf.PATTERNS) for key in sorted(golden_pins)}
        ports = {net: rng.getrandbits(nf.PATTERNS) for net in inputs}
        words = []
        for netlist, flops, pins in ((golden, golden_flops, golden_pins), (candidate, candidate_flops, candidate_pins)):
            forced = dict(ports)
            for name, instance in flops.items():
                forced[netlist.instances[instance][1]["QN"]] = (~values[name]) & nf.MASK
            for key, net in pins.items():
                if net not in netlist.driver:
                    forced[net] = shared[key]
            words.append(netlist.simulate(functions, seed=seed, forced=forced))
        for name in sorted(golden_flops):
            golden_next = words[0][golden.instances[golden_flops[name]][1]["D"]]
            candidate_next = words[1][candidate.instances[candidate_flops[name]][1]["D"]]
            if golden_next != candidate_next:
                differ[name] = differ.get(name, 0) + bin(golden_next ^ candidate_next).count("1")
        for net in outputs:
            if words[0].get(net) != words[1].get(net):
                differ[f"port {net}"] = differ.get(f"port {net}", 0) + 1

    states = args.seeds * nf.PATTERNS
    if differ:
        for name, count in sorted(differ.items())[:20]:
            print(f"differs: {name} in {count} of {states} states")
        fail(f"{len(differ)} flops or ports differ")
    print(f"PASS {len(golden_flops)} flops and {len(outputs)} outputs agree on {states} random states")


if __name__ == "__main__":
    main()
