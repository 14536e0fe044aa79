source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/eco/guides.tcl

# READ
# The edited lane with every wire that stays made special, so that the router takes it as fixed and routes only
# the nets that are left.
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# GUIDES
# The edited lane's own global route guides the nets left to route. A global route of this copy would count no
# special wire, so it would see an empty lane and send nets through full tiles (11,065 markers after the first
# pass on the first trial).
read_guides $::env(GUIDES)

# DETAILED ROUTE
set passes [list -droute_end_iter $::env(ECO_ROUTE_PASSES)]
set start [clock seconds]
detailed_route -output_drc reports/eco_route_drc.rpt -verbose 1 {*}$passes
puts [format "Detailed route: %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# WRITE
write_def $::env(ROUTED_DEF)
