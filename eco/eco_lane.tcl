source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/reports.tcl

# READ
read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
# The edited nets are routed into a finished layout with no share of any layer held back. With the level's
# ROUTE_LAYER_ADJUSTMENT the incremental route found too little room for them, and one rerouted clock leaf of
# the pending table went round by the die's edge (39 fF of wire against the frozen route's 12 fF).
set_layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
set_dont_use $::env(STAGE_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir reports eco

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# FROZEN STATE
# Places, masters and connections of the frozen cells, against which moved cells and touched nets are found
remove_fillers
set frozen_places [dict create]
foreach inst [$block getInsts] {
  dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set frozen_pins [dict create]
foreach net [signal_nets] {
  dict set frozen_pins [$net getName] [net_pins $net]
}

proc touched_nets {} {
  set touched {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $::frozen_pins $name] || [dict get $::frozen_pins $name] ne [net_pins $net]} {
      lappend touched $net
    }
  }
  return $touched
}

# The router connects a touched net anew only once its old wire is gone.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The incremental global route starts from the frozen guides and follows every edit below.
global_route -start_incremental

# CONE COMPARISON
# The database's connectivity goes to the comparison, which returns the edits as Tcl.
set dump [open eco/connectivity.txt w]
puts $dump "design [$block getName]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $dump "port [$bterm getName] [$bterm getIoType] [$net getName]"
  }
}
foreach inst [$block getInsts] {
  puts $dump "inst [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $dump "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
close $dump

exec python3 $::env(PROJECT_ROOT)/eco/cones.py --frozen $::env(ECO_FROZEN_SYNTH) --patched $::env(ECO_SYNTH) \
  --database eco/connectivity.txt --libs {*}$::env(SLOW_LIBS) --work eco --edits eco/edits.tcl >@ stdout 2>@ stderr

# EDITS
set removed {}
set added [dict create]
set new_flops {}

proc reference_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    db {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name in the database"
      }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
      }
    }
    pin {
      set iterm [[$block findInst $name] findITerm $pin]
      set net [odb::dbNet_create $block eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
      $net setSigType SIGNAL
      $iterm connect $net
    }
  }
  return $net
}

proc eco_remove {name} {
  global block removed
  set inst [$block findInst $name]
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

proc eco_cell {name master} {
  global block db added
  odb::dbInst_create $block [$db findMaster $master] $name
  dict set added $name "patched cone"
}

# A new register becomes the scan twin of its flop, as scan.tcl makes every other one.
proc eco_flop {name master gate} {
  global block db added new_flops
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    error "$name: no scan twin for $master"
  }
  odb::dbInst_create $block [$db findMaster SDFH${drive}_$suffix] $name
  dict set added $name "new register"
  lappend new_flops [list $name $gate]
}

proc eco_pin {name pin reference} {
  global block
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [reference_net $reference]
}

# An output port keeps its port buffer, and the buffer takes the new cone.
proc eco_port {name reference} {
  global block
  set driver [[[$block findBTerm $name] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "output $name has no port buffer"
  }
  eco_pin [[$driver getInst] getName] A $reference
}

source eco/edits.tcl

# Every net with a load needs a driver. Nets left with no pin stay until the global route has taken in the
# edits, because destroying a net that the incremental route has marked dirty crashed it (updateDirtyRoutes).
set undriven {}
foreach net [signal_nets] {
  if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 0} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven] > 0} {
  error "[llength $undriven] nets have no driver after the edits: [lrange $undriven 0 9]"
}
puts "Edits: [llength $removed] cells removed, [dict size $added] added"

# CLOCK LEAVES
# Nets of a clock's tree that drive flops, found from its root through buffers and inverters, never past a gate
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_root {gate} {
  global block
  if {$gate eq ""} {
    return [[$block findBTerm clk] getNet]
  }
  return [[[$block findInst $gate] findITerm GCLK] getNet]
}

