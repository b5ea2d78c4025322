"""Writes the bump array of the sign-off configuration as voltage sources for the grid drop.

Run as: python3 flow/column/bumps.py CONFIG.toml DESIGN.def VOLTS OUT_DIR

Each bump must lie on an M9 wire of its own net in the DEF, or the script fails.
"""
import pathlib
import re
import sys
import tomllib

config, design, volts, out_dir = sys.argv[1:]
sources = tomllib.load(open(config, "rb"))["power"]["sources"]
text = open(design).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

# M9 WIRES
# A special wire is a path of points with a width; a star repeats the previous value.
def wires(net):
    start = special.index(f"\n    - {net} ")
    end = special.find("\n    - ", start + 1)
    boxes = []
    for match in re.finditer(r"M9 (\d+) \+ SHAPE \w+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", special[start:end]):
        width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / 2
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        if x1 == x2:
            boxes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        else:
            boxes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return [tuple(value / units for value in box) for box in boxes]

out = pathlib.Path(out_dir)
out.mkdir(parents=True, exist_ok=True)
failed = False
for net, bumps in sources.items():
    boxes = wires(net)
    level = float(volts) if net == "VDD" else 0.0
    lines = []
    for layer, x, y in bumps:
        if layer != "M9" or not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes):
            print(f"FAIL bump {net} {layer} {x} {y}: on no M9 wire of {net}")
            failed = True
        lines.append(f"{x}, {y}, 1.6, {level}")
    (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
    print(f"bumps {net}: {len(bumps)} on {len(boxes)} M9 wires")
sys.exit(1 if failed else 0)
