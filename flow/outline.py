#!/usr/bin/env python3
"""Core and die from the synthesized area: 53% utilization, 1.5:1, long side east-west."""
import argparse
import math

from synth_cells import read_counts, summary

UTILIZATION = 0.53
ASPECT = 1.5
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
# About 20 um on each side, on the site grid (42 x 0.48) and the row grid (6 x 3.78)
MARGIN_X = 20.16
MARGIN_Y = 22.68

parser = argparse.ArgumentParser()
parser.add_argument("stat")
args = parser.parse_args()

figures = summary(read_counts(args.stat))
area = figures["logic_area"] + figures["scan_area"] + figures["macro_area"]
width = math.sqrt(area / UTILIZATION * ASPECT)
width = round(width / SITE_WIDTH) * SITE_WIDTH
height = round(width / ASPECT / ROW_HEIGHT) * ROW_HEIGHT

core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
die = (0, 0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
core_text = " ".join(f"{value:.2f}" for value in core)
die_text = " ".join(f"{value:.2f}" for value in die)
print(f"CORE_AREA='{core_text}'")
print(f"DIE_AREA='{die_text}'")
