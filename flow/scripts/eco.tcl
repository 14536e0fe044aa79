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

# PARTITION CLOCK TREE
# A partition's tree is balanced on estimated wires, and the routed lane L11 came out with its registers spread
# over 61.9 ps against the specification's 60 ps. The buffers and gates on the branches of the latest and the
# earliest register therefore take a faster and a slower flavour, one at a time, until the spread is within
# ECO_CLOCK_SPREAD. A swap is kept only if setup and hold keep their margins (or get no worse) and no pin that it
# drives gets a slew above ECO_CLOCK_SLEW at the slow corner.
proc register_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals $pin [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrivals
}

proc arrival_figures {} {
  set times [dict values [register_arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Cells of the tree from the clock port down, with their depth, and the cell that drives each register's clock.
proc tree_cells {} {
  global block
  set depths {}
  set nets [list [[$block findBTerm clk] getNet]]
  set depth 0
  while {[llength $nets]} {
    incr depth
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master findMTerm QN] ne "NULL" || \
              [$master findMTerm Q] ne "NULL"} {
          continue
        }
        if {[dict exists $depths [$inst getName]]} {
          continue
        }
        dict set depths [$inst getName] $depth
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $depths
}

proc clock_path_cells {pin} {
  global block
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    lappend cells $inst
    set net "NULL"
    foreach name {A CLK} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return $cells
}

proc driven_slew {inst} {
  set worst 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set name [[$load getInst] getName]/[[$load getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          error "clock tree: no timing pin for $name"
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

# A trial swap, undone, as {mean spread} or "" where a margin or the slew limit breaks
proc clock_trial {inst master setup_floor hold_floor} {
  global clock_slew_limit
  set old_master [$inst getMaster]
  $inst swapMaster $master
  set result ""
  if {[worst_slack slow max] >= $setup_floor && [worst_slack fast min] >= $hold_floor && \
        [driven_slew $inst] <= $clock_slew_limit} {
    set result [arrival_figures]
  }
  $inst swapMaster $old_master
  return $result
}

set clock_lines {}
set clock_swaps 0
if {[info exists ::env(ECO_CLOCK_SPREAD)]} {
  set clock_slew_limit $::env(ECO_CLOCK_SLEW)
  set depths [tree_cells]
  lassign [arrival_figures] mean spread
  set start_spread $spread
  while {$spread > $::env(ECO_CLOCK_SPREAD)} {
    set setup_floor [expr {min($setup_margin, [worst_slack slow max])}]
    set hold_floor [expr {min($hold_margin, [worst_slack fast min])}]
    set ranked [lsort -real -stride 2 -index 1 [register_arrivals]]
    set candidates {}
    foreach {pin step} [list [lindex $ranked end-1] 1 [lindex $ranked 0] -1] {
      foreach inst [clock_path_cells $pin] {
        if {[dict exists $depths [$inst getName]] && [dict get $depths [$inst getName]] > 1} {
          lappend candidates [list $inst $step]
        }
      }
    }
    set best ""
    set best_spread [expr {$spread - 0.3}]
    foreach candidate $candidates {
      lassign $candidate inst step
      set master [swapped_master $inst $step]
      if {$master eq ""} {
        continue
      }
      set trial [clock_trial $inst $master $setup_floor $hold_floor]
      if {$trial ne "" && [lindex $trial 1] < $best_spread} {
        set best [list $inst $master {*}$trial]
        set best_spread [lindex $trial 1]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst master mean spread
    $inst swapMaster $master
    dict set swaps [$inst getName] [$master getName]
    incr clock_swaps
  }
  lappend clock_lines [format "clock    spread %.1f -> %.1f ps, at most %.1f ps (slow corner)" $start_spread $spread \
    $::env(ECO_CLOCK_SPREAD)]
  foreach line $clock_lines {
    puts $line
  }
}

set setup_swaps [mend max slow 1 $setup_margin slack_min $hold_margin]

# PIPE INPUTS
# The flat timing reads a lane's pipe inputs 12 ps worse in setup than the lane alone, because the budget counts
# from the mean of every register in the die, which lies later than the lane's own mean. Their paths therefore
# take faster flavours up to ECO_PIPE_SLACK's setup margin, while their hold keeps its second figure, which holds
# the top's reading of the same pins through the lane's timing view (5.6 ps below the lane's own) above zero.
if {[info exists ::env(ECO_PIPE_SLACK)]} {
  lassign $::env(ECO_PIPE_SLACK) pipe_setup pipe_hold
  incr setup_swaps [mend max slow 1 $pipe_setup slack_min $pipe_hold [list -from [get_ports $::env(ECO_PIPE_PORTS)]]]
}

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
puts $summary "swaps    $setup_swaps for setup, $hold_swaps for hold, $slew_swaps for slew, $clock_swaps in the clock tree"
foreach line $clock_lines {
  puts $summary $line
}
foreach line $taps {
  puts $summary $line
}
if {[info exists ::env(ECO_PIPE_PORTS)]} {
  set pipe_from [list -from [get_ports $::env(ECO_PIPE_PORTS)]]
  set pipe_figures {}
  foreach {corner side} {slow max fast min} {
    set path_end [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$pipe_from] 0]
    lappend pipe_figures [expr {1e12 * [$path_end slack]}] [get_full_name [$path_end pin]]
  }
  puts $summary [format "pipe in  setup %.1f ps slow (%s), hold %.1f ps fast (%s)" {*}$pipe_figures]
}
if {[llength $read_clocks] > 0} {
  foreach {label selection} [list "read stage" [list -from $read_clocks] "SRAM inputs" [list -to $write_pins]] {
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$selection] 0]
    puts $summary [format "%-12s setup %.1f ps slow" $label [expr {1e12 * [$path_end slack]}]]
  }
}
close $summary
puts [exec cat reports/eco.txt]
