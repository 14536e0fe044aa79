source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_verilog synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# AREAS
set cell_area [scan_cell_area]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# OUTLINE
# Utilization is cell area over the core less the SRAMs, so the core holds the SRAMs plus the cells at that density.
set halo $::env(MACRO_HALO)
set margin $::env(CORE_MARGIN)
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0) + $macro_area}]
if {[info exists ::env(DIE_OUTLINE)]} {
  set width [expr {[lindex $::env(DIE_OUTLINE) 0] - 2 * $margin}]
  set height [expr {[lindex $::env(DIE_OUTLINE) 1] - 2 * $margin}]
} else {
  set width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
  set height [expr {$width * $::env(CORE_ASPECT_RATIO)}]
}

if {$design eq "lpm_lane"} {
  # Two SRAMs stand in each column, with a keep-out between them and at both ends.
  set min_width [expr {2 * ($macro_width + $halo) + $::env(LOGIC_MIN_WIDTH)}]
  set min_height [expr {2 * $macro_height + 3 * $halo}]
} else {
  # Four facing pairs fill one row, then the west end keeps a column for the miss, fill and update logic.
  set row_width [expr {8 * $macro_width + 4 * $::env(PAIR_GAP) + 3 * $halo}]
  set min_width [expr {$row_width + $::env(LOGIC_MIN_WIDTH)}]
  set min_height [expr {$macro_height + $halo + $::env(LOGIC_MIN_HEIGHT)}]
}
if {$width < $min_width} {
  set width $min_width
  set height [expr {$core_area / $width}]
}
if {$height < $min_height} {
  set height $min_height
  set width [expr {max($min_width, $core_area / $height)}]
}

# Die sizes are kept on a 0.432 um by 2.16 um grid, so that a copy placed on that grid at the top has its pins on the top's tracks and its rows in step.
set die_width [snap [expr {$width + 2 * $margin}] 0.432]
set die_height [snap [expr {$height + 2 * $margin}] 2.16]

# A frozen outline is given whole. It must still hold the SRAMs and the cells at the target utilization.
if {[info exists ::env(DIE_OUTLINE)]} {
  lassign $::env(DIE_OUTLINE) die_width die_height
  set fixed_width [expr {$die_width - 2 * $margin}]
  set fixed_height [expr {$die_height - 2 * $margin}]
  if {$fixed_width < $min_width || $fixed_height < $min_height || $fixed_width * $fixed_height < $core_area} {
    error "outline $die_width x $die_height um is too small for a core of $core_area um2 at least $min_width x $min_height um"
  }
}
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]" \
  -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "Cell area %.1f um2 with scan flops, core less SRAMs %.1f um2, utilization %.1f%%" \
  $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

# MACROS
# The SRAM pins lie on the macro's west edge, so R0 faces them west and MY faces them east.
# Macro rows start on a 2.16 um grid from the die origin, which puts every M4 pin on a track and the macro on a row edge.
set macro_grid 2.16
if {$design eq "lpm_lane"} {
  set column_height [expr {2 * $macro_height + $halo}]
  set lower_y [snap_down [expr {$core_y0 + ($core_y1 - $core_y0 - $column_height) / 2}] $macro_grid]
  set upper_y [snap [expr {$lower_y + $macro_height + $halo}] $macro_grid]
  set east_x [snap_down [expr {$core_x1 - $macro_width}] $site_width]

  # Ways 0 and 1 on the west edge, pins facing east
  place_macro -macro_name [lindex $macros 0] -location "$core_x0 $upper_y" -orientation MY -exact
  place_macro -macro_name [lindex $macros 1] -location "$core_x0 $lower_y" -orientation MY -exact

  # Ways 2 and 3 on the east edge, pins facing west
  place_macro -macro_name [lindex $macros 2] -location "$east_x $upper_y" -orientation R0 -exact
  place_macro -macro_name [lindex $macros 3] -location "$east_x $lower_y" -orientation R0 -exact

  set logic_x0 [expr {$core_x0 + $macro_width + $halo}]
  set logic_x1 [expr {$east_x - $halo}]
} else {
  # One pair per bank with its compares between the two SRAMs, and backs facing the next pair across one keep-out.
  # The row is laid from the east edge, so the west end stays free for the miss, fill and update logic.
  set row_y [snap_down [expr {$core_y1 - $macro_height}] $macro_grid]
  set x [snap_down [expr {$core_x1 - $macro_width}] $site_width]
  foreach {bank_b bank_a} [lreverse $macros] {
    place_macro -macro_name $bank_b -location "$x $row_y" -orientation R0 -exact
    set x [snap_down [expr {$x - $::env(PAIR_GAP) - $macro_width}] $site_width]
    place_macro -macro_name $bank_a -location "$x $row_y" -orientation MY -exact
    set x [snap_down [expr {$x - $halo - $macro_width}] $site_width]
  }
}
foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# KEEP-OUTS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins are spread evenly over their stretch of edge in bus order, so the top can meet each one straight across.
if {$design eq "lpm_lane"} {
  # Pipe ports on the outer (north) edge, over the port registers
  set north [concat [port_order {^lk_req_}] [port_order {^lk_res_}]]
  spread_pins $north top $logic_x0 $logic_x1

  # Interface to the top on the inner (south) edge, which faces the engine band, with the clock in its middle
  set south [concat [port_order {^(rst_n|miss_|fill_)}] [port_order {^clk$}] [port_order {^(inv_|evt_|scan_)}]]
  spread_pins $south bottom $logic_x0 $logic_x1
} else {
  # Miss, fill and update ports at the west end, next to the top's logic
  set west [concat [port_order {^(miss_|fill_)}] [port_order {^(rst_n|clk)$}] [port_order {^(upd_|bitmap|scan_)}]]
  spread_pins [lreverse $west] left $core_y0 $core_y1
}

check_pins

# WRITE
write_db floorplan.odb
