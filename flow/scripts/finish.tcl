source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/reports.tcl

# READ
read_corners
read_db routed.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_layers
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $name
  read_spef -corner slow $name
  read_spef -corner fast $name
}

# Endpoints whose hold slack at either corner is below the margin, from the timer's end-point report
proc hold_endpoints {margin} {
  set endpoints {}
  foreach corner {fast slow} {
    set report [sta::redirect_string_begin]
    report_checks -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1 -format end
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
        dict set endpoints $pin 1
      }
    }
  }
  return [dict keys $endpoints]
}

proc worst {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

extract routed.spef

# TIMING ECO
# Setup and hold are read on the extracted routing. Where either misses its margin, the routed database is
# repaired in place. Hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell in front of the pin.
# Only the nets whose pins changed or moved lose their wiring, and the router then finishes them.
set hold_margin [expr {$::env(HOLD_MARGIN) * 1e-12}]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set missed [expr {[worst slow max] < 0 || [worst fast max] < 0 || [worst slow min] < $::env(HOLD_MARGIN) || [worst fast min] < $::env(HOLD_MARGIN)}]
puts [format "Routed slack: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
  [worst slow max] [worst fast max] [worst slow min] [worst fast min]]

if {$missed} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
  set eco_index 0
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints [hold_endpoints $hold_margin]
    puts "Hold round $round: [llength $endpoints] endpoints below the margin"
    foreach name $endpoints {
      # Output ports keep their own budget and are not delayed here.
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      set net [get_nets -of_objects $pin]
      incr eco_index
      insert_buffer -buffer_cell [get_full_name $delay_cell] -net $net -load_pins $pin \
        -buffer_name hold_eco_$eco_index -net_name hold_eco_net_$eco_index
    }
    if {[llength $endpoints] == 0} {
      break
    }
  }
  set_dont_use $::env(STAGE_DONT_USE)
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "Timing ECO: [dict size $touched] nets rerouted"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file reports/congestion_eco.rpt
  detailed_route -output_drc reports/route_drc.rpt -verbose 1
  extract routed.spef
  puts [format "ECO slack: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
    [worst slow max] [worst fast max] [worst slow min] [worst fast min]]
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check passes by construction and no diodes are inserted.
check_antennas -report_file reports/antenna.txt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# WRITE
write_db final.odb
write_def final.def
write_verilog final.v
extract final.spef

# REPORTS
report_stage route
set markers 0
if {[file exists reports/route_drc.rpt]} {
  set markers [regexp -all -line {^violation type:} [exec cat reports/route_drc.rpt]]
}
set summary [open reports/route_summary.txt a]
puts $summary "router DRC markers       $markers"
close $summary

# PICTURE
save_image -resolution [expr {[microns [[$block getDieArea] dy]] / 640.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} reports/routed.png
