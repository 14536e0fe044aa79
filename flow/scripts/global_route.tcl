source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/reports.tcl

# READ
read_corners
read_db cts.odb
set_layers
set_dont_use $::env(STAGE_DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

# The global router uses its top layer nowhere over a block, so with M7 as the top signal layer every net between
# the strips above and below the engine went round it. A level that states ROUTE_SPARE_LAYER lists that layer
# to the router with no capacity, so M7 is no longer its top layer, and the spare layer carries no guide.
if {[info exists ::env(ROUTE_SPARE_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_SPARE_LAYER) -clock M4-$::env(ROUTE_SPARE_LAYER)
  set_global_routing_layer_adjustment $::env(ROUTE_SPARE_LAYER) 1.0
}

# A partition's abstract leaves its core margin open below M7. On T22 the global router ran nets between the two
# strips down the engine's east edge on M2 and M3, up to 8 kOhm of wire, where M7 over the engine was free. A level
# may close a partition's side for the layers below its top layer, from 2.16 um inside the partition to the die's
# edge, for each master and side (north, south, east or west) that ROUTE_CLOSED_SIDES names.
if {[info exists ::env(ROUTE_CLOSED_SIDES)]} {
  set die [$block getDieArea]
  set inside 2.16
  foreach {master side} $::env(ROUTE_CLOSED_SIDES) {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set box [$inst getBBox]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        {ord::dbu_to_microns $value}] x0 y0 x1 y1 die_x0 die_y0 die_x1 die_y1
      switch $side {
        north {set band [list $x0 [expr {$y1 - $inside}] $x1 $die_y1]}
        south {set band [list $x0 $die_y0 $x1 [expr {$y0 + $inside}]]}
        east {set band [list [expr {$x1 - $inside}] $y0 $die_x1 $y1]}
        west {set band [list $die_x0 $y0 [expr {$x0 + $inside}] $y1]}
      }
      puts "Closed below $::env(MAX_ROUTING_LAYER): [$inst getName] $side, $band"
      foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] \
              && [$layer getRoutingLevel] < [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
          set_global_routing_region_adjustment $band -layer [$layer getName] -adjustment 1.0
        }
      }
    }
  }
}

# With the tree's non-default rule, short nets at and below the clock gates stopped the incremental route after
# repair, on L9 a gate's output net and on L11 the net below its first buffer (GRT-0183, heap underflow). A level
# that states ROUTE_PLAIN_GATE_NETS routes every net from a clock gate's output down to its registers with the
# default rule.
if {[info exists ::env(ROUTE_PLAIN_GATE_NETS)]} {
  set gated {}
  foreach inst [$block getInsts] {
    set gate_pin [$inst findITerm GCLK]
    if {$gate_pin ne "NULL" && [$gate_pin getNet] ne "NULL"} {
      lappend gated [$gate_pin getNet]
    }
  }
  set plain 0
  while {[llength $gated] > 0} {
    set net [lindex $gated 0]
    set gated [lrange $gated 1 end]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr plain
    }
    foreach load [$net getITerms] {
      set buffer_out [[$load getInst] findITerm Y]
      if {[$load getIoType] eq "INPUT" && [string match BUF* [[[$load getInst] getMaster] getName]] \
            && $buffer_out ne "NULL" && [$buffer_out getNet] ne "NULL"} {
        lappend gated [$buffer_out getNet]
      }
    }
  }
  puts "Gated clock nets given the default rule: $plain"
}

# The route stops on any overflow that remains after its congestion iterations, unless the level states
# that it goes on to detailed routing with the overflow reported.
pin_access
set congestion [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] ? "-allow_congestion" : ""}]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 50}]
global_route -congestion_iterations $iterations -congestion_report_file reports/congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing

# CONSTRAINTS
# Read only now, because the port budgets take their reference register from the clock arrivals that the
# parasitics give. Read on the tree stage's estimates, L9's reference arrived 27 ps after the mean at sign-off.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# scan_en stays free, as in the tree stage, so that repair keeps the shift paths' hold.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing

