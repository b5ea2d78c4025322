# Run as: klayout -zz -r flow/gds.py -rd design=DEF -rd out=GDS -rd lefs="LEF ..." -rd gds="GDS ..."
#   -rd empty="PATTERN ..." -rd tech=LYT
# A failure is raised, because KLayout exits with 0 on sys.exit.
import fnmatch
import pya

lef_files = lefs.split()
library_files = gds.split()
empty_allowed = empty.split() if "empty" in globals() else []

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology's LEF paths count from the DEF's folder, so the LEFs are given here with
# their full paths instead. Macros come in as empty cells that the libraries fill below.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"gds: the DEF gives {len(top)} top cells")
top = top[0]

# CELL LAYOUTS
# Vias are drawn by the reader. Each other cell that the DEF places takes its layout from the first library that has it. A cell
# found in no library stops the merge unless its name is listed as allowed to stay empty.
libraries = []
for path in library_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

missing = []
filled = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if not cell.is_ghost_cell():
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    if source is None:
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    filled += 1

if missing:
    raise RuntimeError("gds: no layout for " + " ".join(sorted(missing)))

# The library and structure headers get a fixed time in place of the time of writing, so that
# the same layout always gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: {filled} cells filled, written to {out}")
