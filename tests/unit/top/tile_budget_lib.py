#!/usr/bin/env python3
"""Tile budget Liberty model"""

import re
import sys

# tile boundary budgets at SS (ps)
OUTPUT_PS = 250
SETUP_PS = 1000 - 705

# tile outline (um)
AREA_UM2 = 94 * 63


def ports(path):
    header = open(path).read().split(");", 1)[0]
    found = re.findall(r"\b(input|output)\s+wire\s*(?:\[(\d+):0\])?\s*(\w+)", header)
    if not found:
        sys.exit(f"tile_budget_lib: no ports found in {path}")
    return [(direction, int(msb) + 1 if msb else 1, name) for direction, msb, name in found]


def scalar(group, value):
    return f"{group} (scalar) {{ values (\"{value}\"); }}"


def timing(direction):
    if direction == "input":
        return ("timing () { related_pin : \"core_clk\"; timing_type : setup_rising; "
                f"{scalar('rise_constraint', SETUP_PS)} {scalar('fall_constraint', SETUP_PS)} }}")
    return ("timing () { related_pin : \"core_clk\"; timing_type : rising_edge; "
            f"{scalar('cell_rise', OUTPUT_PS)} {scalar('cell_fall', OUTPUT_PS)} "
            f"{scalar('rise_transition', 20)} {scalar('fall_transition', 20)} }}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tile_budget_lib.py TILE_RTL OUT_LIB")
    tile_ports = ports(sys.argv[1])
    widths = sorted({width for _, width, _ in tile_ports if width > 1})
    lines = [
        "library (ewu_tile_budget) {",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1nW\";",
        "  capacitive_load_unit (1, ff);",
        "  nom_process : 1;",
        "  nom_temperature : 100;",
        "  nom_voltage : 0.63;",
    ]
    for width in widths:
        lines.append(f"  type (bus{width}) {{ base_type : array; data_type : bit; bit_width : {width}; "
                     f"bit_from : {width - 1}; bit_to : 0; downto : true; }}")
    lines.append("  cell (ewu_tile) {")
    lines.append(f"    area : {AREA_UM2};")
    for direction, width, name in tile_ports:
        if name == "core_clk":
            lines.append("    pin (core_clk) { direction : input; clock : true; capacitance : 1; }")
            continue
        kind = f"bus ({name}) {{ bus_type : bus{width};" if width > 1 else f"pin ({name}) {{"
        load = " capacitance : 1;" if direction == "input" else ""
        lines.append(f"    {kind} direction : {direction};{load} {timing(direction)} }}")
    lines += ["  }", "}"]
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"tile_budget_lib: {len(tile_ports)} ports written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
