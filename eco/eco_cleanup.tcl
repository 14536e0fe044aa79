source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/eco/guides.tcl

# READ
# A lane whose wires are all regular, so that the router can move any net near a marker.
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_db $::env(CLEANUP_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
read_guides eco/unrouted.guides

# NETS ROUTED AGAIN
set block [ord::get_db_block]
set file [open $::env(CLEANUP_PINS)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  set split [string last / $line]
  set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for the pin $line"
  }
  set pin [$inst findITerm [string range $line [expr {$split + 1}] end]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "no net on the pin $line"
  }
  set net [$pin getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Wires removed for [$net getName] at $line"
}
close $file

# CLEAN-UP
# The first step keeps every existing wire and only finds the markers, and each later step rips up and routes
# again the nets in the tiles that hold one, all other tiles untouched. Worker offsets change from step to step
# so that a marker on a tile edge is worked inside a tile.
set start [clock seconds]
file delete -force $::env(CLEANUP_REPORT)
detailed_route -single_step_dr -output_drc $::env(CLEANUP_REPORT) -verbose 1
drt::step_dr 7 0 8 8 32 8 0.95 3 1
puts "Markers at the start: [drt::detailed_route_num_drvs]"
set steps 0
foreach offset {-2 -5 -1 -3 -4 -6 0 -2 -5 -1 -3 -4} {
  if {[drt::detailed_route_num_drvs] == 0 || $steps == $::env(CLEANUP_STEPS)} {
    break
  }
  drt::step_dr 7 $offset 8 8 32 8 0.95 0 1
  incr steps
  puts [format "Clean-up step %d: %d markers, %.1f minutes" $steps [drt::detailed_route_num_drvs] \
    [expr {([clock seconds] - $start) / 60.0}]]
}
drt::step_end
puts [format "Clean-up: %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# The finishing stage counts the markers in this report, so it must exist even when the lane is clean.
if {![file exists $::env(CLEANUP_REPORT)]} {
  error "the router wrote no marker report"
}

# WRITE
write_db $::env(CLEANUP_OUTPUT)
