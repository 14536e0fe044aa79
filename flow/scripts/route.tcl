source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl

# READ
read_corners
read_db global_route.odb
set_layers

# DETAILED ROUTE
detailed_route -output_drc reports/route_drc.rpt -verbose 1

# WRITE
write_db routed.odb
