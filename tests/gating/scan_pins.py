#!/usr/bin/env python3
"""Write the SRAM clock pins of a routed slice with their gates, for the scan testbench to include."""

import argparse


def pins(children):
    for bank in range(children // 128):
        yield f"u_memory.g_child_bank[{bank}].u_state", "u_read_gate", "rclk", True
        yield f"u_memory.g_child_bank[{bank}].u_state", "u_write_gate", "wclk", True
        yield f"u_memory.g_child_bank[{bank}].u_config", "u_gate", "clk", True
    for bank in range(2):
        yield f"u_memory.g_parent_bank[{bank}].u_state", "u_read_gate", "rclk", True
        yield f"u_memory.g_parent_bank[{bank}].u_state", "u_write_gate", "wclk", True
        yield f"u_memory.g_parent_bank[{bank}].u_config", "u_gate", "clk", True
    # the map's read gates open on descriptors and map reads alone, not in the sweep
    if children > 512:
        for copy in ("u_lookup", "u_copy"):
            yield f"u_parent_map.g_sram.{copy}", "u_read_gate", "rclk", False
            yield f"u_parent_map.g_sram.{copy}", "u_write_gate", "wclk", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("children", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    table = list(pins(args.children))
    names = ",\n".join(f'    "{path.split(".", 1)[1]}/{port}"' for path, _, port, _ in table)
    sweep = "".join("1" if opens else "0" for *_, opens in reversed(table))
    lines = [
        f"// written by scan_pins.py for {args.children} children",
        f"localparam int PINS = {len(table)};",
        "localparam string PIN_NAMES[PINS] = '{",
        names,
        "  };",
        f"localparam logic [PINS-1:0] SWEEP_PINS = {len(table)}'b{sweep};",
        f"localparam int SWEEP_COUNT = {sweep.count('1')};",
        "",
        "logic [PINS-1:0] enable;",
        "logic [PINS-1:0] pin;",
        "",
    ]
    for index, (path, gate, port, _) in enumerate(table):
        lines.append(f"assign enable[{index}] = dut.dut.\\{path}.{gate}.u_gate .ENA;")
        lines.append(f"assign pin[{index}] = dut.dut.\\{path}.u_macro .{port};")
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
