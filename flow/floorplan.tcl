# =============================================================================
# floorplan.tcl
# Outline, SRAM placement, pins, tracks and taps
# =============================================================================

source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design tagcache
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }

# =============================================================================
# Outline
# =============================================================================

# The core holds the synthesized cells, with every flop at its scan size,
# and the SRAMs at 52% and is 2.2 times
# as wide as it is high. With 11 sites (0.054 um) for each row (0.27 um) the
# ratio is exact.
set utilization  0.52
set aspect       2.2
set row_height   0.27
set site_width   0.054

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Every flop is counted at the size of its SDFH scan twin, which replaces it
# before placement.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
  }
}

# Data SRAM row: four slices, each [MY][channel][R0][MY][channel][R0], with
# the pairs' backs abutted. A slice gap of at least 3 um stays at both ends.
set data_width   16.72
set data_height  84.0
set channel      12.0
set slice_width  [expr {4 * $data_width + 2 * $channel}]
set least_gap    3.0

set core_area   [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set least_width [expr {4 * $slice_width + 5 * $least_gap}]
set core_height [expr {max($core_height, $least_width / $aspect)}]
set sized_rows  [expr {int(ceil($core_height / $row_height))}]

# The outline was frozen at RTL freeze on the 662 rows that the netlist of
# that commit needed. A netlist that would now need more rows stops here,
# because it no longer fits the frozen die at 52%.
set rows        662
if {$sized_rows > $rows} {
  error "floorplan: the netlist needs $sized_rows rows at 52%, the frozen outline has $rows"
}
set sites       [expr {11 * $rows}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Margins keep the die at 2.2:1 too: 44 sites each side, 4 rows top and bottom.
set margin_x [expr {44 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set figures [open [stage_report floorplan.rpt] w]
foreach {name value} [list cell_area_um2 $cell_area scan_area_um2 $scan_area macro_area_um2 $macro_area \
    sized_rows $sized_rows core_width_um $core_width core_height_um $core_height die_width_um $die_width die_height_um $die_height] {
  puts $figures [format "%-16s %.3f" $name $value]
}
close $figures

# =============================================================================
# Tracks
# =============================================================================

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# =============================================================================
# Bands
# =============================================================================

# The south band holds the slices' compare and modify logic and the tracker's
# pair buffers, two thirds of the placed cell area, so it takes 66% of the
# height that the data SRAM row leaves. Both bands then fill to about 45%.
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set middle_x [expr {$die_width / 2}]

set south_height [expr {0.66 * ($core_height - $data_height)}]
set row_y0 [expr {$core_y0 + round($south_height / $row_height) * $row_height}]

# =============================================================================
# Data SRAMs
# =============================================================================

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set data_srams [find_macros fakeram_256x128 {^u_slice_[0-3][./]u_data_[0-3][./]u_ram$}]
if {[llength $data_srams] != 16} {
  error "floorplan: found [llength $data_srams] data SRAMs, expected 16"
}

set slice_gap [expr {($core_width - 4 * $slice_width) / 5}]
set data_orient {MY R0 MY R0}
set data_offset [list 0 [expr {$data_width + $channel}] \
                        [expr {2 * $data_width + $channel}] \
                        [expr {3 * $data_width + 2 * $channel}]]
set slice_x {}

foreach inst $data_srams {
  regexp {u_slice_([0-3])[./]u_data_([0-3])} [$inst getName] -> slice bank
  set x0 [expr {$core_x0 + $slice_gap + $slice * ($slice_width + $slice_gap)}]
  dict set slice_x $slice [list $x0 [expr {$x0 + $slice_width}]]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$x0 + [lindex $data_offset $bank]}] $row_y0] \
    -orientation [lindex $data_orient $bank]
}

# Rows under 14 um beside a macro get no tap, so the row band, channels and
# end gaps included, holds no rows and is blocked for placement. The band is
# taken from where the SRAMs landed, since place_macro puts them on the M4
# track grid, a few nanometres off the row grid.
set band_y0 [um $core_y1]
set band_y1 [um $core_y0]
foreach inst $data_srams {
  set box [$inst getBBox]
  set band_y0 [expr {min($band_y0, [$box yMin])}]
  set band_y1 [expr {max($band_y1, [$box yMax])}]
}
set cut_y0 $band_y1
set cut_y1 $band_y0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_y1 && [$box yMax] > $band_y0} {
    set cut_y0 [expr {min($cut_y0, [$box yMin])}]
    set cut_y1 [expr {max($cut_y1, [$box yMax])}]
    odb::dbRow_destroy $row
  }
}
set blockage [odb::dbBlockage_create $block [um $core_x0] $cut_y0 [um $core_x1] $cut_y1]
set row_y1 [expr {double($cut_y1) / $dbu}]

