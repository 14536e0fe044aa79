source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/reports.tcl

# READ
read_corners
read_db cts.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_layers
set_dont_use $::env(STAGE_DONT_USE)

# scan_en stays free, as in the tree stage, so that repair keeps the shift paths' hold.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# GLOBAL ROUTE
# A level whose route overflows with the common 25% of each layer held back states its own share.
if {[info exists ::env(ROUTE_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
}
# A level may also hold back more of the lower layers, so that longer wires climb and pin access keeps its room.
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENT)]} {
  foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
  }
}

# The route stops on any overflow that remains after its congestion iterations, unless the level states
# that it goes on to detailed routing with the overflow reported.
pin_access
set congestion [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] ? "-allow_congestion" : ""}]
global_route -congestion_iterations 50 -congestion_report_file reports/congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing

# REPAIR
# A level whose route keeps overflow skips the repair here, and so does one that states ROUTE_SKIP_REPAIR.
# On the top, repair_design with global-route parasitics legalises after every few buffers and had not ended
# its first pass over 15,272 nets after 25 minutes, so the top carries the tree stage's repair to routing.
if {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] || [info exists ::env(ROUTE_SKIP_REPAIR)]} {
  check_placement -verbose
  report_stage global_route
  write_db global_route.odb
  exit
}
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
# Hold repair may use the HB delay cells, which the platform's *xp* pattern bars from other repair.
# One gives the delay of several BUFx2, and the SRAM inputs each need 50 ps of hold.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(STAGE_DONT_USE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_stage global_route

# WRITE
write_db global_route.odb
