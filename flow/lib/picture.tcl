set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set build build/$block
source flow/$block/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build/$stage.def

# PLACEMENT VIEW
# Supply wires hide the cells, so they are left out of the picture.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -width 2400 $build/$stage.png
