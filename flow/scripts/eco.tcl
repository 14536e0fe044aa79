source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl

# READ
read_corners
read_db routed.odb
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# EXTRACTION
# The same extraction as the finishing stage's, which matched the sign-off command's slack on E6.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef reports/eco.spef
read_spef -corner slow reports/eco.spef
read_spef -corner fast reports/eco.spef

# CONSTRAINTS
# Read after the extraction, as sign-off reads them, so that the port budgets' reference register is chosen on
# the extracted clock tree. The parasitics are read again, since a load set after them is timed wrongly.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
read_spef -corner slow reports/eco.spef
read_spef -corner fast reports/eco.spef

# THRESHOLD-VOLTAGE SWAPS
# The three flavours of a cell share one layout, so a swap keeps every wire and via of the routed database.
# Buffering or resizing would need a new detailed route. Slack and slew are in ps.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set flavours {R L SL}
set swaps {}

proc swapped_master {inst step} {
  global db flavours
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set master [$db findMaster $base[lindex $flavours $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# The worst slack is read from the worst paths, since the scene's own figure read -1130 ps after the swaps
# while no path was below -100 ps.
proc worst_slack {corner side} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return [expr {1e12 * $worst}]
}

# Data-path cells of a path, from its endpoint back to the launching register, with the cells' output pins.
# The launching clock's tree is left alone.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|clk)$} $name]} {
      break
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {[get_property $pin direction] eq "output" && [lsearch -exact [dict keys $cells] [$inst getName]] < 0} {
      dict set cells [$inst getName] $pin
    }
  }
  return $cells
}

# Each endpoint below its margin (ps, the timer's unit, as -slack_max reads it) takes swaps along its worst path, one cell at a time, each kept only if the
# endpoint gains and the opposite check through that cell stays above its margin (or no worse than before).
# Setup swaps go to a faster flavour, hold swaps to a slower one.
proc mend {side corner step margin other_property other_margin {selection {}}} {
  global block swaps
  set path_delay [expr {$side eq "max" ? "max" : "min"}]
  set kept 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $margin {*}$selection \
                        -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      lappend ends [list [get_full_name [$path_end pin]] [path_cells $path_end]]
    }
    if {$ends eq {}} {
      break
    }
    foreach end $ends {
      lassign $end endpoint cells
      set endpoint_pin [get_pins -quiet $endpoint]
      if {$endpoint_pin eq ""} {
        set endpoint_pin [get_ports $endpoint]
      }
      set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
      dict for {name out_pin} $cells {
        set slack [get_property $endpoint_pin $property]
        if {$slack >= $margin} {
          break
        }
        set inst [$block findInst $name]
        set master [swapped_master $inst $step]
        if {$master eq ""} {
          continue
        }
        set old_master [$inst getMaster]
        set other_before [get_property $out_pin $other_property]
        $inst swapMaster $master
        if {[get_property $endpoint_pin $property] > $slack + 0.05 && \
              [get_property $out_pin $other_property] >= min($other_margin, $other_before)} {
          dict set swaps $name [$master getName]
          incr kept
        } else {
          $inst swapMaster $old_master
        }
      }
    }
  }
  return $kept
}

proc slew_misses {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  return [regexp -all -line {\(VIOLATED\)$} $report]
}

# PARTITION CLOCK TAPS
# At the top, each partition's clock pin is brought back to its target (the mean register arrival less the
# partition's insertion delay, and later by CLOCK_TAP_LATE) by swapping the flavours of its tap chain. The tree
# stage sized the chains with estimated wires, and T7's routed lane pins came out up to 28 ps early, while the
# global route's estimate read the longest trunk 40 ps slower than extraction did.
set taps {}
if {[info exists ::env(CLOCK_INSERTION)]} {
  set insertion [dict create {*}$::env(CLOCK_INSERTION)]
  set tap_late [dict create {*}$::env(CLOCK_TAP_LATE)]
  set port_net [[$block findBTerm clk] getNet]
  set mean [mean_clock_arrival clk slow]

  proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [[$inst getMaster] getName]
    set target [expr {$mean - [dict get $insertion $name] + [dict get $tap_late $name]}]
    set iterm [$inst findITerm clk]
    set chain {}
    set net [$iterm getNet]
    while {$net != $port_net} {
      set driver [[$net getFirstOutput] getInst]
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }

    set before [pin_arrival $iterm]
    for {set step 0} {$step < 24} {incr step} {
      set error [expr {$target - [pin_arrival $iterm]}]
      if {abs($error) < 2.0} {
        break
      }
      set direction [expr {$error > 0 ? -1 : 1}]
      set best ""
      set best_error [expr {abs($error) - 0.2}]
      foreach buffer $chain {
        set master [swapped_master $buffer $direction]
        if {$master eq ""} {
          continue
        }
        set old_master [$buffer getMaster]
        $buffer swapMaster $master
        set trial [expr {abs($target - [pin_arrival $iterm])}]
        $buffer swapMaster $old_master
        if {$trial < $best_error} {
          set best [list $buffer $master]
          set best_error $trial
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best buffer master
      $buffer swapMaster $master
      dict set swaps [$buffer getName] [$master getName]
    }
    lappend taps [format "tap      %-9s %6.1f -> %6.1f ps, target %6.1f ps (slow corner)" [$inst getName] $before \
      [pin_arrival $iterm] $target]
  }
}

set before [format "setup %.1f ps slow, hold %.1f ps fast, %d slew misses" [worst_slack slow max] [worst_slack fast min] [slew_misses]]
set setup_swaps [mend max slow 1 $setup_margin slack_min $hold_margin]

# SRAM MARGINS
# A level may keep setup slack on its SRAM read and write paths for a later change, so those paths take setup
# swaps until they reach their own margins.
set read_clocks {}
set write_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in {lpm_lane lpm_engine}} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} {
      lappend read_clocks $pin
    } else {
      lappend write_pins $pin
    }
  }
}
if {[info exists ::env(ECO_READ_SLACK)]} {
  incr setup_swaps [mend max slow 1 $::env(ECO_READ_SLACK) slack_min $hold_margin [list -from $read_clocks]]
}
if {[info exists ::env(ECO_WRITE_SLACK)]} {
  incr setup_swaps [mend max slow 1 $::env(ECO_WRITE_SLACK) slack_min $hold_margin [list -to $write_pins]]
}
set hold_swaps [mend min fast -1 $hold_margin slack_max $setup_margin]

