source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/reports.tcl

# READ
read_corners
read_db stitched.odb
read_constraints $::env(FUNC_SDC)
set_layers
set_dont_use $::env(STAGE_DONT_USE)

set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on M5 and M6 at 19 and 12 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops.
# Their clock pins are taken off before the tree and joined to the nearest leaf of the register tree after it.
set sram_clocks {}
set sram_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict set sram_clocks [$inst getName] [[$pin getNet] getName]
      $pin disconnect
    }
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets

# LONG LEAVES
# In the engine the tree builder left some leaf buffers 60 um from their flops, at a branch point of the tree,
# and drove other groups spread along the SRAM row from one buffer, which gave up to 150 ps of slew at the
# clock pins. Where CLOCK_LEAF_SPAN is set, a leaf buffer that lies farther than that from the middle of its
# flops is moved there. Flops spread wider than that, or hung far from a buffer that also drives buffers, are
# cut by position into groups, each behind a buffer of its own.
proc split_leaf {net span_dbu master} {
  set sinks {}
  set driver ""
  set dummies {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set box [$iterm getBBox]
      lappend sinks [list [$box xMin] [$box yMin] $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      # A dummy load that the tree builder added for balance moves with its leaf.
      lappend dummies $inst
    } else {
      incr others
    }
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$driver getLocation] driver_x driver_y
  set far [expr {abs($driver_x - $middle_x) + abs($driver_y - $middle_y) > $span_dbu}]
  if {$far && [string match BUF* [[$driver getMaster] getName]] && $others == 0} {
    foreach inst [concat $driver $dummies] {
      $inst setLocation $middle_x $middle_y
    }
    incr ::moved_leaves
    set far 0
  }
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set groups {}
  set group {}
  foreach sink [lsort -integer -index $across $sinks] {
    if {[llength $group] > 0 && [lindex $sink $across] - [lindex $group 0 $across] > $span_dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  if {[llength $groups] < 2 && !$far} {
    return 0
  }
  set block [ord::get_db_block]
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    incr ::leaf_index
    set buffer [odb::dbInst_create $block $master clkbuf_split_$::leaf_index]
    set branch [odb::dbNet_create $block clk_split_$::leaf_index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return [llength $groups]
}

if {[info exists ::env(CLOCK_LEAF_SPAN)]} {
  set leaf_index 0
  set moved_leaves 0
  set span_dbu [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
  set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
  set split 0
  foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$master getName]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [regexp {^(BUF|ICG)} $driver]} {
      set groups [split_leaf $net $span_dbu $leaf_master]
      if {$groups > 0} {
        incr split
        puts "Long leaf: [$net getName], $registers flops in $groups groups"
      }
    }
  }
  puts "Long leaves: $moved_leaves moved, $split split"
}

# Each SRAM gets a clock buffer of its own beside its pin, driven from the same net as the nearest leaf buffer
# of the register tree, so that it is clocked with the flops around it.
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      # Dummy loads that balance the tree have no output net.
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set buffers 0
      set registers 0
      foreach load [$output getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal]} {
          continue
        }
        if {[string match BUF* [$master getName]]} {
          incr buffers
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
          incr registers
        }
      }
      if {$buffers == 0 && $registers > 0} {
        lappend leaves $inst
      }
      lappend pending $output
    }
  }
  return $leaves
}

set clock_buffer [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]
dict for {name net_name} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set leaves [register_leaves [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    error "no register leaf of the $net_name tree for $name"
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_[incr sram_index]]
  set clock_net [odb::dbNet_create $block clk_sram_$sram_index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s from the parent of %s, %.1f um away" $name [$nearest getName] [microns $nearest_distance]]
}

if {[info exists ::env(CLOCK_SPREAD)]} {
  source $::env(PROJECT_ROOT)/flow/scripts/clock_balance.tcl
}
detailed_placement

# PORT BUDGETS
# With the tree built, the constraints are read again, so the port delays count from the mean clock arrival.
# The tree's wires are estimated first, because the reference register is chosen from the arrivals they give.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# SCAN SHIFT
# scan_en is left free for repair, so the shift paths between chained flops get hold repair as well.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
# A level may repair slew against a tighter limit (SLEW_MARGIN, in percent), because its long nets read
# slower once routed than with the estimated wires here.
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? [list -slew_margin $::env(SLEW_MARGIN)] : {}}]
repair_design {*}$slew_margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
# Hold repair may use the HB delay cells, which the platform's *xp* pattern bars from other repair.
# One gives the delay of several BUFx2, and the SRAM inputs each need 50 ps of hold.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(STAGE_DONT_USE)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
estimate_parasitics -placement

# REPORTS
report_stage cts

# WRITE
write_db cts.odb
