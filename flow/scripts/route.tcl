source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/reports.tcl

# READ
read_corners
read_db global_route.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_layers
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# DETAILED ROUTE
detailed_route -output_drc reports/route_drc.rpt -verbose 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check passes by construction and no diodes are inserted.
check_antennas -report_file reports/antenna.txt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# WRITE
# The database and DEF are written before extraction, which drops the router's patches.
write_db final.odb
write_def final.def
write_verilog final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef final.spef
read_spef -corner slow final.spef
read_spef -corner fast final.spef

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
