"""Copies the partition's LEF abstract for the column.

Run as: python3 flow/column/abstract.py IN.lef OUT.lef LAYER...

The blockage on the given layers is left out. Every other blockage is clipped to the
outline and opened around the pins on the south and north edges, so that wires can reach
them and the pins of abutted neighbours can be joined.
"""
import sys

source, target, *layers = sys.argv[1:]
lines = open(source).read().splitlines()
size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
width, height = float(size[1]), float(size[3])
margin = 0.1


def rect(words):
    return tuple(float(word) for word in words[1:5])


def subtract(box, hole):
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    pieces = [(x1, y1, x2, max(y1, hy1)), (x1, min(y2, hy2), x2, y2),
              (x1, max(y1, hy1), max(x1, hx1), min(y2, hy2)), (min(x2, hx2), max(y1, hy1), x2, min(y2, hy2))]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


# EDGE PINS
holes = {}
layer = None
in_pin = False
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        in_pin = True
    elif words[:1] == ["END"] and in_pin and len(words) > 1:
        in_pin = False
    elif in_pin and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_pin and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = rect(words)
        if y1 <= 0.0 or y2 >= height:
            holes.setdefault(layer, []).append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))

# OBSTRUCTIONS
# Inside OBS, a LAYER line starts a group of shapes that runs to the next LAYER or END.
kept = []
in_obs = False
layer = None
dropped = clipped = opened = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    if not (in_obs and words[:1] == ["RECT"]):
        if not (in_obs and words[:1] == ["LAYER"] and layer in layers):
            kept.append(line)
        continue
    if layer in layers:
        dropped += 1
        continue
    x1, y1, x2, y2 = rect(words)
    box = (max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height))
    clipped += box != (x1, y1, x2, y2)
    pieces = [box]
    for hole in holes.get(layer, []):
        pieces = [piece for whole in pieces for piece in subtract(whole, hole)]
    opened += len(pieces) > 1
    indent = line[: len(line) - len(line.lstrip())]
    kept += [indent + "RECT  " + " ".join(f"{value:g}" for value in piece) + " ;" for piece in pieces]

if not dropped:
    sys.exit(f"abstract: no blockage on {' '.join(layers)} in {source}")
open(target, "w").write("\n".join(kept) + "\n")
edge_pins = sum(len(found) for found in holes.values())
print(f"abstract: {dropped} blockage shapes on {' '.join(layers)} left out, {clipped} clipped to the outline, "
      f"{opened} opened around {edge_pins} edge pins")
