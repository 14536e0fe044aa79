set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)

proc read_libraries {{libs SLOW_LIBS}} {
  foreach lef $::env(STAGE_LEFS) {
    read_lef $lef
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env($libs) {
    read_liberty $lib
  }
}

# The constraints are read with their messages captured, and any warning stops the stage.
# A name that matches nothing is only a warning in OpenSTA.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {$warnings > 0} {
    error "$sdc: $warnings warnings while reading the constraints"
  }
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

# Standard-cell area with each flop counted at the size of its scan twin, which scan.tcl puts in its place
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
      set master [$db findMaster SDFH${drive}_$suffix]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Macros must lie inside the core, on the placement grid, in an orientation that their LEF allows, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend errors "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend errors "$name is off the placement grid"
    }
    set master [$inst getMaster]
    set allowed {R0}
    if {[$master getSymmetryX]} {
      lappend allowed MX
    }
    if {[$master getSymmetryY]} {
      lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
      lappend allowed R180
    }
    if {[$inst getOrient] ni $allowed} {
      lappend errors "$name is placed [$inst getOrient], which its LEF does not allow"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    error "illegal macro placement:\n  [join $errors "\n  "]"
  }
  puts "Macros: [llength $macros] placed legally"
}

# Every instance must have both supply pins on the grid's nets.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Every endpoint must be constrained in the functional mode. A path bounded only by set_max_delay (an asynchronous
# input into its synchroniser) counts as constrained, and a scan output is let through until the chains are stitched.
# UNTIMED_ENDPOINTS names any other endpoint that is known to carry a constant.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  set allowed [expr {[info exists ::env(UNTIMED_ENDPOINTS)] ? $::env(UNTIMED_ENDPOINTS) : {}}]
  set failures {}
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      if {![string match "*unconstrained endpoint*" $section]} {
        lappend failures $section
      }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match "*unconstrained endpoint*" $section]} {
      continue
    }
    if {[string match scan_out* $name] && [llength [get_ports -quiet $name]] == 1} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins]] > 0} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set known 1
      }
    }
    if {!$known} {
      lappend failures "unconstrained endpoint $name"
    }
  }
  puts -nonewline $log
  if {[llength $failures] > 0} {
    error "check_setup:\n  [join [lrange $failures 0 19] "\n  "]"
  }
}

# PIN PLACEMENT
proc port_order {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {($bit_b eq "" ? 0 : $bit_b) - ($bit_a eq "" ? 0 : $bit_a)}]
}

# M4 and M5 tracks both run at a 48 nm pitch from a 12 nm offset.
proc spread_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / [llength $names]}]
  set pitch 0.048
  set offset 0.012
  if {$edge in {top bottom}} {
    set layer $::env(PIN_LAYER_VERTICAL)
    set size {0.024 0.240}
  } else {
    set layer $::env(PIN_LAYER_HORIZONTAL)
    set size {0.240 0.024}
  }
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit on $edge between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [expr {$offset + round(($from + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
    switch $edge {
      top    { set location "$along [microns [$die yMax]]" }
      bottom { set location "$along [microns [$die yMin]]" }
      left   { set location "[microns [$die xMin]] $along" }
      right  { set location "[microns [$die xMax]] $along" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}


proc check_pins {} {
  set unplaced 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      puts "Unplaced pin [$bterm getName]"
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    error "$unplaced pins have no place"
  }
}
