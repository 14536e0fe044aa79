# One corner a session, as the views and the sign-off command read them
set corner $::env(CORNER_NAME)
set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]

# READ
suppress_msg 1212
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# The SPEF is read again after the constraints, because a load set by the SDC is timed wrongly until then.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(SPEF)

# GROUPS
set srams {}
foreach cell [get_cells *] {
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend srams [get_full_name $cell]
  }
}
if {[llength $srams] == 0} {
  puts "Error: no SRAM in $::env(NETLIST)"
  exit 1
}
set groups [list \
  "SRAM write data" [list -to [get_pins [lmap sram $srams {string cat $sram /wd_in*}]]] \
  "SRAM write enable" [list -to [get_pins [lmap sram $srams {string cat $sram /we_in}]]] \
  "SRAM chip enable" [list -to [get_pins [lmap sram $srams {string cat $sram /ce_in}]]] \
  "SRAM address" [list -to [get_pins [lmap sram $srams {string cat $sram /addr_in*}]]] \
  "SRAM read" [list -from [get_pins [lmap sram $srams {string cat $sram /clk}]]]]
foreach register $::env(REPORT_REGISTERS) {
  set pins [get_pins -quiet ${register}*/D]
  lappend groups "$register inputs" [expr {[llength $pins] > 0 ? [list -to $pins] : ""}]
}

# SLACK
set scale [expr {1e12 * [sta::unit_scale time]}]
proc worst {side selection} {
  global scale
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$selection]
  if {[llength $ends] == 0} {
    return [list "" ""]
  }
  set path [lindex $ends 0]
  return [list [format "%.1f" [expr {$scale * [get_property $path slack]}]] [get_full_name [get_property $path endpoint]]]
}

set report [open reports/timing_$::env(LAYOUT)_$corner.txt w]
puts $report "$::env(LAYOUT) layout, $corner corner, functional mode, extracted parasitics (ps)"
set figures {}
foreach side {max min} {
  lappend figures {*}[worst $side {}]
  lappend figures [format "%.1f" [expr {$scale * [sta::total_negative_slack_cmd $side]}]]
}
lassign $figures setup setup_end setup_total hold hold_end hold_total
puts $report [format "%-22s setup %8s at %s (TNS %s)" design $setup $setup_end $setup_total]
puts $report [format "%-22s hold  %8s at %s (TNS %s)" "" $hold $hold_end $hold_total]
foreach {name selection} $groups {
  if {$selection eq ""} {
    puts $report [format "%-22s none" $name]
    continue
  }
  lassign [worst max $selection] setup setup_end
  lassign [worst min $selection] hold hold_end
  puts $report [format "%-22s setup %8s at %s" $name $setup $setup_end]
  puts $report [format "%-22s hold  %8s at %s" "" $hold $hold_end]
}
puts $report ""
close $report
