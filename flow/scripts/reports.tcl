# Summary and worst paths of a stage after the tree, at both corners with propagated clocks
proc report_stage {stage} {
  set block [ord::get_db_block]

  # AREA
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set reserved_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set reserved_area [expr {$reserved_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER} && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      set reserved_area [expr {$reserved_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }

  set summary [open reports/${stage}_summary.txt w]
  puts $summary "$::design after $stage, functional constraints with scan_en free, propagated clocks"
  puts $summary ""
  puts $summary [format "cells                    %d" $cells]
  puts $summary [format "cell area                %.1f um2" $cell_area]
  puts $summary [format "utilization              %.1f%% of the core less the macros and channels" \
    [expr {100.0 * $cell_area / ($core_area - $reserved_area)}]]
  puts $summary ""

  # SLACK
  puts $summary "corner   setup WNS   setup TNS   hold WNS    hold TNS   (ps)"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * min(0, [sta::worst_slack_scene $scene $side])}]
      lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts $summary [format "%-8s %9.1f %11.1f %10.1f %11.1f" $corner {*}$figures]
  }
  puts $summary ""

  # CLOCKS
  # Insertion is the mean arrival at the registers, and spread is the latest less the earliest of them.
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  puts $summary "clock     corner  insertion  spread  (ps)"
  foreach clock [lsort [dict keys $latencies]] {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} [dict get $latencies $clock] {
        lappend times [dict get $corners $corner]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      puts $summary [format "%-9s %-7s %9.1f %7.1f" $clock $corner [expr {1e12 * $mean}] [expr {1e12 * $spread}]]
    }
  }
  set slew 0.0
  set pins [sta::all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet [$inst getName]/clk]
    }
  }
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock pin slew           %.1f ps at most, slow corner" $slew]
  close $summary

  report_clock_skew -setup -scenes slow > reports/${stage}_skew.txt
  report_clock_skew -hold -scenes fast >> reports/${stage}_skew.txt

  # PATHS
  set paths reports/${stage}_paths.txt
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $paths
  report_checks -path_delay min -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths
  report_checks -path_delay max -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths
  report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/${stage}_electrical.txt

  puts [exec cat reports/${stage}_summary.txt reports/${stage}_skew.txt]
}
