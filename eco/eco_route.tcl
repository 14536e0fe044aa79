source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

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
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set file [open $::env(GUIDES)]
set guided [dict create]
while {[gets $file line] >= 0} {
  lassign $line name layer via_layer x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set via_layer [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
  odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  dict set guided $name 1
}
close $file
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $guided [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
}
puts "Guides read for [dict size $guided] nets"

# DETAILED ROUTE
set passes [list -droute_end_iter $::env(ECO_ROUTE_PASSES)]
set start [clock seconds]
detailed_route -output_drc reports/eco_route_drc.rpt -verbose 1 {*}$passes
puts [format "Detailed route: %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# WRITE
write_def $::env(ROUTED_DEF)