# LATE BRANCHES
# At the top, hold misses can remain where a branch of the tree is later after extraction than the tree stage's
# estimate. On T28 the branch of the fill return and two lanes' miss queues was clocked 50 ps after the top's mean
# at the fast corner, behind a trunk wire that the extraction read slower, and the partitions' outputs into it
# missed hold by up to 10 ps with no data cell left to swap. The branches' own delay and root buffers then take a
# faster flavour, one at a time, each kept only if the total hold miss at the fast corner falls and setup at the
# slow corner keeps its margin.
proc hold_miss_total {} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set total [expr {$total + [$path_end slack]}]
  }
  return [expr {1e12 * $total}]
}

set branch_buffers {}
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]] || [string match clock_root_* [$inst getName]]} {
    lappend branch_buffers $inst
  }
}
set branch_swaps 0
set miss_total [hold_miss_total]
while {$miss_total < 0 && $branch_swaps < 24} {
  set best ""
  set best_total $miss_total
  foreach inst $branch_buffers {
    set master [swapped_master $inst 1]
    if {$master eq ""} {
      continue
    }
    set old_master [$inst getMaster]
    $inst swapMaster $master
    set total [hold_miss_total]
    if {$total > $best_total + 0.5 && [worst_slack slow max] >= $setup_margin} {
      set best [list $inst $master]
      set best_total $total
    }
    $inst swapMaster $old_master
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst master
  $inst swapMaster $master
  dict set swaps [$inst getName] [$master getName]
  incr branch_swaps
  set miss_total $best_total
  puts [format "Late branch: %s to %s, hold miss %.1f ps in all" [$inst getName] [$master getName] $miss_total]
}
incr hold_swaps $branch_swaps

# Slew misses take a faster flavour at the net's driver, which drives harder, while its hold stays above margin.
set slew_swaps 0
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [swapped_master $inst 1]
    if {$master eq "" || [dict exists $swaps [$inst getName]]} {
      continue
    }
    set old_master [$inst getMaster]
    set hold_before [get_property $driver slack_min]
    $inst swapMaster $master
    if {[get_property $driver slack_min] >= min($hold_margin, $hold_before)} {
      dict set swaps [$inst getName] [$master getName]
      incr slew_swaps
    } else {
      $inst swapMaster $old_master
    }
  }
}
set after [format "setup %.1f ps slow, hold %.1f ps fast, %d slew misses" [worst_slack slow max] [worst_slack fast min] [slew_misses]]

# WRITE
# The finishing stage applies the list to the routed database, since extraction has dropped the router's patches
# from this one.
set file [open eco_swaps.txt w]
dict for {name master} $swaps {
  puts $file "$name $master"
}
close $file
set summary [open reports/eco.txt w]
puts $summary "before   $before"
puts $summary "after    $after"
puts $summary "swaps    $setup_swaps for setup, $hold_swaps for hold, $slew_swaps for slew"
foreach line $taps {
  puts $summary $line
}
if {[llength $read_clocks] > 0} {
  foreach {label selection} [list "read stage" [list -from $read_clocks] "SRAM inputs" [list -to $write_pins]] {
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$selection] 0]
    puts $summary [format "%-12s setup %.1f ps slow" $label [expr {1e12 * [$path_end slack]}]]
  }
}
close $summary
puts [exec cat reports/eco.txt]
