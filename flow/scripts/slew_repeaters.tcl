# SLEW REPEATERS
# A net still over the threshold after the slew patch has a wire whose own resistance sets the slew. On T24 these
# were nets between the strips that cross through the engine's west pin channel on M3 or M5 for about 100 um.
# Each gets a BUFx12f at the middle of its global route, where that point lies on the top's rows, so that the
# wire is cut in two. Timing is read with the incremental route open, as in the slew patch, because a query after
# a cell edit with none open stopped on EST-0104 (inconsistent parasitics state).
proc route_midpoint {net} {
  set boxes {}
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    lappend boxes [list $box $length]
    incr total $length
  }
  set left [expr {$total / 2}]
  foreach entry $boxes {
    lassign $entry box length
    incr left -$length
    if {$left <= 0} {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# A point where a cell can stand: on a row and not over a partition
proc on_rows {x y} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

global_route -start_incremental
detailed_placement

set_max_transition $slew_threshold [current_design]
set repeater_nets {}
foreach name [slew_misses] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [$net getName] in $repeater_nets} {
    continue
  }
  lappend repeater_nets [$net getName]
}
set_max_transition $slew_limit [current_design]

set repeaters 0
foreach net_name $repeater_nets {
  set point [route_midpoint [$block findNet $net_name]]
  if {$point eq {}} {
    puts "Slew repeaters: $net_name has no global route, left alone"
    continue
  }
  if {![on_rows {*}$point]} {
    puts "Slew repeaters: $net_name has the middle of its route off the rows, left alone"
    continue
  }
  set location [lmap value $point {ord::dbu_to_microns $value}]
  insert_buffer -buffer_cell $slew_buffer -net [get_nets $net_name] -location $location \
    -buffer_name slew_repeater_ -net_name slew_half_
  incr repeaters
  puts "Slew repeaters: $slew_buffer at $location on $net_name"
}

detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_slew_repeaters.rpt
estimate_parasitics -global_routing
puts "Slew repeaters: $repeaters added of [llength $repeater_nets] nets"
