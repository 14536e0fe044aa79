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

# REGIONS
# The top's cells lie in the strips north and south of the engine, in the pin channel west of it and in the
# channels between the lanes of each row. Built as one tree, the tree's branch points fell on the engine and
# were legalized up to 48 um away, so the south strip hung on 110 to 150 um of unbuffered wire and was clocked
# about 80 ps after the north strip. Each region therefore gets trees of its own, fed by a trunk from the port.
set engine_box ""
foreach inst $partitions {
  if {[[$inst getMaster] getName] eq "lpm_engine"} {
    set engine_box [$inst getBBox]
  }
}
set north_row 1e12
set south_row -1e12
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] >= [$engine_box yMax]} {
    set north_row [expr {min($north_row, [$box yMin])}]
  } elseif {[$box yMax] <= [$engine_box yMin]} {
    set south_row [expr {max($south_row, [$box yMax])}]
  }
}

proc region_of {iterm} {
  global engine_box north_row south_row
  lassign [$iterm getAvgXY] found x y
  if {$y >= $north_row} {
    return north_lanes
  } elseif {$y >= [$engine_box yMax]} {
    return north
  } elseif {$y <= $south_row} {
    return south_lanes
  } elseif {$y <= [$engine_box yMin]} {
    return south
  }
  return channel
}

proc middle {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set clock_master [$db findMaster $::env(CLOCK_BUFFER)]
set clock_index 0

# A clock buffer at a location, driving a new net
proc clock_buffer {prefix input_net location} {
  global block clock_master clock_index
  set inst [odb::dbInst_create $block $clock_master ${prefix}_$clock_index]
  set net [odb::dbNet_create $block ${prefix}_net_$clock_index]
  incr clock_index
  $net setSigType CLOCK
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# CLOCK GATES
# Each gate is moved to the middle of its registers. A gate whose registers lie in more than one region keeps
# the largest group and is copied, with the same enables, for each of the others, so that no gated tree
# crosses the engine. Built across it, one gated tree left a leaf buffer 130 um from its registers (149 ps of slew).
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set gates {}
set gate_regions {north {} south {} channel {} north_lanes {} south_lanes {}}
set gated_nets {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [region_of $iterm] $iterm
    }
  }
  set largest ""
  dict for {region sinks} $groups {
    if {$largest eq "" || [llength $sinks] > [llength [dict get $groups $largest]]} {
      set largest $region
    }
  }
  $inst setLocation {*}[middle [dict get $groups $largest]]
  dict lappend gate_regions $largest $inst
  lappend gated_nets $gated
  dict for {region sinks} $groups {
    if {$region eq $largest} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$region]
    set copy_net [odb::dbNet_create $block [$gated getName]_$region]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[middle $sinks]
    $copy setPlacementStatus PLACED
    lappend gates $copy
    dict lappend gate_regions $region $copy
    lappend gated_nets $copy_net
    puts "Clock gate [$inst getName]: [llength $sinks] registers in the $region region on a copy"
  }
}

# TRUNK
# Each region is fed by a trunk buffer, at the west end of a strip, beside the port for the pin channel, and at
# the mouth of the channel between two lanes, fed from its strip's trunk. The free registers and the gates of a
# region hang on separate roots below that.
set region_sinks {north {} south {} channel {} north_lanes {} south_lanes {}}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
    dict lappend region_sinks [region_of $iterm] $iterm
  }
}
set port_box [$clock_port getBBox]
set port_x [expr {[$port_box xMax] + [ord::microns_to_dbu 3.0]}]
set port_y [$port_box yMin]
set roots {}
set root_nets {}
set trunks {}
set branch_regions {}
set trunk_nets {}
foreach region {north south channel north_lanes south_lanes} {
  set registers [dict get $region_sinks $region]
  set clocks [lmap gate [dict get $gate_regions $region] {$gate findITerm CLK}]
  if {[llength $registers] + [llength $clocks] == 0} {
    continue
  }
  lassign [middle [concat $registers $clocks]] sinks_x sinks_y
  switch $region {
    channel {
      set feed_net [clock_buffer clock_trunk $port_net [list $port_x $port_y]]
    }
    north_lanes - south_lanes {
      set strip [lindex [split $region _] 0]
      set strip_y [lindex [[[[dict get $trunk_nets $strip] getFirstOutput] getInst] getLocation] 1]
      set feed_net [clock_buffer clock_trunk [dict get $trunk_nets $strip] [list $sinks_x $strip_y]]
    }
    default {
      set feed_net [clock_buffer clock_trunk $port_net [list $port_x $sinks_y]]
    }
  }
  dict set trunk_nets $region $feed_net
  dict set trunks $region [[$feed_net getFirstOutput] getInst]
  foreach gate [dict get $gate_regions $region] {
    dict set branch_regions [$gate getName] $region
  }
  foreach {kind sinks} [list registers $registers gates $clocks] {
    if {[llength $sinks] == 0} {
      continue
    }
    set root_net [clock_buffer clock_root $feed_net [middle $sinks]]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $root_net
    }
    lappend root_nets $root_net
    if {$kind eq "registers"} {
      lappend roots [[$root_net getFirstOutput] getInst]
      dict set branch_regions [[[$root_net getFirstOutput] getInst] getName] $region
    }
  }
}
detailed_placement

