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

# The grid and the reserved M7 stripes would hide the cells.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} \
  $::env(FLOW_IMAGE)
