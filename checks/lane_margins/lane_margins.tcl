proc result {ok text} {
  puts "[expr {$ok ? {ok   } : {MISS }}] $text"
}

# LIBRARIES AND NETLIST
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lpm_lane

# CONSTRAINTS AND PARASITICS
# The SPEF is read again after the constraints, because a load set by the SDC is timed wrongly until then.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# SRAM PINS
set clocks {}
set write_data {}
set write_control {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ne "fakeram_256x64"} {
    continue
  }
  set name [get_full_name $cell]
  lappend clocks {*}[get_pins $name/clk]
  lappend write_data {*}[get_pins $name/wd_in*]
  lappend write_control {*}[get_pins $name/we_in] {*}[get_pins $name/ce_in] {*}[get_pins $name/addr_in*]
}
if {[llength $clocks] != 4} {
  puts "Error: found [llength $clocks] SRAMs, expected 4"
  exit 1
}

# MARGINS
# The read stage is every path launched by an SRAM read, the write side every path into its data and control pins.
# Slack is read in the libraries' time unit and scaled to ps.
set scale [expr {1e12 * [sta::unit_scale time]}]
proc worst {args} {
  global scale
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  set path [lindex $ends 0]
  return [list [expr {$scale * [get_property $path slack]}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach {item limit selection} [list \
    read_stage $::env(READ_MARGIN) [list -from $clocks] \
    write_data $::env(WRITE_MARGIN) [list -to $write_data] \
    write_control $::env(WRITE_MARGIN) [list -to $write_control]] {
  set found [worst {*}$selection]
  if {$found eq ""} {
    puts "Error: no path for $item"
    continue
  }
  lassign $found slack from to
  result [expr {$slack >= $limit}] [format "%s: worst setup slack %.1f ps (at least %s), %s to %s" $item $slack $limit $from $to]
}
