source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_db global_place.odb
read_constraints $::env(FUNC_SDC)
set_layers
set_dont_use $::env(STAGE_DONT_USE)
estimate_parasitics -placement

# REPAIR
repair_design

# The lane's read stage must keep READ_STAGE_SLACK of setup slack at placement for the parity check of the later change.
# Repair sees the paths from the SRAM clocks bounded that much tighter, and the bound is gone before the reports.
set block [ord::get_db_block]
set read_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend read_clocks {*}[get_pins "[$inst getName]/clk"]
  }
}
set read_margin $::env(READ_STAGE_SLACK)
if {$read_margin > 0} {
  set_max_delay [expr {[get_property [get_clocks clk] period] - $read_margin}] -from $read_clocks
}

# The SRAM write side gets its own bound, so that the later change's parity bits find room on the routed lane.
set write_pins {}
set write_margin [expr {[info exists ::env(WRITE_STAGE_SLACK)] ? $::env(WRITE_STAGE_SLACK) : 0}]
if {$write_margin > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]]} {
          lappend write_pins $pin
        }
      }
    }
  }
  set_max_delay [expr {[get_property [get_clocks clk] period] - $write_margin}] -to $write_pins
}
repair_timing -setup -skip_last_gasp
if {$read_margin > 0} {
  unset_path_exceptions -from $read_clocks
}
if {$write_margin > 0} {
  unset_path_exceptions -to $write_pins
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
estimate_parasitics -placement

# REPORTS
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set reserved_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set reserved_area [expr {$reserved_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set reserved_area [expr {$reserved_area + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
set wns [expr {min(0, $worst)}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]

set summary [open reports/place_summary.txt w]
puts $summary "$design placed at the slow corner, functional constraints, ideal clocks"
puts $summary ""
puts $summary [format "die                      %.3f x %.3f um" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
puts $summary [format "core                     %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "cells                    %d (SLVT %.1f%%)" $cells [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area                %.1f um2" $cell_area]
puts $summary [format "utilization              %.1f%% of the core less the macros and channels" [expr {100.0 * $cell_area / ($core_area - $reserved_area)}]]
puts $summary [format "worst setup slack        %.1f ps" $worst]
puts $summary [format "WNS                      %.1f ps" $wns]
puts $summary [format "TNS                      %.1f ps" $tns]
close $summary

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > reports/place_paths.txt
report_checks -path_delay max -format end -group_path_count 20 > reports/place_endpoints.txt
set macro_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  }
}
if {[llength $macro_outputs] > 0} {
  report_checks -path_delay max -through $macro_outputs -format full_clock_expanded -fields {fanout cap slew} -digits 1 > reports/place_macro_paths.txt
}
puts [exec cat reports/place_summary.txt]

# WRITE
write_db placed.odb
write_def placed.def

# PICTURE
save_image -resolution [expr {[microns [[$block getDieArea] dy]] / 640.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} reports/placed.png
