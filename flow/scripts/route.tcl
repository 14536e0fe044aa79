source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl

# READ
read_corners
read_db global_route.odb
set_layers

# DETAILED ROUTE
# A level may bound the router's passes, so that a route that cannot converge still ends with its markers.
set passes [expr {[info exists ::env(ROUTE_END_ITERATION)] ? [list -droute_end_iter $::env(ROUTE_END_ITERATION)] : {}}]
# A level may also have the markers written after every few passes, to see where a slow route stalls.
if {[info exists ::env(ROUTE_REPORT_STEP)]} {
  lappend passes -drc_report_iter_step $::env(ROUTE_REPORT_STEP)
}
detailed_route -output_drc reports/route_drc.rpt -verbose 1 {*}$passes

# WRITE
write_db routed.odb