# REPAIR
# A level whose route keeps overflow skips the repair here, and so does one that states ROUTE_SKIP_REPAIR.
# On the top, repair_design with global-route parasitics legalises after every few buffers and had not ended
# its first pass over 15,272 nets after 25 minutes, so the top carries the tree stage's repair to routing.
if {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] || [info exists ::env(ROUTE_SKIP_REPAIR)]} {
  # A level may still mend its hold misses here with delay cells on paths that have setup slack to spare.
  # The detailed placer is set up first, since insert_buffer legalises each new cell with it.
  if {[info exists ::env(ROUTE_HOLD_PATCH)]} {
    detailed_placement
    global_route -start_incremental
    source $::env(PROJECT_ROOT)/flow/scripts/hold_patch.tcl
    detailed_placement
    global_route -end_incremental -congestion_report_file reports/congestion_hold_patch.rpt
    estimate_parasitics -global_routing
  }
  # A level may also repair setup here, path by path, without the net-by-net slew pass that is too slow on the
  # top. It comes last, because on T20 the estimate after the hold patch's incremental route read the miss
  # arbiter's select across the engine 138 ps slower than the estimate before it, with the same wire length.
  if {[info exists ::env(ROUTE_SETUP_REPAIR)]} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -max_passes $::env(ROUTE_SETUP_REPAIR)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file reports/congestion_setup_repair.rpt
    estimate_parasitics -global_routing
  }
  # The slew patch comes after timing repair, which can leave weak drivers on the nets that it buffered. It runs
  # once: a second pass on T24, whose patch had named nets like their buffers, stopped on EST-0104 (inconsistent
  # parasitics state). The repeaters follow in an incremental route of their own.
  if {[info exists ::env(SLEW_PATCH_MARGIN)]} {
    global_route -start_incremental
    detailed_placement
    source $::env(PROJECT_ROOT)/flow/scripts/slew_patch.tcl
    detailed_placement
    global_route -end_incremental -congestion_report_file reports/congestion_slew_patch.rpt
    estimate_parasitics -global_routing
    source $::env(PROJECT_ROOT)/flow/scripts/slew_repeaters.tcl
    set_max_transition $slew_threshold [current_design]
    puts "Slew patch: [llength [slew_misses]] pins over the threshold after the incremental route"
    set_max_transition $slew_limit [current_design]
  }
  check_placement -verbose
  report_stage global_route
  write_db global_route.odb
  exit
}
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? [list -slew_margin $::env(SLEW_MARGIN)] : {}}]
repair_design {*}$slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
# Hold repair may use the HB delay cells, which the platform's *xp* pattern bars from other repair.
# One gives the delay of several BUFx2, and the SRAM inputs each need 50 ps of hold.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# HOLD LEFTOVERS
# Hold repair leaves an endpoint alone when the net ahead of it also feeds paths with little setup slack
# (RSZ-0064, as at the engine's upd_* registers). Such an endpoint gets a delay cell in front of the input pin
# on its path that has the most setup slack, and again on its next worst path if that one still misses.
# Paths are read out first, because a timing query frees them.
set patched 0
for {set round 1} {$round <= 5} {incr round} {
  set leftovers {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend leftovers [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  }
  puts "Hold leftovers, round $round: [llength $leftovers]"
  foreach names $leftovers {
    set best ""
    set best_slack 0.0
    foreach name [lrange $names 0 end-1] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup > $best_slack} {
        set best $pin
        set best_slack $setup
      }
    }
    # The delay cell costs about 70 ps at the slow corner, and a BUFx2 about 30 ps, which pins with 45 ps of setup
    # can take. On L9a some pipe inputs had 45 to 60 ps and missed hold with the patch kept to 60.
    if {$best eq "" || $best_slack < 45} {
      continue
    }
    set cell [expr {$best_slack > 120 ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    insert_buffer -buffer_cell $cell -load_pins $best -buffer_name hold_patch_[incr patched] -net_name hold_patch
  }
}
puts "Hold leftovers: $patched delay cells added"
set_dont_use $::env(STAGE_DONT_USE)

# Timing repair can leave new slew misses on the nets that it buffered, so a level with a slew margin repairs them again.
if {[info exists ::env(SLEW_MARGIN)]} {
  repair_design {*}$slew_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_stage global_route

# WRITE
write_db global_route.odb
