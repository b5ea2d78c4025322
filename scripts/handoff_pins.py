#!/usr/bin/env python3
"""Usage: scripts/handoff_pins.py PIN_FILE DEF OUT"""
import re
import shutil
import sys
from pathlib import Path

pin_file, def_file, out = (Path(arg) for arg in sys.argv[1:4])


def fail(message):
    print(f"FAIL pins: {message}")
    sys.exit(1)


# PLAN
# One line places a port or a bus, bit by bit from the first offset, as the floorplan reads it.
planned = {}
lines = pin_file.read_text().splitlines()
if not lines or lines[0] != "side,layer,pins,first_um,step_um":
    fail(f"{pin_file}: unexpected header")
for line in lines[1:]:
    if not line:
        continue
    fields = line.split(",")
    if len(fields) != 5:
        fail(f"{pin_file}: unparsed line: {line}")
    side, layer, bus, first, step = fields
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", bus)
    names = [f"{match[1]}[{bit}]" for bit in range(int(match[2]), int(match[3]) + 1)] if match else [bus]
    for index, name in enumerate(names):
        planned[name] = (side, layer, round(float(first) + index * float(step), 3))

# FINAL DEF
text = def_file.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not units or not die or not section:
    fail(f"{def_file}: no units, die area or PINS section")
scale = int(units[1])
width, height = int(die[1]), int(die[2])
placed = {}
entries = re.split(r"^\s*- ", section[2], flags=re.M)[1:]
if len(entries) != int(section[1]):
    fail(f"{def_file}: {len(entries)} pins, the section announces {section[1]}")
for entry in entries:
    name = entry.split()[0]
    if "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", entry)
    if not shape:
        fail(f"{def_file}: unparsed pin {name}")
    layer = shape[1]
    left, bottom, right, top, x, y = (int(value) for value in shape.groups()[1:])
    if x + left == 0:
        side, offset = "west", y
    elif x + right == width:
        side, offset = "east", y
    elif y + bottom == 0:
        side, offset = "south", x
    elif y + top == height:
        side, offset = "north", x
    else:
        fail(f"{def_file}: pin {name} is on no edge")
    placed[name] = (side, layer, round(offset / scale, 3))

# COMPARISON
differences = sorted(f"{name} {placed.get(name, 'missing')} planned {planned.get(name, 'nothing')}"
                     for name in set(planned) | set(placed) if planned.get(name) != placed.get(name))
if not differences:
    shutil.copyfile(pin_file, out)
    print(f"PASS pins: all {len(placed)} signal ports of {def_file} lie at the side, layer and offset of {pin_file}, which is handed off")
    sys.exit(0)

# Written port by port in the pin file's format when the layout has left the plan.
order = {"west": 0, "east": 1, "south": 2, "north": 3}
rows = sorted(placed.items(), key=lambda item: (order[item[1][0]], item[1][2], item[0]))
out.write_text("side,layer,pins,first_um,step_um\n" + "".join(f"{side},{layer},{name},{offset:.3f},0\n" for name, (side, layer, offset) in rows))
count = f"{len(differences)} port{'s differ' if len(differences) > 1 else ' differs'}"
print(f"NOTE pins: {count} from {pin_file}, so the pin order is written from {def_file}: {'; '.join(differences[:3])}")
