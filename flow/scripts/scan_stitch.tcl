source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_db placed.odb

set db [ord::get_db]
set block [ord::get_db_block]
set suffix ASAP7_75t_L

# CHAINS BY CLOCK
# A flop's clock is the port that its clock pin reaches back through gates and buffers.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

# Chains per clock port, each a list of scan_in and scan_out bits
if {$design eq "lpm_top"} {
  set chains {clk {10} ring_clk {11}}
} else {
  set chains {clk {0 1}}
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains $port]} {
    error "[$inst getName] is clocked from '$port', which has no scan chain"
  }
  dict lappend flops $port $inst
}

# ORDER
# Flops are taken in a serpentine over strips that run away from the scan ports' edge, so consecutive flops
# are neighbours. A clock's sequence is then cut into its chains at equal lengths.
set strip 4.32
proc port_edge {name} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set distances [list \
    [expr {[$box xMin] - [$die xMin]}] left [expr {[$die xMax] - [$box xMax]}] right \
    [expr {[$box yMin] - [$die yMin]}] bottom [expr {[$die yMax] - [$box yMax]}] top]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

proc serpentine {insts across} {
  set strip_dbu [ord::microns_to_dbu $::strip]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$across eq "x"} {
      set band [expr {$x / $strip_dbu}]
      set along [expr {$band % 2 ? -$y : $y}]
    } else {
      set band [expr {$y / $strip_dbu}]
      set along [expr {$band % 2 ? -$x : $x}]
    }
    lappend keyed [list $band $along $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Flops behind one clock gate stay together, because shift paths between gated branches of the tree
# carry the branches' skew and need hold buffers. Groups follow the mean position of their flops in the serpentine.
proc group_by_clock_net {sequence} {
  set groups {}
  set position 0
  foreach inst $sequence {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] $inst
    dict lappend positions [$net getName] $position
    incr position
  }
  set keyed {}
  dict for {net positions_of_net} $positions {
    lappend keyed [list [expr {double([tcl::mathop::+ {*}$positions_of_net]) / [llength $positions_of_net]}] $net]
  }
  set result {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend result {*}[dict get $groups [lindex $item 1]]
  }
  return $result
}

proc is_sync_first_stage {inst} {
  return [string match "*_sync.stage1*" [$inst getName]]
}

# A flop that reset clears whatever its enable, by the cell type that synthesis left in its name
proc is_reset_flop {inst} {
  set name [$inst getName]
  return [expr {[string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name]}]
}

proc ends_known {inst} {
  return [expr {[is_reset_flop $inst] && ![is_sync_first_stage $inst]}]
}

proc known_flops {chain} {
  set result {}
  foreach inst $chain {
    if {[ends_known $inst]} {
      lappend result $inst
    }
  }
  return $result
}

# PORT BUFFERS
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# STITCH
set report [open reports/scan_chains.txt w]
puts $report "chain length clock"
set order [open reports/scan_order.txt w]
puts $order "chain position flop inverted"
set inverter_master [$db findMaster INVx2_$suffix]
set buffer_master [$db findMaster BUFx2_$suffix]

