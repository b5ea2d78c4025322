#!/usr/bin/env python3
"""Usage: flow/outline.py BUILD_DIR GROWTH

Prints the outline that holds the synthesized cells at GROWTH times their area, the taps
and the macros at 54% utilization, 1.6 wide to tall, on the column's grid."""
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.54
ASPECT = 1.6
ROW_STEP = 2.16
COLUMN_STEP = 0.432

build = Path(sys.argv[1])
growth = float(sys.argv[2])

synth_total = float(re.search(r"^area ([\d.]+)", (build / "synth" / "area.rpt").read_text(), re.M)[1])
synth_macros = sum(float(area) for area in re.findall(r"^\s+\d+\s+([\d.]+)\s+fakeram\S*$",
                                                      (build / "synth" / "cells.rpt").read_text(), re.M))
synth_cells = synth_total - synth_macros

usage = (build / "place" / "cell_usage.rpt").read_text()
placed = {name: float(area) for name, area in re.findall(r"^  (Macro|Tap cell|Total)\s+\d+\s+([\d.]+)$", usage, re.M)}
macros = placed["Macro"]
taps = placed["Tap cell"]
placed_cells = placed["Total"] - macros - taps

core = (synth_cells * growth + taps + macros) / UTILIZATION
height = math.ceil(math.sqrt(core / ASPECT) / ROW_STEP - 1e-6) * ROW_STEP
width = math.ceil(ASPECT * height / COLUMN_STEP - 1e-6) * COLUMN_STEP
print(f"synthesized cells {synth_cells:.0f} um2, placed cells {placed_cells:.0f} um2 "
      f"(growth {placed_cells / synth_cells:.3f} so far), taps {taps:.0f} um2, macros {macros:.0f} um2")
print(f"growth {growth}: core {core:.0f} um2, outline {width:.3f} x {height:.2f} um "
      f"({width * height:.0f} um2, DIE_WIDTH={width:.3f} DIE_HEIGHT={height:.2f})")