# PLACEMENT
# Each new cell goes to the mean place of the cells that it connects to, each net weighing one, and the rounds
# are repeated so that chains of new cells settle between their fixed ends. A flop behind a clock gate is also
# drawn to the flops of that gate with three times that weight, so that it lands beside a leaf of the gate's tree.
set core [$block getCoreArea]
set guess [dict create]
set new_insts {}
dict for {name reason} $added {
  lappend new_insts [$block findInst $name]
  dict set guess $name [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}

set gate_pull [dict create]
foreach item $new_flops {
  lassign $item name gate
  if {$gate eq ""} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach leaf [clock_leaves [clock_root $gate]] {
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lassign [inst_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count > 0} {
    dict set gate_pull $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

set fixed_center [dict create]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others [$other getInst]
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      set share [expr {1.0 / [llength $others]}]
      foreach other $others {
        set other_name [$other getName]
        if {[dict exists $guess $other_name]} {
          lassign [dict get $guess $other_name] x y
        } else {
          if {![dict exists $fixed_center $other_name]} {
            dict set fixed_center $other_name [inst_center $other]
          }
          lassign [dict get $fixed_center $other_name] x y
        }
        set sum_x [expr {$sum_x + $share * $x}]
        set sum_y [expr {$sum_y + $share * $y}]
        set weight [expr {$weight + $share}]
      }
    }
    if {[dict exists $gate_pull $name]} {
      lassign [dict get $gate_pull $name] x y
      set sum_x [expr {$sum_x + 3.0 * $x}]
      set sum_y [expr {$sum_y + 3.0 * $y}]
      set weight [expr {$weight + 3.0}]
    }
    if {$weight > 0} {
      dict set guess $name [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
}

foreach inst $new_insts {
  lassign [dict get $guess [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Frozen cells are locked while the new ones, and any frozen ones named, are legalized, and given back their own
# status after.
proc legalize_new {{also {}}} {
  set free [dict create]
  foreach inst $also {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $::frozen_places $name] && ![dict exists $free $name] && $status ni {FIXED FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
      lappend held [list $inst $status]
    }
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}

legalize_new

# CLOCKS OF NEW FLOPS
# A new flop takes a leaf of its clock, under the clock gate that the RTL gives it or under the root. The leaf is
# the one whose net, with the new flop, spans the smallest half-perimeter, because the incremental route routes
# the whole leaf net again. On LE6 the nearest leaf by driver distance spanned 35 um, and its route came back at
# 109 um, mostly on M2 and M3 (102.65 ps of clock pin slew). A leaf also counts 8 um more for each new flop that
# it has already taken, because on LE5 two parity flops on one leaf raised its slew to 73.3 ps.
set leaf_penalty [ord::microns_to_dbu 8.0]
set leaf_taken [dict create]
set clock_report [open reports/eco_clocks.txt w]
puts $clock_report "flop clock_net leaf_distance_um leaf_span_um"
foreach item $new_flops {
  lassign $item name gate
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  set leaf ""
  foreach net [clock_leaves [clock_root $gate]] {
    lassign [inst_center [[$net getFirstOutput] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set low_x $x
    set high_x $x
    set low_y $y
    set high_y $y
    foreach iterm [$net getITerms] {
      lassign [inst_center [$iterm getInst]] pin_x pin_y
      set low_x [expr {min($low_x, $pin_x)}]
      set high_x [expr {max($high_x, $pin_x)}]
      set low_y [expr {min($low_y, $pin_y)}]
      set high_y [expr {max($high_y, $pin_y)}]
    }
    set span [expr {$high_x - $low_x + $high_y - $low_y}]
    set cost [expr {$span + $leaf_penalty * ([dict exists $leaf_taken [$net getName]] ? [dict get $leaf_taken [$net getName]] : 0)}]
    if {$leaf eq "" || $cost < $leaf_cost} {
      set leaf $net
      set leaf_cost $cost
      set leaf_distance $distance
      set leaf_span $span
    }
  }
  if {$leaf eq ""} {
    error "$name: no leaf under [[clock_root $gate] getName]"
  }
  dict incr leaf_taken [$leaf getName]
  [$inst findITerm CLK] connect $leaf
  puts $clock_report [format "%s %s %.1f %.1f" $name [$leaf getName] [microns [expr {round($leaf_distance)}]] \
    [microns [expr {round($leaf_span)}]]]
}
close $clock_report

# SCAN
# A new flop joins the chain in front of the nearest chained flop on its own clock net, or on any net if its leaf
# has none, and takes that flop's scan enable. Each flop inverts, so a chain that gains an odd number of flops
# also gains an inverter, in front of its last new flop, and scan_out returns scan_in unchanged after one shift per flop.
proc chain_bit {flop} {
  set seen [dict create]
  while {1} {
    set net [[$flop findITerm SI] getNet]
    while {1} {
      if {[llength [$net getBTerms]] > 0} {
        set port [[lindex [$net getBTerms] 0] getName]
        if {![regexp {^scan_in\[([0-9]+)\]$} $port -> bit]} {
          error "the chain through [$flop getName] starts at $port"
        }
        return $bit
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "the chain through [$flop getName] has an undriven scan input"
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {[dict exists $seen [$inst getName]]} {
      error "the chain through [$flop getName] is a loop"
    }
    dict set seen [$inst getName] 1
    set flop $inst
  }
}

proc chained {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"}]
}

set scan_report [open reports/eco_scan.txt w]
puts $scan_report "flop chain in_front_of"
set inserted [dict create]
set last_inserted [dict create]
foreach item $new_flops {
  set inst [$block findInst [lindex $item 0]]
  set candidates {}
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [chained [$iterm getInst]]} {
      lappend candidates [$iterm getInst]
    }
  }
  if {[llength $candidates] == 0} {
    foreach other [$block getInsts] {
      if {$other ne $inst && [chained $other]} {
        lappend candidates $other
      }
    }
  }
  lassign [inst_center $inst] x y
  set next ""
  foreach other $candidates {
    lassign [inst_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $other
      set next_distance $distance
    }
  }
  set bit [chain_bit $next]
  [$inst findITerm SI] connect [[$next findITerm SI] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  dict incr inserted $bit
  dict set last_inserted $bit $inst
  puts $scan_report "[$inst getName] $bit [$next getName]"
}

set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
dict for {bit count} $inserted {
  if {$count % 2 == 0} {
    continue
  }
  set inst [dict get $last_inserted $bit]
  set inverter [odb::dbInst_create $block $inverter_master eco_scan_inverter_$bit]
  set inverted [odb::dbNet_create $block eco_scan_inverted_$bit]
  $inverted setSigType SIGNAL
  [$inverter findITerm A] connect [[$inst findITerm SI] getNet]
  [$inverter findITerm Y] connect $inverted
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $inverted
  lassign [inst_center $inst] x y
  $inverter setLocation [expr {round($x)}] [expr {round($y)}]
  $inverter setPlacementStatus PLACED
  dict set added [$inverter getName] "scan chain inverter"
  dict set guess [$inverter getName] [list $x $y]
  puts $scan_report "[$inverter getName] $bit [$inst getName]"
}
dict for {bit count} $inserted {
  puts $scan_report "chain $bit: $count flops added"
}
close $scan_report
global_connect
legalize_new

# FIRST ROUTE
# The edited nets get global routes, so that repair reads their wires. Nets that the edits left with no pin go now.
puts "Wires destroyed: [destroy_wires [touched_nets]]"
global_route -end_incremental -congestion_report_file reports/eco_congestion.rpt
set emptied 0
foreach net [signal_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "Nets emptied by the edits: $emptied"
estimate_parasitics -global_routing

# REPAIR
# The incremental global route has wires only for the nets that it routed, so its estimate times every other net,
# the clock tree included, with pin loads alone. On LE8 repair read the fill queue's slot gates at +61.9 ps and
# sign-off at -13.9 ps. Nets whose pins are as they were therefore take the frozen lane's extracted parasitics,
# and the others keep the estimate. The two go into one file a corner, because read_spef drops every net that its
# file leaves out.
proc read_frozen_parasitics {} {
  set changed [dict create]
  foreach net [touched_nets] {
    dict set changed [$net getName] 1
  }
  set list [open eco/frozen_nets.txt w]
  foreach net [signal_nets] {
    if {![dict exists $changed [$net getName]]} {
      puts $list [$net getName]
    }
  }
  close $list
  estimate_parasitics -global_routing -spef_file eco/estimate.spef
  foreach corner {slow fast} {
    exec python3 $::env(PROJECT_ROOT)/eco/frozen_parasitics.py --frozen $::env(ECO_FROZEN_SPEF) \
      --estimate eco/estimate_$corner.spef --nets eco/frozen_nets.txt --output eco/parasitics_$corner.spef >@ stdout 2>@ stderr
    read_spef -corner $corner eco/parasitics_$corner.spef
  }

  # The port budgets' reference register is chosen again on these arrivals, as sign-off chooses it on the
  # extracted tree, and the parasitics are read once more, since a load set after them is timed wrongly.
  read_constraints $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    read_spef -corner $corner eco/parasitics_$corner.spef
  }
}

# Frozen cells keep their places. Repair legalizes the cells around its buffers and the cells that it sizes up,
# and so moved a few frozen neighbours, which go back to their places. A frozen cell that repair made wider keeps
# its new size only where it overlaps no other frozen cell, and the new cells make way. The cells given back their
# width are returned.
proc overlaps_frozen {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![dict exists $::frozen_places [$other getName]]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc restore_frozen {} {
  global block db frozen_places
  set moved 0
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_places $name]} {
      continue
    }
    lassign [dict get $frozen_places $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr moved
    }
    if {[[$inst getMaster] getWidth] != [[$db findMaster $master] getWidth]} {
      lappend resized $inst
    }
  }
  set narrowed {}
  foreach inst $resized {
    if {[overlaps_frozen $inst]} {
      $inst swapMaster [$db findMaster [lindex [dict get $frozen_places [$inst getName]] 3]]
      lappend narrowed $inst
    }
  }
  puts "Frozen cells put back in their places: $moved; made wider by repair: [llength $resized],\
    [llength $narrowed] of them given back their own width: [lmap inst $narrowed {$inst getName}]"
  return $narrowed
}

# Frozen cells on the combinational cones of the touched nets, up to the registers, and the touched nets' own
# drivers and loads. Only paths through these cells see the change.
proc cone_cells {} {
  set cone [dict create]
  set pending {}
  foreach net [touched_nets] {
    lappend pending [list $net forward] [list $net backward]
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net direction
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net $direction] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen $net $direction 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      dict set cone [$inst getName] 1
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend pending [list $other_net $direction]
        }
      }
    }
  }
  return $cone
}

# Only nets that the change touched may be buffered, so untouched nets are held. Frozen cells on the change's
# cones are not held, because the resizer cannot buffer in front of a held load pin (RSZ-3006), but pin swaps and
# buffer removal are off. Flavour swaps of frozen cells keep their layout.
global_route -start_incremental
set touched [dict create]
foreach net [touched_nets] {
  dict set touched [$net getName] 1
}
foreach net [signal_nets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? [list -slew_margin $::env(SLEW_MARGIN)] : {}}]
repair_design {*}$slew_margin
# repair_design estimates every net again, so the frozen parasitics are read after it.
read_frozen_parasitics
report_stage eco_repair_start

# Setup repair works to the level's margin, which frozen paths need not keep. On the lane's second run with the
# frozen parasitics, it turned a pipe input's frozen HB4xp67 delay cell into a BUFx4 (+25.7 ps of setup there in
# the frozen lane), and hold repair then put a new delay cell in front of it. Frozen cells off the change's
# cones are therefore held during setup repair. Their nets are all held as well, so no buffer meets a held pin.
set cone [cone_cells]
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_places [$inst getName]] && ![dict exists $cone [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "Frozen cells held during setup repair: [llength $held_cells] of [dict size $frozen_places]"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_pin_swap -skip_buffer_removal

# A frozen cell that repair made wider goes back to its own width where it overlaps another frozen cell, and the
# path loses what the size gained. The loads that the change added to such a cell's output then go behind a
# buffer, so that the cell drives what it drove in the frozen lane, and setup is repaired again. On the lane's
# first run with the frozen parasitics, the six parity loads on the INVx1 after fill_index_q[1] stayed there and
# the slot gate read -6.6 ps after the second route.
for {set round 1} {$round <= 3} {incr round} {
  set isolated 0
  foreach inst [restore_frozen] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch]} {
        continue
      }
      set loads {}
      set sum_x 0.0
      set sum_y 0.0
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set load [sta::sta_to_db_pin $pin]
        if {$load ne "NULL" && [$load isInputSignal] && ![dict exists $frozen_places [[$load getInst] getName]]} {
          lappend loads $pin
          lassign [inst_center [$load getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      if {[llength $loads] < 2} {
        continue
      }
      set count [llength $loads]
      insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -buffer_name eco_split -net_name eco_split_net \
        -location [list [microns [expr {round($sum_x / $count)}]] [microns [expr {round($sum_y / $count)}]]]
      puts "New loads of [$net getName] ($count, behind [$inst getName]) put behind a buffer"
      incr isolated
    }
  }
  if {$isolated == 0} {
    break
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_pin_swap -skip_buffer_removal
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# The new flops move the lane's mean clock arrival, and with it the register that the pipe inputs' budget is
# measured from. On LE5 the untouched pipe-input nets then missed hold by up to 27.5 ps here and 9.9 ps at
# sign-off, so the nets on every path that misses hold are released for the hold repair. A frozen path that
# keeps positive hold, which its parasitics now show exactly, is left as it was.
# Pin names are read out first, because a timing query frees the paths.
set missing_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    lappend missing_pins [get_full_name $pin]
  }
}
set released 0
foreach name [lsort -unique $missing_pins] {
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    set sta_net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set net [expr {$sta_net eq "" ? "NULL" : [$block findNet [get_full_name $sta_net]]}]
  }
  if {$net ne "NULL" && [$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "Nets released for the hold repair: $released"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
set_dont_use $::env(STAGE_DONT_USE)
foreach net [signal_nets] {
  $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
  if {![dict exists $frozen_places [$inst getName]] && ![dict exists $added [$inst getName]]} {
    set master [[$inst getMaster] getName]
    dict set added [$inst getName] [expr {[string match HB* $master] ? "hold repair" : \
      [string match eco_split* [$inst getName]] ? "new loads behind a buffer" : "slew and setup repair"}]
  }
}
restore_frozen
legalize_new
check_placement -verbose

# SECOND ROUTE
# A frozen cell that repair sized, not just swapped to another flavour, has other pin shapes, so its nets are
# connected anew as well.
set sized_nets [touched_nets]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_places $name]} {
    continue
  }
  set suffix {_ASAP7_75t_[A-Z]+$}
  if {[regsub $suffix [[$inst getMaster] getName] {}] ne [regsub $suffix [lindex [dict get $frozen_places $name] 3] {}]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend sized_nets [$iterm getNet]
      }
    }
  }
}
puts "Wires destroyed: [destroy_wires $sized_nets]"
global_route -end_incremental -congestion_report_file reports/eco_congestion_repair.rpt
read_frozen_parasitics
report_stage eco_global_route