dict for {port bits} $chains {
  set edge [port_edge scan_in\[[lindex $bits 0]\]]
  set members [dict get $flops $port]
  set across [expr {$edge in {top bottom} ? "x" : "y"}]
  set sequence [group_by_clock_net [serpentine $members $across]]
  set count [llength $sequence]
  set pieces [llength $bits]

  # Pieces of the sequence, each started from the end nearer its scan input
  set piece_chains {}
  for {set index 0} {$index < $pieces} {incr index} {
    set bit [lindex $bits $index]
    set chain [lrange $sequence [expr {$index * $count / $pieces}] [expr {($index + 1) * $count / $pieces - 1}]]
    set in_box [[lindex [[$block findBTerm scan_in\[$bit\]] getBPins] 0] getBBox]
    lassign [[lindex $chain 0] getLocation] first_x first_y
    lassign [[lindex $chain end] getLocation] last_x last_y
    set to_first [expr {abs($first_x - [$in_box xMin]) + abs($first_y - [$in_box yMin])}]
    set to_last [expr {abs($last_x - [$in_box xMin]) + abs($last_y - [$in_box yMin])}]
    if {$to_last < $to_first} {
      set chain [lreverse $chain]
    }
    lappend piece_chains $chain
  }

  # A piece with no flop that reset clears takes the one nearest its end from a piece that has two or more.
  for {set index 0} {$index < $pieces} {incr index} {
    set chain [lindex $piece_chains $index]
    if {[llength [known_flops $chain]] > 0} {
      continue
    }
    lassign [[lindex $chain end] getLocation] end_x end_y
    set borrowed ""
    set best_distance 1e18
    for {set other 0} {$other < $pieces} {incr other} {
      set candidates [known_flops [lindex $piece_chains $other]]
      if {[llength $candidates] < 2} {
        continue
      }
      foreach inst $candidates {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$distance < $best_distance} {
          set borrowed $inst
          set best_distance $distance
          set donor $other
        }
      }
    }
    if {$borrowed ne ""} {
      set donor_chain [lindex $piece_chains $donor]
      set position [lsearch -exact $donor_chain $borrowed]
      lset piece_chains $donor [lreplace $donor_chain $position $position]
      lset piece_chains $index [concat $chain [list $borrowed]]
    }
  }

  for {set index 0} {$index < $pieces} {incr index} {
    set bit [lindex $bits $index]
    set chain [lindex $piece_chains $index]
    set in_box [[lindex [[$block findBTerm scan_in\[$bit\]] getBPins] 0] getBBox]

    # The chain ends on the last flop that reset clears, so that scan_out is known after reset, or failing that on
    # the last flop that is not a synchroniser's first stage, whose metastable output would reach scan_out.
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && ![ends_known [lindex $chain $last]]} {
      incr last -1
    }
    if {![ends_known [lindex $chain $last]]} {
      set last [expr {[llength $chain] - 1}]
      while {[is_sync_first_stage [lindex $chain $last]]} {
        incr last -1
      }
    }
    if {$last < [llength $chain] - 1} {
      set moved [lrange $chain $last+1 end]
      set chain [concat [lrange $chain 0 $last-1] $moved [lindex $chain $last]]
    }

    # Scan input through a port buffer to the first flop
    set in_net [[$block findBTerm scan_in\[$bit\]] getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$bit]
    set buffered [new_net scan_in_buffered_$bit]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $buffered
    place_near $buffer [$in_box xMin] [$in_box yMin]

    # Each flop shifts from its predecessor's QN, so every stage inverts.
    set previous $buffered
    set position 0
    foreach flop $chain {
      set scan_pin [$flop findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $order "$bit $position [$flop getName] [expr {$position % 2}]"
      incr position
    }

    # An odd chain ends on an inverter, so that scan_out returns scan_in unchanged after one shift per flop.
    set length [llength $chain]
    if {$length % 2} {
      lassign [[lindex $chain end] getLocation] x y
      set inverter [odb::dbInst_create $block $inverter_master scan_out_inverter_$bit]
      set inverted [new_net scan_out_inverted_$bit]
      [$inverter findITerm A] connect $previous
      [$inverter findITerm Y] connect $inverted
      place_near $inverter $x $y
      set previous $inverted
    }

    # The port buffer that held scan_out at zero now takes the chain's end, and its tie cell goes.
    set out_net [[$block findBTerm scan_out\[$bit\]] getNet]
    set out_buffer [[lindex [$out_net getITerms] 0] getInst]
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }

    puts $report "$bit $length $port"
  }
}
close $order
close $report

# CHECK
# Every scan input is now driven by another flop or a port buffer, and no flop shifts from itself.
set looped 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      incr looped
    }
  }
}
if {$looped > 0} {
  error "$looped scan flops still shift from their own output"
}
puts [exec cat reports/scan_chains.txt]

# WRITE
write_db stitched.odb
