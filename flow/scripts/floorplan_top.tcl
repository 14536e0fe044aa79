source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_verilog synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# AREAS
set cell_area [scan_cell_area]
set region_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]

set lane [$db findMaster lpm_lane]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set engine [$db findMaster lpm_engine]
set engine_width [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]

# OUTLINE
# Partitions are placed on a 0.432 um by 2.16 um grid, which keeps their pins on the top's tracks.
# The engine and the pin channel on its west side set the width, and the lane rows must fit within it.
# The top's logic takes two full-width strips, one between the engine and each lane row, sized for the region's
# utilization. The pin channel carries the engine's nets to the strips and holds no logic.
set channel $::env(CHANNEL_WIDTH)
set margin $::env(CORE_MARGIN)
set pin_channel $::env(ENGINE_PIN_CHANNEL)
set core_width [snap [expr {$engine_width + $pin_channel}] 0.432]
set row_width [expr {2 * $lane_width + $channel}]
if {$row_width > $core_width} {
  error [format "lane row of %.3f um is wider than the band's %.3f um" $row_width $core_width]
}
# The partitions' keep-outs take two halos from each strip.
set halo $::env(MACRO_HALO)
set strips [expr {$region_area / $core_width + 4 * $halo}]
# Rounded to the nearest 2.16 um. Rounded up, the strips took 30.24 um and left the region at 46.9% after placement.
set strips [expr {max(round($strips / 2.16) * 2.16, 2 * $::env(LOGIC_MIN_HEIGHT))}]
# The south strip takes the update port, the ring node and the counters that both of them reach, so it gets the
# larger share of the rows.
set south_strip [expr {round($strips * $::env(SOUTH_STRIP_SHARE) / 2.16) * 2.16}]
set band_height [expr {$engine_height + $strips}]
set core_height [expr {2 * $lane_height + $band_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [snap [expr {$core_height + 2 * $margin}] 2.16]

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

# PARTITIONS
# Lanes 0 and 1 form the north row and lanes 2 and 3 the south row, mirrored so that their pipe ports face the die edge.
# Each row is centred on the core with one plain channel between its lanes.
set north_y [snap_down [expr {$core_y1 - $lane_height}] 2.16]
set west_x [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] 0.432]
set east_x [snap [expr {$west_x + $lane_width + $channel}] 0.432]
place_macro -macro_name u_lane0 -location "$west_x $north_y" -orientation R0 -exact
place_macro -macro_name u_lane1 -location "$east_x $north_y" -orientation R0 -exact
place_macro -macro_name u_lane2 -location "$west_x $core_y0" -orientation MX -exact
place_macro -macro_name u_lane3 -location "$east_x $core_y0" -orientation MX -exact

# The engine closes the band's east end, so its west pins face the pin channel.
set band_y0 [expr {$core_y0 + $lane_height}]
set band_y1 $north_y
set engine_x [snap_down [expr {$core_x1 - $engine_width}] 0.432]
set engine_y [expr {$band_y0 + $south_strip}]
place_macro -macro_name u_engine -location "$engine_x $engine_y" -orientation R0 -exact

foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_engine} {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

set lane_gap [expr {$east_x - $west_x - $lane_width}]
if {$lane_gap > $::env(MAX_CHANNEL_WIDTH)} {
  error [format "channel of %.2f um between lanes exceeds %.2f um" $lane_gap $::env(MAX_CHANNEL_WIDTH)]
}
set region [expr {($core_x1 - $core_x0) * ($band_y1 - $band_y0 - $engine_height - 4 * $halo)}]
puts [format "Outline: die %.3f x %.3f um (%.2f:1), core %.3f x %.3f um" $die_width $die_height \
  [expr {$die_height / $die_width}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "Band %.2f um high, engine pin channel %.2f um, strips %.2f um south and %.2f um north, channel %.2f um between lanes" \
  [expr {$band_y1 - $band_y0}] [expr {$engine_x - $core_x0}] $south_strip [expr {$strips - $south_strip}] $lane_gap]
puts [format "Top cell area %.1f um2 with scan flops, region less keep-outs %.1f um2, utilization %.1f%%" \
  $cell_area $region [expr {100.0 * $cell_area / $region}]]

# KEEP-OUTS, CHANNELS AND TAPS
# Soft blockages keep logic out of the channels and still let repair place its buffers there.
cut_rows -halo_width_x $halo -halo_width_y $halo
if {$engine_x > $core_x0} {
  create_blockage -region "$core_x0 $engine_y $engine_x [expr {$engine_y + $engine_height}]" -soft
}
foreach {y0 y1} [list $north_y $core_y1 $core_y0 $band_y0] {
  foreach {x0 x1} [list $core_x0 $west_x [expr {$west_x + $lane_width}] $east_x [expr {$east_x + $lane_width}] $core_x1] {
    if {$x1 > $x0} {
      create_blockage -region "$x0 $y0 $x1 $y1" -soft
    }
  }
}
# The ends of the pin channel are where the engine's nets and the nets between the strips turn into the strips.
# A level that states MOUTH_KEEPOUT (width past the engine's west edge and height, in um) keeps logic out of
# those corners of both strips as well.
if {[info exists ::env(MOUTH_KEEPOUT)]} {
  lassign $::env(MOUTH_KEEPOUT) past height
  set mouth_x [expr {$engine_x + $past}]
  set north_mouth [expr {$engine_y + $engine_height}]
  create_blockage -region "$core_x0 $north_mouth $mouth_x [expr {$north_mouth + $height}]" -soft
  create_blockage -region "$core_x0 [expr {$engine_y - $height}] $mouth_x $engine_y" -soft
}
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# PIPE PINS
# Each lane's pipe ports leave the die straight above or below its own pins, on the same layer.
set die [$block getDieArea]
foreach index {0 1 2 3} {
  set inst [$block findInst u_lane$index]
  set edge_y [expr {$index < 2 ? [microns [$die yMax]] : [microns [$die yMin]]}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match lk_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name lk$index[string range $pin 2 end] -layer $::env(PIN_LAYER_VERTICAL) \
      -location "$x $edge_y" -pin_size {0.024 0.240} -force_to_die_boundary
  }
}

# EDGE PINS
# West pins stand beside the strips only, since the pin channel beside the engine is full with the engine's nets.
# The update port, clocks, resets and the ring's input face the south strip, whose east end takes the ring's
# output, so the counters that the update sequencer writes and the ring node reads sit in one strip. With the ring
# beside the north strip, the read path to the counters crossed between the strips 126 times through the pin
# channel's north end (T18). Each scan chain's ports face the strip next to its partition, since a lane's chain
# output drove the die's far end unbuffered (T21: -24.2 ps from lane 3 to scan_out[7]). The north lanes' chains are
# bits 3 to 0, and the top's own chains go with the south strip.
set north_scan [port_order {^scan_(in|out)\[[0-3]\]$}]
set south_west [concat [port_order {^upd_}] [port_order {^(clk|rst_n|ring_clk|ring_rst_n)$}] [port_order {^ring_in_}] \
  [port_order {^scan_en$}] [port_order {^scan_(in|out)\[([4-9]|1[01])\]$}]]
spread_pins [lreverse $south_west] left $band_y0 $engine_y
spread_pins [lreverse $north_scan] left [expr {$engine_y + $engine_height}] $band_y1
spread_pins [lreverse [port_order {^ring_out_}]] right $band_y0 $engine_y

check_pins

# UNBUFFERED PIPE NETS
# A pipe port lies straight over its lane pin. A port buffer would take the net off into the channels and back
# over the lanes, where only M7 crosses, so these nets are marked to keep port buffering and repair off them.
foreach bterm [$block getBTerms] {
  if {[string match lk* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# WRITE
write_db floorplan.odb
