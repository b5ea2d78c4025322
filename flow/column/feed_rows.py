import pathlib
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: feed_rows.py DESIGN.def ROWS_PER_INSTANCE VOLTS OUT_DIR")
design, rows_per_instance, volts, out_dir = sys.argv[1:]
rows_per_instance = int(rows_per_instance)
text = open(design).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
die_height = die[3] - die[1]

# INSTANCE ROWS
# Rows are spread evenly over each instance, half a row pitch from its edges.
places = sorted(int(y) for y in re.findall(r"- u_carrier_\d+ \S+ \+ \w+ \( \d+ (\d+) \)", text))
if len(places) < 2:
    sys.exit("FAIL fewer than two instances found in the DEF")
height = places[1] - places[0]
rows = [place + height * (2 * row + 1) // (2 * rows_per_instance)
        for place in places for row in range(rows_per_instance)]

# FULL-HEIGHT M9 STRAPS
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

def straps(net):
    start = special.index(f"\n    - {net} ")
    end = special.find("\n    - ", start + 1)
    found = {}
    for match in re.finditer(r"M9 (\d+) \+ SHAPE \w+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", special[start:end]):
        width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 == x2 and abs(int(y2) - int(y1)) >= die_height * 0.9:
            found[int(x1)] = int(width)
    return sorted(found.items())

def microns(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")

# FEED POINTS
out = pathlib.Path(out_dir)
out.mkdir(parents=True, exist_ok=True)
for net in ("VDD", "VSS"):
    centres = straps(net)
    if not centres:
        sys.exit(f"FAIL no full-height M9 strap of {net} in the DEF")
    level = volts if net == "VDD" else "0.0"
    lines = [f"{microns(x)}, {microns(y)}, {microns(width)}, {level}" for y in rows for x, width in centres]
    (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
    print(f"feed {net}: {len(centres)} straps x {len(rows)} rows = {len(lines)} points")
