import pya

# Arguments come from klayout -rd NAME=VALUE.
layout_options = pya.LoadLayoutOptions()
lefdef = layout_options.lefdef_config
lefdef.map_file = layer_map  # noqa: F821
lefdef.lef_files = lef_files.split()  # noqa: F821
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, layout_options)  # noqa: F821
top = layout.top_cell()

# CELL LAYOUTS
# The DEF reader leaves each library cell empty, and the kit's layout of the
# same name fills it.
for path in gds_files.split():  # noqa: F821
    layout.read(path)

# KLayout ends with 0 on SystemExit, so a fault is raised as an error.
missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, first {sorted(missing)[0]}")

# Only the design and what it instantiates stay.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_file)  # noqa: F821