# CLOCK TREE
# Every root and gated net is listed, so the builder makes one tree for each and balances none against
# another. The balance below does that.
set clock_nets [list ring_clk]
foreach net [concat $root_nets $gated_nets] {
  lappend clock_nets [$net getName]
}
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets \
  -clk_nets [join $clock_nets " "]

# LONG LEAVES
# The builder places a tree's leaf buffers on its own grid, so with few sinks a leaf can lie far from them. On T27
# the ring's input registers at the west edge hung on 80 um of wire from a leaf buffer at x = 82 um, with 84.7 ps of
# clock pin slew at the slow corner. Registers and gates more than 30 um from their leaf buffer move to a copy of
# it, fed from the same net and placed halfway to them, so that neither wire is longer than about 40 um.
set leaf_reach [ord::microns_to_dbu 30.0]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  lassign [$driver getAvgXY] found buffer_x buffer_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match INV* $master] \
          && abs($x - $buffer_x) + abs($y - $buffer_y) > $leaf_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_far]
  set copy_net [odb::dbNet_create $block [$net getName]_far]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [middle $far] far_x far_y
  $copy setLocation [expr {round(($far_x + $buffer_x) / 2.0)}] [expr {round(($far_y + $buffer_y) / 2.0)}]
  $copy setPlacementStatus PLACED
  puts "Leaf [$net getName]: [llength $far] sinks more than 30 um from [$buffer getName], on a copy of it"
}

# BALANCE
# Each branch, a gate or a root of free registers, is named by the clock cell at its input. The lead that all
# branches of a region share is taken up by delay buffers ahead of its trunk buffer. Then an early branch gets
# delay buffers beside its own cell, as many in each pass as its lead measures in buffers, until it is within
# half a buffer of the latest branch, and the last buffer is sized. Nothing is ever taken out, so the passes
# converge. All is measured at the slow corner.
set_propagated_clock [all_clocks]
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set delay_step 23.0
set delays {}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc branch_of {iterm members} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $members [$inst getName]]} {
      return [$inst getName]
    }
    set net [[clock_input $inst] getNet]
  }
  return ""
}