# =============================================================================
# Block-tag SRAMs
# =============================================================================

# Banks b and b^1 are read together, so each side of a 20 um middle, which
# keeps the front-end pipeline, holds one such pair as [MY][channel][R0]. All
# 140 signal pins of fakeram7_128x64 lie on one 21.6 um edge, and both pin
# edges of a pair face the shared channel, where the wires leave north and
# south. The pairs stand eight rows (2.16 um) above the data row, which gives
# the channels their south exit and the router a way to rd_out[0] at the
# bottom corner.
set btag_srams [find_macros fakeram7_128x64 {^u_lookup[./]u_btag_[0-3][./]u_ram$}]
if {[llength $btag_srams] != 4} {
  error "floorplan: found [llength $btag_srams] block-tag SRAMs, expected 4"
}

set btag_width   16.72
set btag_middle  20.0
set btag_y0      [expr {$row_y1 + 8 * $row_height}]
set btag_x [list \
  [expr {$middle_x - $btag_middle / 2 - 2 * $btag_width - $channel}] \
  [expr {$middle_x - $btag_middle / 2 - $btag_width}] \
  [expr {$middle_x + $btag_middle / 2}] \
  [expr {$middle_x + $btag_middle / 2 + $btag_width + $channel}]]
set btag_orient {MY R0 MY R0}

foreach inst $btag_srams {
  regexp {u_btag_([0-3])} [$inst getName] -> bank
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $btag_x $bank] $btag_y0] \
    -orientation [lindex $btag_orient $bank]
}

# The channels are under 14 um, so their rows would get no taps. Each is a
# placement blockage between the two macros' pin edges, taken from where the
# macros landed, and tapcell below drops the row pieces left in it.
foreach {west east} $btag_srams {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  create_blockage -region [list \
    [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double([$east_box yMax]) / $dbu}]]
}

foreach inst [concat $data_srams $btag_srams] {
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Taps
# =============================================================================

# Row pieces under 14 um beside a macro get no taps, so tapcell drops those
# in the channels and at the ends of the SRAMs' halo rows.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 0.54 -row_min_width 14

# =============================================================================
# Routing layers
# =============================================================================

# M1 is left to cell pins and rails.
set_routing_layers -signal M2-M7 -clock M2-M7

# A third of the M7 tracks is kept for the top's mesh links: one stripe in
# each of about 20 equal columns across the die, a third of the column wide,
# on whole M7 tracks (0.064 um).
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch 0.064
set columns [expr {round($die_width / 19.2)}]
set column_width [expr {$die_width / $columns}]
set stripe_width [expr {round($column_width / 3 / $m7_pitch) * $m7_pitch}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {round(($column + 1.0 / 3) * $column_width / $m7_pitch) * $m7_pitch}]
  odb::dbObstruction_create $block $m7 [um $x] 0 [um [expr {$x + $stripe_width}]] [um $die_height]
}

# =============================================================================
# Pins
# =============================================================================

proc ports_like {patterns} {
  set names {}
  foreach term [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

set die_top $die_height

# North: front end across the middle, clk and rst_n at its centre.
place_pin -pin_name clk   -layer M5 -location [list [expr {$middle_x - 0.48}] $die_top] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle_x + 0.48}] $die_top] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_like {req_* rsp_*}] \
  -region top:[expr {$middle_x - 60}]-[expr {$middle_x + 60}]

# South: each slice's quarter of the fill and drain data over that slice,
# link control at the middle.
for {set slice 0} {$slice < 4} {incr slice} {
  set quarter {}
  for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
    lappend quarter "fill_data\[$bit\]" "drain_data\[$bit\]"
  }
  lassign [dict get $slice_x $slice] x0 x1
  set_io_pin_constraint -pin_names $quarter -region bottom:$x0-$x1
}
set link_ports [ports_like {fetch_* fill_valid fill_tag* fill_half fill_credit drain_valid drain_addr* drain_credit dram_*}]
set_io_pin_constraint -pin_names $link_ports -region bottom:[expr {$middle_x - 40}]-[expr {$middle_x + 40}]

# West: APB along the north band, which draws the CSR to the north-west,
# and scan along the south band.
set apb_ports [ports_like {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}]
set_io_pin_constraint -pin_names $apb_ports -region left:[expr {$row_y1}]-[expr {$core_y1}]
set_io_pin_constraint -pin_names [ports_like {scan_*}] -region left:[expr {$core_y0}]-[expr {$row_y0}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# =============================================================================
# Save
# =============================================================================

report_design_area
write_db $::env(FLOW_OUT)
