# GDS merge of a routed DEF

import sys

import pya


def note(text):
    print(f"flow: {text}", flush=True)


def fail(text):
    print(f"gds_merge: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# Take the platform's technology, but name every LEF by its full path
# The technology file lists its LEF relative to the DEF's folder, which would
# lose every via without an error when the DEF lies elsewhere.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# Take each cell's layout from the kit's GDS
cell_layouts = []
for path in gds_files.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

# Read the DEF
merged = pya.Layout()
merged.dbu = technology.dbu
merged.read(def_file, options)
top = merged.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")
note(f"read {def_file}")

# Refuse cells without a layout
empty = []
for index in top.called_cells():
    cell = merged.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

# Write the top cell and what it calls
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_all_layers()
save.clear_cells()
save.select_cell(top.cell_index())
merged.write(gds_file, save)
note(f"wrote {gds_file} with {len(top.called_cells())} cells")