# CELLS
# Every frozen cell must stand where it stood. Added, removed and resized cells are listed with their reasons.
set cells [open reports/eco_cells.txt w]
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $frozen_places $name]} {
    lassign [dict get $frozen_places $name] x y orient frozen_master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      puts $cells "moved    $name $master: [$inst getLocation] [$inst getOrient], from $x $y $orient"
      incr moved
    }
    if {$master ne $frozen_master} {
      set suffix {_ASAP7_75t_[A-Z]+$}
      set change [expr {[regsub $suffix $master {}] eq [regsub $suffix $frozen_master {}] ? "flavour swap" : "size"}]
      puts $cells "resized  $name $master: $change by repair, from $frozen_master"
      incr resized
    }
  } else {
    puts $cells "added    $name $master: [dict get $added $name]"
  }
}
foreach item $removed {
  lassign $item name master
  puts $cells "removed  $name $master: only the replaced cones read it"
}
close $cells
puts "Cells: [dict size $added] added, [llength $removed] removed, $resized resized, $moved moved"
if {$moved > 0} {
  error "$moved frozen cells moved"
}

# HELD ROUTE
# Every net whose pins changed has lost its wire. The lane goes to the router as a DEF, on which eco_route.tcl
# routes only those nets, because the router's first pass otherwise rips up and routes again every net of the
# lane (on L7 that took 3 h 20 min and left 8,966 markers after its first pass).
set reroute [open eco/reroute.txt w]
set count 0
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $reroute [$net getName]
    incr count
  }
}
close $reroute
puts "Nets to route: $count"

# The router in eco_route.tcl takes these guides, because a global route of its copy would not count the held
# wires and would send the nets through full tiles.
set guides [open eco/unrouted.guides w]
foreach net [signal_nets] {
  foreach guide [$net getGuides] {
    set via_layer [$guide getViaLayer]
    set box [$guide getBox]
    puts $guides [list [$net getName] [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $guides
write_db eco/unrouted.odb
write_def eco/unrouted.def
