# SLEW PATCH
# The sign-off extraction read up to 1.5 times the global route's slew on the nets that cross between the strips
# (T22: 428 ps at place1315/A against 313 ps), so every net over the limit less SLEW_PATCH_MARGIN percent is
# mended here, where the detailed route still routes all nets. A BUFx12f goes in at the driver, since the long
# nets cross the engine, where no cell can stand, and the buffer helps by driving the wire harder, not by
# splitting it. Drivers are not resized here: on T26 the first swapMaster on global-route parasitics stopped the
# stage with EST-0104 (inconsistent parasitics state), while insert_buffer keeps them consistent.
# The caller has started an incremental global route and then the detailed placer, which legalises each buffer.
set slew_limit [sta::max_slew_check_limit]
set slew_threshold [expr {$slew_limit * (1.0 - $::env(SLEW_PATCH_MARGIN) / 100.0)}]
set slew_buffer BUFx12f_ASAP7_75t_L
set_max_transition $slew_threshold [current_design]
puts [format "Slew patch: threshold %.1f ps against the %.1f ps limit" $slew_threshold $slew_limit]

proc slew_misses {} {
  set pins {}
  foreach corner {slow fast} {
    with_output_to_variable report [list report_check_types -max_slew -violators -scenes $corner]
    foreach line [split $report \n] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Misses grouped by net. Clock nets belong to the tree, and the pipe nets are kept free of buffers.
set slew_nets {}
foreach name [slew_misses] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  dict lappend slew_nets $net_name $name
}
puts "Slew patch: [dict size $slew_nets] nets over the threshold"

set buffered 0
dict for {net_name pin_names} $slew_nets {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "Slew patch: $net_name has no single driving cell pin, left alone"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[[$inst getMaster] isBlock]} {
    puts "Slew patch: $net_name is driven by the partition [$inst getName], left alone"
    continue
  }
  # A patch buffer that still misses drives a wire whose own resistance sets the slew.
  if {[string match slew_patch_* [$inst getName]]} {
    puts "Slew patch: $net_name is driven by [$inst getName] already, left alone"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set missing_loads [get_pins -quiet $pin_names -filter "direction==input"]
  set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
                     [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
  # The new net takes a prefix of its own, because a net named like an instance breaks the Verilog netlist (T24).
  if {[llength $missing_loads] == 0 || [llength $missing_loads] == [llength $loads]} {
    insert_buffer -buffer_cell $slew_buffer -net $net -location $location \
      -buffer_name slew_patch_ -net_name slew_net_
  } else {
    insert_buffer -buffer_cell $slew_buffer -load_pins $missing_loads -location $location \
      -buffer_name slew_patch_ -net_name slew_net_
  }
  incr buffered
  puts "Slew patch: $slew_buffer at [$inst getName] on $net_name, in front of [llength $missing_loads] of [llength $loads] loads"
}
puts "Slew patch: $buffered buffers added"
set_max_transition $slew_limit [current_design]
