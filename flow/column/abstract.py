"""Copies the partition's LEF abstract for the column.

Run as: python3 flow/column/abstract.py IN.lef OUT.lef LAYER...

The blockage on the given layers is left out, and every other blockage is clipped to the
outline, so that wires can reach the pins on the south and north edges.
"""
import sys

source, target, *layers = sys.argv[1:]
lines = open(source).read().splitlines()
size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
width, height = float(size[1]), float(size[3])

# OBSTRUCTIONS
# Inside OBS, a LAYER line starts a group of shapes that runs to the next LAYER or END.
kept = []
in_obs = False
dropping = False
dropped = clipped = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
        dropping = False
    elif in_obs and words[:1] == ["LAYER"]:
        dropping = words[1] in layers
    if in_obs and words[:1] == ["RECT"]:
        if dropping:
            dropped += 1
            continue
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        box = (max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height))
        if box != (x1, y1, x2, y2):
            clipped += 1
            indent = line[: len(line) - len(line.lstrip())]
            line = indent + "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"
    kept.append(line)

if not dropped:
    sys.exit(f"abstract: no blockage on {' '.join(layers)} in {source}")
open(target, "w").write("\n".join(kept) + "\n")
print(f"abstract: {dropped} blockage shapes on {' '.join(layers)} left out, {clipped} clipped to the outline")
