#!/usr/bin/env python3
"""Logic cells and area of the synthesized netlist, buffers and ties aside."""
import os
import re
import sys

LIBERTY = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LEF = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{}.lef")
NOT_LOGIC = re.compile(r"sg13g2_(buf_\d+|tiehi|tielo)$")


def read_counts(stat_path):
    counts = {}
    for line in open(stat_path):
        match = re.match(r"\s+(\d+)\s+\S+\s+((sg13g2_|RM_IHPSG13_)\S+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if not counts:
        sys.exit(f"{stat_path}: no cell counts found")
    return counts


def cell_areas():
    areas = {}
    cell = None
    for line in open(LIBERTY):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def macro_area(name):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(SRAM_LEF.format(name)).read())
    return float(size.group(1)) * float(size.group(2))


def summary(counts):
    areas = cell_areas()
    logic = {cell: count for cell, count in counts.items() if cell.startswith("sg13g2_") and not NOT_LOGIC.match(cell)}
    flops = sum(count for cell, count in logic.items() if re.match(r"sg13g2_s?df", cell))
    return {
        "logic_cells": sum(logic.values()),
        "logic_area": sum(count * areas[cell] for cell, count in logic.items()),
        "flops": flops,
        "buffers": sum(count for cell, count in counts.items() if cell.startswith("sg13g2_buf_")),
        "macros": sum(count for cell, count in counts.items() if cell.startswith("RM_")),
        "macro_area": sum(count * macro_area(cell) for cell, count in counts.items() if cell.startswith("RM_")),
        "scan_area": flops * (areas["sg13g2_sdfrbpq_1"] - areas["sg13g2_dfrbpq_1"]),
    }


if __name__ == "__main__":
    figures = summary(read_counts(sys.argv[1]))
    print(f"logic cells {figures['logic_cells']} (buffers {figures['buffers']} and ties aside), "
          f"{figures['flops']} flops, {figures['macros']} macros")
    print(f"logic area {figures['logic_area']:.0f} um2, scan replacement {figures['scan_area']:.0f} um2, "
          f"macros {figures['macro_area']:.0f} um2")