# Mean slow arrival (ps) of the clk registers behind each branch
proc branch_means {branches} {
  estimate_parasitics -placement
  set members [dict create {*}[concat {*}[lmap inst $branches {list [$inst getName] 1}]]]
  set times {}
  foreach {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [branch_of [sta::sta_to_db_pin $pin] $members]
    if {$name ne ""} {
      dict lappend times $name [expr {1e12 * [dict get $corners slow]}]
    }
  }
  return [dict map {name values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc delay_input {inst} {
  global delays
  set input [clock_input $inst]
  set feed [$input getNet]
  $input disconnect
  set net [clock_buffer clock_delay $feed [$inst getLocation]]
  $input connect $net
  dict lappend delays [$inst getName] [[$net getFirstOutput] getInst]
}

proc balance {branches targets} {
  global delay_step
  for {set pass 1} {$pass <= 8} {incr pass} {
    set means [branch_means $branches]
    set added 0
    foreach inst $branches {
      set early [expr {[dict get $targets [$inst getName]] - [dict get $means [$inst getName]]}]
      for {set count 0} {$count < round($early / $delay_step)} {incr count} {
        delay_input $inst
        incr added
      }
    }
    puts "Clock balance pass $pass: $added delay buffers"
    if {$added == 0} {
      break
    }
    detailed_placement
  }
}

# The last delay buffer of each branch takes the size that brings the branch nearest its target.
proc size_delays {branches targets} {
  global db delays delay_sizes
  set tuned {}
  foreach inst $branches {
    if {[dict exists $delays [$inst getName]]} {
      lappend tuned $inst
    }
  }
  set best {}
  foreach size $delay_sizes {
    foreach inst $tuned {
      [lindex [dict get $delays [$inst getName]] end] swapMaster [$db findMaster $size]
    }
    set means [branch_means $tuned]
    foreach inst $tuned {
      set name [$inst getName]
      set error [expr {abs([dict get $means $name] - [dict get $targets $name])}]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $size $error]
      }
    }
  }
  foreach inst $tuned {
    [lindex [dict get $delays [$inst getName]] end] swapMaster [$db findMaster [lindex [dict get $best [$inst getName]] 0]]
  }
}

# Free registers' roots and gates to the latest of them
set branches [concat $roots $gates]
set means [branch_means $branches]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set targets [dict map {name mean} $means {set latest}]
# A strip's trunk also feeds the channel between its lanes, whose trunk then takes what remains of its own lead.
set taken {}
dict for {region trunk} $trunks {
  set lead 1e9
  dict for {name mean} $means {
    if {[string match $region* [dict get $branch_regions $name]]} {
      set lead [expr {min($lead, $latest - $mean)}]
    }
  }
  set strip [lindex [split $region _] 0]
  if {$strip ne $region && [dict exists $taken $strip]} {
    set lead [expr {$lead - [dict get $taken $strip] * $delay_step}]
  }
  for {set count 0} {$count < int($lead / $delay_step)} {incr count} {
    delay_input $trunk
  }
  dict set taken $region $count
  puts [format "Clock balance: %d delay buffers ahead of the %s trunk" $count $region]
}
detailed_placement
balance $branches $targets
size_delays $branches $targets

set means [branch_means $branches]
set report [open reports/cts_balance.txt w]
puts $report [format "branch target %.1f ps at the slow corner, %d delay buffers" $latest [llength [concat {*}[dict values $delays]]]]
dict for {region trunk} $trunks {
  set count [expr {[dict exists $delays [$trunk getName]] ? [llength [dict get $delays [$trunk getName]]] : 0}]
  puts $report [format "%s trunk: %d delay buffers" $region $count]
}
puts $report "branch                                                         mean (ps)  delay buffers"
foreach inst $branches {
  set name [$inst getName]
  puts $report [format "%-60s %6.1f %3d" $name [dict get $means $name] \
    [expr {[dict exists $delays $name] ? [llength [dict get $delays $name]] : 0}]]
}
close $report
detailed_placement

# PORT BUDGETS
# With the tree built, the constraints are read again, so the port delays count from the mean clock arrival.
# The tree's wires are estimated first, because the reference register is chosen from the arrivals they give.
estimate_parasitics -placement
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
dict for {name delay} $insertion {
  if {![string is double -strict $delay]} {
    error "CLOCK_INSERTION gives $name no insertion delay ($delay)"
  }
}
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
# The trunk to a pin is repeated along the pin channel and then along the strip, because an unrepeated wire of
# 250 um to a south lane kept its delay at the fast corner while the top's tree sped up, and the lane's pipe
# inputs missed hold there by up to 95 ps.
set repeater_step [ord::microns_to_dbu 50.0]
set taps {}
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  set trunk [add_buffer $port_net [list $port_x $port_y]]
  lassign [beside_pin $inst $iterm] pin_x pin_y
  set corner_distance [expr {abs($pin_y - $port_y)}]
  set length [expr {$corner_distance + abs($pin_x - $port_x)}]
  for {set along $repeater_step} {$along < $length - $repeater_step / 2} {incr along $repeater_step} {
    if {$along <= $corner_distance} {
      set location [list $port_x [expr {$port_y + ($pin_y > $port_y ? $along : -$along)}]]
    } else {
      set across [expr {$along - $corner_distance}]
      set location [list [expr {$port_x + ($pin_x > $port_x ? $across : -$across)}] $pin_y]
    }
    set trunk [add_buffer $trunk $location]
  }
  set last [add_buffer $trunk [list $pin_x $pin_y]]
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
