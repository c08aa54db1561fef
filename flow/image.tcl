# =============================================================================
# image.tcl
# Picture of a layout from its DEF
# =============================================================================

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Routing blockages and the grid would hide the cells.
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible true

save_image -width 1600 $::env(FLOW_IMAGE)
