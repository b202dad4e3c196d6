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
for path in gds_files.split():  # noqa: F821
    layout.read(path)

# PARTITION LAYOUT
# The partition's GDS holds its own copies of the kit's cells and SRAMs,
# which the top already has, and via cells whose names the top may also use.
# Kit cells are taken by name from the top. Every other cell of the partition is copied
# under its own name, renamed where the top already holds a different cell.
kit_cells = set()
for path in gds_files.split():  # noqa: F821
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())

for path in block_gds.split():  # noqa: F821
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None or not target.is_empty():
        raise RuntimeError(f"the top has no empty cell {block_top.name} for {path}")
    mapping = {}
    for index in block.each_cell_bottom_up():
        source = block.cell(index)
        if source.name in kit_cells and layout.cell(source.name) is not None:
            mapping[index] = layout.cell(source.name).cell_index()
            continue
        if index == block_top.cell_index():
            copy = target
        else:
            name = source.name
            if layout.cell(name) is not None:
                name = f"{block_top.name}_{name}"
            copy = layout.create_cell(name)
        for layer in block.layer_indexes():
            shapes = source.shapes(layer)
            if not shapes.is_empty():
                copy.shapes(layout.layer(block.get_info(layer))).insert(shapes)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            copy.insert(array)
        mapping[index] = copy.cell_index()

# KLayout ends with 0 on SystemExit, so a fault is raised as an error.
missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, first {sorted(missing)[0]}")

# Only the design and what it instantiates stay.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_file)  # noqa: F821
