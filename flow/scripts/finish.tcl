source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/reports.tcl

# READ
read_corners
read_db routed.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $name
  read_spef -corner slow $name
  read_spef -corner fast $name
}

proc worst {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

# TIMING ECO
# The routed ECO stage chose threshold-voltage swaps on the extracted layout. They keep every wire, because the
# flavours of a cell share one layout. Buffering on the routed database had re-routed every net (over 300,000
# markers), and the resizer's own swaps crash without a global route loaded.
set swap_file [open eco_swaps.txt]
set swapped 0
foreach line [split [read $swap_file] \n] {
  # Instance names keep their escapes, so the line is not read as a Tcl list.
  if {[regexp {^(\S+) (\S+)$} $line -> name master]} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr swapped
  }
}
close $swap_file
puts "Threshold-voltage swaps: $swapped"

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

# EXTRACTION
# Only after the database and DEF are written, because extraction drops the router's patches.
extract final.spef

# CONSTRAINTS
# Read after the extraction, as sign-off reads them, so that the port budgets count from the register nearest
# the mean of the extracted arrivals. The parasitics are read again, since a load set after them is timed wrongly.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
read_spef -corner slow final.spef
read_spef -corner fast final.spef
puts [format "Routed slack: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
  [worst slow max] [worst fast max] [worst slow min] [worst fast min]]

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
