# Leaves whose flops are clocked more than half of CLOCK_SPREAD (ps) from the median arrival at the slow corner
# are moved by resizing their buffer a few steps at a time. A late leaf that already has the largest buffer is
# fed from the net ahead of the buffer that drives it. An early leaf that already has the smallest buffer, or
# hangs on a clock gate or a branch of the tree, gets one more buffer in front of its flops. Arrivals are
# measured again after each pass.
set tolerance [expr {$::env(CLOCK_SPREAD) / 2.0}]
set balance_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set buffer_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set_propagated_clock [all_clocks]

# Register clock pins by the net that drives them, with their arrivals (ps)
proc leaf_arrivals {} {
  set leaves {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaves [[$iterm getNet] getName] [list $iterm [expr {1e12 * [dict get $corners slow]}]]
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set block [ord::get_db_block]
set balance_index 0
for {set pass 1} {$pass <= 12} {incr pass} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals]
  set times {}
  dict for {name sinks} $leaves {
    lappend times {*}[lmap sink $sinks {lindex $sink 1}]
  }
  set middle [median $times]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts [format "Clock balance pass %d: median %.1f ps, spread %.1f ps" $pass $middle $spread]
  if {$spread <= $::env(CLOCK_SPREAD) || $pass == 12} {
    break
  }

  set changes 0
  dict for {name sinks} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }

    set master [[$driver getMaster] getName]
    set size [lsearch $buffer_sizes [regsub {_ASAP7_75t_.*$} $master ""]]
    set suffix [regsub {^[^_]*} $master ""]
    set steps [expr {1 + int((abs($mean - $middle) - $tolerance) / 10.0)}]

    set skip 0
    if {[string match BUF* $master]} {
      set parent [driver_of [[$driver findITerm A] getNet]]
      set skip [expr {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]}]
    }

    # Late leaf: a larger buffer, or skip the buffer ahead of its driver
    if {$mean > $middle + $tolerance} {
      if {$size >= 0 && $size < [llength $buffer_sizes] - 1 && !($skip && $steps > 2)} {
        set size [expr {min($size + $steps, [llength $buffer_sizes] - 1)}]
        $driver swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $size]$suffix]
        incr changes
      } elseif {$skip} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect [[$parent findITerm A] getNet]
        incr changes
        puts [format "  late %s (%.1f ps): %s fed ahead of %s" $name $mean [$driver getName] [$parent getName]]
      }
      continue
    }

    # Early leaf: a smaller buffer, or one more buffer in front of its flops
    if {$mean < $middle - $tolerance} {
      set branches 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          incr branches
        }
      }
      if {$size > 0 && $branches == 0 && $steps <= 2} {
        set size [expr {max($size - $steps, 0)}]
        $driver swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $size]$suffix]
        incr changes
        continue
      }
      set points [lmap sink $sinks {[[lindex $sink 0] getInst] getLocation}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      while {[$block findInst clkbuf_balance_[incr balance_index]] ne "NULL"} {}
      set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$balance_index]
      set branch [odb::dbNet_create $block clk_balance_$balance_index]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr changes
      puts [format "  early %s (%.1f ps): %d flops behind %s" $name $mean [llength $sinks] [$buffer getName]]
    }
  }
  if {$changes == 0} {
    break
  }
}
