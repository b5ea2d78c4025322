# Run as: klayout -zz -r flow/patch_picture.py -rd gds=GDS -rd design=DEF -rd added="NAME ..."
#   -rd marked="NAME ..." [-rd nets="NAME ..."] -rd window="X0 Y0 X1 Y1" -rd out=PNG
# Names are shell patterns, matched with the DEF's escapes taken out. Added cells are outlined in red and marked cells in blue, over the cell
# boundaries and M1 of the window (in um). The wires of the named nets are drawn in orange.
import fnmatch
import re
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()


class Pattern:
    def __init__(self, text):
        self.text = text

    def fullmatch(self, name):
        return fnmatch.fnmatchcase(name.replace("\\", ""), self.text)


def patterns(text):
    return [Pattern(name) for name in text.split()]


# CELLS FROM THE DEF
# The DEF is in nanometres; each cell's box is its GDS cell's box at the placed corner.
groups = {"added": (patterns(added), layout.layer(990, 0), 0xff0000),
          "marked": (patterns(marked), layout.layer(991, 0), 0x0000ff)}
counts = dict.fromkeys(groups, 0)
placed = re.compile(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
for line in open(design):
    match = placed.match(line)
    if not match:
        continue
    for group, (names, layer, _) in groups.items():
        if any(name.fullmatch(match.group(1)) for name in names):
            box = layout.cell(match.group(2)).bbox()
            corner = pya.Point(round(int(match.group(3)) * 0.001 / layout.dbu), round(int(match.group(4)) * 0.001 / layout.dbu))
            top.shapes(layer).insert(pya.Box(corner, corner + pya.Vector(box.width(), box.height())))
            counts[group] += 1
if counts["added"] == 0:
    raise RuntimeError("patch picture: no added cell found in the DEF")

# WIRES OF THE NAMED NETS
# Each routed segment of a named net is drawn as a path 60 nm wide.
wire_layer = layout.layer(992, 0)
wire_names = patterns(globals().get("nets", ""))
drawn = 0
if wire_names:
    text = open(design).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or not any(name.fullmatch(match.group(1)) for name in wire_names):
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) > 1:
                path = pya.Path([pya.Point(round(px * 0.001 / layout.dbu), round(py * 0.001 / layout.dbu))
                                 for px, py in points], round(0.06 / layout.dbu))
                top.shapes(wire_layer).insert(path)
                drawn += 1
    if drawn == 0:
        raise RuntimeError("patch picture: no wire of the named nets found in the DEF")

# VIEW
shown = {(100, 0): 0x808080, (19, 0): 0x60c060, (992, 0): 0xff9900, (990, 0): 0xff0000, (991, 0): 0x0000ff}
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.clear_layers()
for (number, datatype), color in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 1 if number < 990 else 0
    properties.width = 1 if number < 990 else 3
    view.insert_layer(view.end_layers(), properties)
left, bottom, right, upper = map(float, window.split())
view.zoom_box(pya.DBox(left, bottom, right, upper))
view.save_image(out, 1200, round(1200 * (upper - bottom) / (right - left)))
print(f"patch picture: {counts['added']} added and {counts['marked']} marked cells, {drawn} wire segments, written to {out}")
