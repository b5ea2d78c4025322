# Run as: klayout -zz -r flow/grade_picture.py -rd gds=GDS -rd design=DEF -rd lefs="LEF ..."
#   -rd added="NAME ..." -rd out=PNG
# The whole block, with its SRAMs in grey, its SLVT cells in red and the cells that a stage
# added (names in ADDED, * allowed) in blue. The SRAMs have no layout, so their size comes
# from their LEF.
import re
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
added_names = [re.compile(name.replace("*", ".*")) for name in added.split()]
sizes = {}
for lef in lefs.split():
    for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[macro] = (round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# CELLS FROM THE DEF
# The DEF is in nanometres; each cell's box is its GDS cell's box at the placed corner.
layers = {"sram": layout.layer(992, 0), "slvt": layout.layer(990, 0), "added": layout.layer(991, 0)}
counts = dict.fromkeys(layers, 0)
placed = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
for line in open(design):
    match = placed.match(line)
    if not match:
        continue
    name, master = match.group(1), match.group(2)
    if master.startswith("fakeram"):
        group = "sram"
    elif any(pattern.fullmatch(name) for pattern in added_names):
        group = "added"
    elif master.endswith("_SL") and not master.startswith("FILLER"):
        group = "slvt"
    else:
        continue
    if master in sizes:
        width, height = sizes[master]
    else:
        cell = layout.cell(master)
        if cell is None or cell.bbox().empty():
            continue
        width, height = cell.bbox().width(), cell.bbox().height()
    if match.group(5) in ("W", "E", "FW", "FE"):
        width, height = height, width
    corner = pya.Point(round(int(match.group(3)) * 0.001 / layout.dbu), round(int(match.group(4)) * 0.001 / layout.dbu))
    top.shapes(layers[group]).insert(pya.Box(corner, corner + pya.Vector(width, height)))
    counts[group] += 1
if counts["slvt"] == 0:
    raise RuntimeError("grade picture: no SLVT cell found in the DEF")

# VIEW
shown = {(992, 0): 0xa0a0a0, (990, 0): 0xff0000, (991, 0): 0x0000ff}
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
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
box = top.dbbox()
view.zoom_box(box)
view.save_image(out, 1400, round(1400 * box.height() / box.width()))
print(f"grade picture: {counts['slvt']} SLVT, {counts['added']} added cells and {counts['sram']} SRAMs, written to {out}")
