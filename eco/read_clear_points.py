#!/usr/bin/env python3
"""Find where the read-and-clear enters the frozen top, and write its patch.

A counter's flops take their next state through two nets of the frozen top
that carry the counter's write select and its hold select, each with the core
reset. The nets are found by the function that they carry, on random flop
states biased towards counter writes. A clear turns both off, so every flop of
the counter takes 0, and the clear's increment is added at the D pins of the
low bits that can take one. A flop whose next state does not fall to 0 with
both nets off gets a multiplexer at its D pin instead.

Two flops of the response, bit 40 of the response register and bit 8 of the
output word, take a gate at their D pins that clears a 40-bit counter's bit 40
on a read. The patch module is written as SystemVerilog around the
hand-written decode, together with the map of its ports onto pins of the
frozen top.
"""

import argparse
import glob
import os
import random
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_functions as nf  # noqa: E402

PIPES = 8
FRAME_KINDS = (0, 1, 2, 6, 7)
BYTE_KINDS = (3, 4, 5)
LENGTH_BITS = 14

# ports of the decode, by the flops or D pins they connect to
DECODE_INPUTS = {
    "core_reset_q_n": ("u_reset.core_reset_n", "QN"),
    "malformed_q_n": ("u_config.malformed", "QN"),
    "in_valid_q_n": ("u_config.in_valid", "QN"),
    "in_ready_q_n": ("u_config.in_ready", "QN"),
    "in_last_q_n": ("u_config.in_last", "QN"),
    "held_valid_q_n": ("u_config.held_valid", "QN"),
    "held_last_q_n": ("u_config.held_last", "QN"),
    "top_read_first_q_n": ("u_config.top_read_first", "QN"),
    "return_valid_q_n": ("u_ring.return_valid", "QN"),
    "return_kind_q_n": ("u_ring.return_kind", "QN"),
    "return_error_q_n": ("u_ring.return_error", "QN"),
    "cfg_out_valid_q_n": ("u_config.cfg_out_valid", "QN"),
    "malformed_d": ("u_config.malformed", "D"),
    "top_read_first_d": ("u_config.top_read_first", "D"),
    "words_left_high_d": ("u_config.words_left[1]", "D"),
    "cfg_out_last_d": ("u_config.cfg_out_last", "D"),
    "response_data_wrap_d": ("u_config.response_data[40]", "D"),
    "cfg_out_data_wrap_d": ("u_config.cfg_out_data[8]", "D"),
}
DECODE_PORTS = ("cfg_out_ready",)
DECODE_VECTORS = {
    "state_q_n": ("u_config.state", 1, 0),
    "word_count_q_n": ("u_config.word_count", 1, 0),
    "words_left_q_n": ("u_config.words_left", 1, 0),
    "in_data_q_n": ("u_config.in_data", 31, 22),
    "held_data_q_n": ("u_config.held_data", 31, 22),
    "header_q_n": ("u_config.header", 31, 22),
    "index_q_n": ("u_config.header", 15, 0),
    "count_frame_q_n": ("u_counters.count_frame", 3 * PIPES - 1, 0),
    "count_length_q_n": ("u_counters.count_length", LENGTH_BITS * PIPES - 1, 0),
    "count_dropped_q_n": ("u_counters.count_dropped", PIPES - 1, 0),
    "count_error_q_n": ("u_counters.count_error", PIPES - 1, 0),
}
DECODE_OUTPUTS = {
    "malformed_next": "u_config.malformed",
    "top_read_first_next": "u_config.top_read_first",
    "words_left_high_next": "u_config.words_left[1]",
    "cfg_out_last_next": "u_config.cfg_out_last",
    "response_data_wrap_next": "u_config.response_data[40]",
    "cfg_out_data_wrap_next": "u_config.cfg_out_data[8]",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def counter_prefix(index):
    return f"u_counters.g_pipe[{index // 8}].g_counter[{index % 8}]."


def increment_width(index):
    return LENGTH_BITS if index % 8 in BYTE_KINDS else 1


class Frozen:
    def __init__(self, netlist, libraries, seed):
        self.netlist = nf.Netlist(netlist)
        self.functions = nf.read_functions(libraries)
        self.flops = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if self.netlist.is_flop(cell):
                self.flops[name.split("$")[0]] = name
        self.seed = seed
        self.random = random.Random(seed)
        self.forced = self.biased_requests()
        self.values = self.netlist.simulate(self.functions, seed=seed, forced=self.forced)

    def flop(self, name):
        if name not in self.flops:
            fail(f"no flop {name} in the frozen netlist")
        return self.flops[name]

    def pin_net(self, name, pin):
        return self.netlist.instances[self.flop(name)][1][pin]

    def biased_requests(self):
        """Flop words for the request decode, with counter writes frequent."""
        patterns = [self.request() for _ in range(nf.PATTERNS)]
        forced = {}

        def word(field):
            value = 0
            for position, pattern in enumerate(patterns):
                value |= (field(pattern) & 1) << position
            return (~value) & nf.MASK

        for bit in list(range(22, 32)) + list(range(16)):
            forced[self.pin_net(f"u_config.header[{bit}]", "QN")] = word(lambda p, b=bit: p["header"] >> b)
        for bit in range(2):
            forced[self.pin_net(f"u_config.state[{bit}]", "QN")] = word(lambda p, b=bit: p["state"] >> b)
        forced[self.pin_net("u_config.malformed", "QN")] = word(lambda p: p["malformed"])
        forced[self.pin_net("u_reset.core_reset_n", "QN")] = word(lambda p: p["reset_n"])
        return forced

    def request(self):
        header = self.random.getrandbits(32)
        if self.random.random() < 0.7:
            header = (header & ~(3 << 30)) | (1 << 30)
        if self.random.random() < 0.8:
            header = (header & ~(0xF << 26)) | (8 << 26)
        if self.random.random() < 0.8:
            header = (header & ~(0xF << 22)) | (1 << 22)
        if self.random.random() < 0.8:
            header &= ~(0x3FF << 6)
        state = 1 if self.random.random() < 0.6 else self.random.getrandbits(2)
        return {"header": header, "state": state,
                "malformed": int(self.random.random() >= 0.8),
                "reset_n": int(self.random.random() < 0.5)}

    def clearing(self, index):
        """Flop words of the clear cycle of one counter, with long carries in it."""
        forced = {}

        def put(name, value):
            forced[self.pin_net(name, "QN")] = (~value) & nf.MASK

        header = (2 << 30) | (8 << 26) | (1 << 22) | index
        for bit in list(range(22, 32)) + list(range(16)):
            put(f"u_config.header[{bit}]", nf.MASK if (header >> bit) & 1 else 0)
        put("u_config.top_read_first", nf.MASK)
        put("u_reset.core_reset_n", self.words(lambda: int(self.random.random() < 0.9)))
        prefix = counter_prefix(index)
        for part, width in (("low", 24), ("high", 24)):
            runs = [self.run_of_ones(width) for _ in range(nf.PATTERNS)]
            for bit in range(width):
                name = f"{prefix}{part}[{bit}]"
                if name in self.flops:
                    put(name, sum(((run >> bit) & 1) << position for position, run in enumerate(runs)))
        return forced

    def run_of_ones(self, width):
        if self.random.random() < 0.5:
            return self.random.getrandbits(width)
        ones = (1 << self.random.randint(0, width)) - 1
        return ones << self.random.randint(0, 2) if self.random.random() < 0.3 else ones

    def words(self, draw):
        return sum(draw() << position for position in range(nf.PATTERNS))

    def register(self, name):
        return (~self.values[self.pin_net(name, "QN")]) & nf.MASK


def equal(words, value):
    result = nf.MASK
    for bit, word in enumerate(words):
        result &= word if (value >> bit) & 1 else (~word) & nf.MASK
    return result


class Reached:
    """Flops that an instance's outputs reach through logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, name):
        if name in self.memo:
            return self.memo[name]
        if self.netlist.is_flop(self.netlist.instances[name][0]):
            self.memo[name] = {name}
            return self.memo[name]
        found = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell, pins = self.netlist.instances[current]
            if current != name and self.netlist.is_flop(cell):
                found.add(current)
                continue
            for pin, net in pins.items():
                if pin in nf.OUTPUT_PINS:
                    stack.extend(load for load, _ in self.netlist.loads.get(net, []))
        self.memo[name] = found
        return found


def find_points(frozen):
    netlist = frozen.netlist
    reached = Reached(netlist)
    reset_n = frozen.register("u_reset.core_reset_n")
    state = [frozen.register(f"u_config.state[{bit}]") for bit in range(2)]
    header = {bit: frozen.register(f"u_config.header[{bit}]") for bit in list(range(22, 32)) + list(range(16))}
    write = (equal(state, 1) & (~frozen.register("u_config.malformed") & nf.MASK)
             & equal([header[bit] for bit in range(26, 30)], 8)
             & equal([header[bit] for bit in range(30, 32)], 1)
             & equal([header[bit] for bit in range(22, 26)], 1)
             & equal([header[bit] for bit in range(6, 16)], 0))
    if bin(write).count("1") < nf.PATTERNS // 8:
        fail("too few counter writes among the random flop states")

    by_word = defaultdict(list)
    for net, word in frozen.values.items():
        by_word[word].append(net)

    # endpoints: flop D pins, block pins and ports
    endpoints = {}
    for name, (cell, pins) in netlist.instances.items():
        if netlist.is_flop(cell):
            if "D" in pins:
                endpoints[f"{name}/D"] = pins["D"]
        elif cell not in frozen.functions:
            for net in netlist.block_inputs(name):
                endpoints[f"{name}/{net}"] = net
    for net in netlist.outputs:
        endpoints[f"port {net}"] = net

    points = []
    for index in range(8 * PIPES):
        selected = write & equal([header[bit] for bit in range(6)], index)
        roots = []
        for kind, word in (("write", reset_n & selected), ("hold", reset_n & ~selected & nf.MASK)):
            nets = by_word.get(word, [])
            own = [net for net in nets if not is_copy(netlist, net, nets)]
            if not own:
                fail(f"counter {index}: no net carries its {kind} select")
            roots += own

        # A select net can also feed another counter's decode, where the layout's
        # repair shared logic between them. Such loads stay on the frozen net,
        # so they see its value while this counter's loads see the patch.
        prefix = counter_prefix(index)
        kept = {}
        for net in roots:
            for load, pin in netlist.loads.get(net, []):
                if any(not flop.startswith(prefix) for flop in reached.of(load)):
                    kept[(load, pin)] = net
        forced = dict(frozen.forced, **{net: 0 for net in roots})
        pin_forced = {key: frozen.values[net] for key, net in kept.items()}
        values = netlist.simulate(frozen.functions, seed=frozen.seed, forced=forced, pin_forced=pin_forced)
        changed = [pin for pin, net in endpoints.items() if values[net] != frozen.values[net]]
        stray = [pin for pin in changed if not pin.startswith(prefix)]
        if stray:
            fail(f"counter {index}: its select nets also reach {stray[:3]}")

        # both nets off, as in the cycle of a clear of this counter
        clearing = frozen.clearing(index)
        if kept:
            unpatched = netlist.simulate(frozen.functions, seed=frozen.seed, forced=clearing)
            pin_forced = {key: unpatched[net] for key, net in kept.items()}
        forced = dict(clearing, **{net: 0 for net in roots})
        values = netlist.simulate(frozen.functions, seed=frozen.seed, forced=forced, pin_forced=pin_forced)
        flops = sorted(name for name in frozen.flops if name.startswith(prefix))
        added = []
        muxed = []
        for name in flops:
            bit = int(name.split("[")[-1].rstrip("]")) if ".low[" in name else None
            settles = values[frozen.pin_net(name, "D")] == 0
            if not settles:
                muxed.append((name, bit))
            elif bit is not None and bit < increment_width(index):
                added.append((name, bit))
        points.append({"index": index, "roots": roots, "kept": set(kept), "added": added, "muxed": muxed})
    return points


def is_copy(netlist, net, family):
    """A buffer copy of another net of the same function."""
    source = netlist.driver.get(net)
    if not source or source[0] == "assign":
        return False
    cell, pins = netlist.instances[source[0]]
    return cell.startswith(("BUF", "HB")) and pins.get("A") in family


def write_patch(frozen, points, patch, table):
    netlist = frozen.netlist
    roots = [(point["index"], net) for point in points for net in point["roots"]]
    added = [(point["index"], name, bit) for point in points for name, bit in point["added"]]
    muxed = [(point["index"], name, bit) for point in points for name, bit in point["muxed"]]

    lines = [
        "// written by eco/read_clear_points.py from the frozen top's netlist",
        "module policer_top_read_clear_patch",
        "  import policer_pkg::*;",
        "(",
    ]
    ports = []
    for name in list(DECODE_INPUTS) + list(DECODE_PORTS):
        ports.append(f"  input  logic {name}")
    for name, (_, high, low) in DECODE_VECTORS.items():
        ports.append(f"  input  logic [{high}:{low}] {name}")
    for name in DECODE_OUTPUTS:
        ports.append(f"  output logic {name}")
    ports += [
        f"  input  logic [{len(roots) - 1}:0] select_d",
        f"  output logic [{len(roots) - 1}:0] select_next",
        f"  input  logic [{len(added) - 1}:0] low_d",
        f"  output logic [{len(added) - 1}:0] low_next",
    ]
    if muxed:
        ports += [f"  input  logic [{len(muxed) - 1}:0] other_d",
                  f"  output logic [{len(muxed) - 1}:0] other_next"]
    lines.append(",\n".join(ports))
    lines += [
        ");",
        "",
        "  logic [8*PIPES-1:0]       clear;",
        "  logic [8*PIPES-1:0]       clear_outside_reset;",
        "  logic [8*PIPES-1:0][23:0] increment;",
        "",
        "  policer_top_read_clear_decode u_decode (",
    ]
    names = list(DECODE_INPUTS) + list(DECODE_PORTS) + list(DECODE_VECTORS) + list(DECODE_OUTPUTS)
    lines.append(",\n".join(f"    .{name} ({name})" for name in names) + ",")
    lines += [
        "    .clear (clear),",
        "    .clear_outside_reset (clear_outside_reset),",
        "    .increment (increment)",
        "  );",
        "",
    ]
    for position, (index, _) in enumerate(roots):
        lines.append(f"  assign select_next[{position}] = select_d[{position}] && !clear[{index}];")
    for position, (index, _, bit) in enumerate(added):
        lines.append(f"  assign low_next[{position}] = low_d[{position}]"
                     f" || (clear_outside_reset[{index}] && increment[{index}][{bit}]);")
    for position, (index, _, bit) in enumerate(muxed):
        value = f"increment[{index}][{bit}]" if bit is not None else "1'b0"
        lines.append(f"  assign other_next[{position}] = clear_outside_reset[{index}] ? {value} : other_d[{position}];")
    lines += ["", "endmodule", ""]
    with open(patch, "w") as output:
        output.write("\n".join(lines))

    rows = []
    for name, (flop, pin) in DECODE_INPUTS.items():
        rows.append((name, "in", frozen.flop(flop), pin))
    for name, (flop, high, low) in DECODE_VECTORS.items():
        for bit in range(low, high + 1):
            rows.append((f"{name}[{bit}]", "in", frozen.flop(f"{flop}[{bit}]"), "QN"))
    for name, flop in DECODE_OUTPUTS.items():
        rows.append((name, "out", frozen.flop(flop), "D"))
    for name in DECODE_PORTS:
        if not netlist.loads.get(name):
            fail(f"port {name} drives nothing in the frozen netlist")
        load, load_pin = sorted(netlist.loads[name])[0]
        rows.append((name, "in", load, load_pin))
    kept = set().union(*(point["kept"] for point in points))
    for position, (_, net) in enumerate(roots):
        driver, pin = netlist.driver[net]
        rows.append((f"select_d[{position}]", "in", driver, pin))
        for load, load_pin in netlist.loads.get(net, []):
            if (load, load_pin) not in kept:
                rows.append((f"select_next[{position}]", "out", load, load_pin))
    for group, entries in (("low", added), ("other", muxed)):
        for position, (_, name, _) in enumerate(entries):
            rows.append((f"{group}_d[{position}]", "in", frozen.flop(name), "D"))
            rows.append((f"{group}_next[{position}]", "out", frozen.flop(name), "D"))
    with open(table, "w") as output:
        output.writelines("\t".join(row) + "\n" for row in rows)
    return len(roots), len(added), len(muxed), len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="netlist of the frozen top")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, any corner")
    parser.add_argument("--patch", required=True, help="patch module to write")
    parser.add_argument("--map", required=True, help="map of its ports to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    libraries = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not libraries:
        fail("no Liberty files")
    frozen = Frozen(args.frozen, libraries, args.seed)
    points = find_points(frozen)
    roots, added, muxed, rows = write_patch(frozen, points, args.patch, args.map)
    print(f"{roots} select nets of 64 counters, {added} low bits take the increment, "
          f"{muxed} flops take a multiplexer; {rows} map lines")


if __name__ == "__main__":
    main()
