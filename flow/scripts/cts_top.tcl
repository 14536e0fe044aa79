source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/reports.tcl

# READ
read_corners
read_db stitched.odb
read_constraints $::env(FUNC_SDC)
set_layers
set_dont_use $::env(STAGE_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on M5 and M6 at 19 and 12 ohm/um.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The partitions come off the clock net before the tree is built. Left on it, they and the 86 clock gates formed
# one macro tree, and the builder delayed the register tree by chains of up to seventeen buffers to meet it.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREE
# Every clock net is listed, so each gated net gets its own tree and the gated branches are not balanced
# against the free ones. Balanced, the register tree was delayed to about 690 ps at the slow corner.
set clock_nets [list clk ring_clk]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend clock_nets [[$gated getNet] getName]
  }
}
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets \
  -clk_nets [join $clock_nets " "]
detailed_placement

# PORT BUDGETS
# With the tree built, the constraints are read again, so the port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# PARTITION TAPS
# Each partition's clock pin is driven by its own chain from the clock port: a driver beside the port, a wire to a
# buffer beside the pin, and delay buffers in front of that one until the pin is clocked at the top's mean arrival
# less the partition's insertion delay, and later by CLOCK_TAP_LATE. Where a pin can't be clocked that early, the
# top's own tree is delayed at its root instead. All is measured at the slow corner.
set tap_master [$db findMaster $::env(CLOCK_BUFFER)]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {[$port_box xMax] + [ord::microns_to_dbu 3.0]}]
set port_y [$port_box yMin]
set insertion [dict create {*}$::env(CLOCK_INSERTION)]
set tap_late [dict create {*}$::env(CLOCK_TAP_LATE)]
set tap_count 0

proc add_buffer {input_net location} {
  global block tap_master tap_count
  set inst [odb::dbInst_create $block $tap_master clock_tap_$tap_count]
  set net [odb::dbNet_create $block clock_tap_net_$tap_count]
  incr tap_count
  $net setSigType CLOCK
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_arrival {iterm} {
  estimate_parasitics -placement
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc tap_target {inst} {
  global mean insertion tap_late
  set name [[$inst getMaster] getName]
  return [expr {$mean - [dict get $insertion $name] + [dict get $tap_late $name]}]
}

# Beside the pin, outside the partition's outline
proc beside_pin {inst iterm} {
  set pin [$iterm getBBox]
  set outline [$inst getBBox]
  set step [ord::microns_to_dbu 1.5]
  set x [$pin xMin]
  set y [$pin yMin]
  if {[$pin yMin] <= [$outline yMin]} {
    set y [expr {[$outline yMin] - 2 * $step}]
  } elseif {[$pin yMax] >= [$outline yMax]} {
    set y [expr {[$outline yMax] + $step}]
  } elseif {[$pin xMin] <= [$outline xMin]} {
    set x [expr {[$outline xMin] - 2 * $step}]
  } else {
    set x [expr {[$outline xMax] + $step}]
  }
  return [list $x $y]
}

# Root delay of the top's own tree
set tree_net [odb::dbNet_create $block clock_tree_root]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set root_driver [odb::dbInst_create $block $tap_master clock_tree_root_driver]
$root_driver setLocation $port_x $port_y
$root_driver setPlacementStatus PLACED
[$root_driver findITerm A] connect $port_net
[$root_driver findITerm Y] connect $tree_net

# Taps at their least delay
set taps {}
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  set trunk [add_buffer $port_net [list $port_x $port_y]]
  set last [add_buffer $trunk [beside_pin $inst $iterm]]
  $iterm connect $last
  dict set taps [$inst getName] $last
}

estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set shortfall 0.0
foreach inst $partitions {
  set target [tap_target $inst]
  set shortfall [expr {max($shortfall, [pin_arrival [$inst findITerm clk]] - $target)}]
}

# Root delay buffers ahead of the top's tree. One buffer is measured, and the rest follow from its delay.
proc delay_root {} {
  global block tap_master tree_net port_x port_y root_delay
  set delayed [odb::dbNet_create $block clock_tree_root_$root_delay]
  $delayed setSigType CLOCK
  foreach iterm [$tree_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  set buffer [odb::dbInst_create $block $tap_master clock_tree_delay_$root_delay]
  $buffer setLocation $port_x [expr {$port_y + ($root_delay + 1) * [ord::microns_to_dbu 1.08]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $delayed
  set tree_net $delayed
  incr root_delay
}

set root_delay 0
if {$shortfall > 0} {
  delay_root
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival clk slow] - $mean}]
  set needed [expr {min(16, int(ceil($shortfall / max($step, 5.0))))}]
  while {$root_delay < $needed} {
    delay_root
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
}

# Delay buffers in front of each pin's last buffer, while the pin is early by more than half a buffer
set delays {}
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  set target [tap_target $inst]
  set added 0
  while {$added < 16} {
    set before [pin_arrival $iterm]
    if {$target - $before < 10.0} {
      break
    }
    set last_buffer [[[dict get $taps [$inst getName]] getFirstOutput] getInst]
    set feed [[$last_buffer findITerm A] getNet]
    [$last_buffer findITerm A] disconnect
    set delayed [add_buffer $feed [beside_pin $inst $iterm]]
    [$last_buffer findITerm A] connect $delayed
    incr added
  }
  dict set delays [$inst getName] $added
}

# Fine step. Where a pin has delay buffers, the last two buffers take the sizes that bring it nearest its target,
# because one BUFx12 is 23 ps and the lanes' pipe inputs leave a window of about 25 ps between setup and hold.
# The trunk's driver keeps its size, since it drives the long wire from the port.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
foreach inst $partitions {
  if {[dict get $delays [$inst getName]] == 0} {
    continue
  }
  set iterm [$inst findITerm clk]
  set target [tap_target $inst]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set ahead [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  set best {}
  set best_error 1e9
  foreach ahead_size $sizes {
    $ahead swapMaster [$db findMaster $ahead_size]
    foreach driver_size $sizes {
      $driver swapMaster [$db findMaster $driver_size]
      set error [expr {abs([pin_arrival $iterm] - $target)}]
      if {$error < $best_error} {
        set best [list $ahead_size $driver_size]
        set best_error $error
      }
    }
  }
  $ahead swapMaster [$db findMaster [lindex $best 0]]
  $driver swapMaster [$db findMaster [lindex $best 1]]
}
global_connect
detailed_placement

# PARTITION CLOCK PINS
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set balance [open reports/cts_partitions.txt w]
puts $balance [format "top register mean arrival %.1f ps at the slow corner, %d root delay buffers" $mean $root_delay]
puts $balance "partition  pin arrival  target (ps), slow corner"
foreach inst $partitions {
  set target [tap_target $inst]
  puts $balance [format "%-10s %7.1f %7.1f" [$inst getName] [pin_arrival [$inst findITerm clk]] $target]
}
close $balance
puts [exec cat reports/cts_partitions.txt]

# SCAN SHIFT
# scan_en is left free for repair, so the shift paths between chained flops get hold repair as well.
read_constraints $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
# The top's global route keeps this stage's repair, so slew is repaired here against a tighter limit.
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? [list -slew_margin $::env(SLEW_MARGIN)] : {}}]
repair_design {*}$slew_margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
# Hold repair may use the HB delay cells, which the platform's *xp* pattern bars from other repair.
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
puts [exec cat reports/cts_partitions.txt]

# WRITE
write_db cts.odb
