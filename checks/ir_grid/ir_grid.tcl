# READ
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The kit's LEF gives M8 and M9 no resistance, so they take the extraction rules' figure per um at minimum width.
set_cmd_units -resistance kOhm -distance um
foreach {layer resistance} $::env(LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}

# FEED POINTS
# The solver reads a feed point as x, y, size and volts, and feeds the net's top layer there. Each point takes
# the width of the strap under it as its size.
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set wires {}
  set top_level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict lappend wires [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set volts [expr {$rail eq "VDD" ? $::env(SUPPLY) : 0.0}]
  set points [open $::env(OUT)/$rail.points]
  set sources [open $::env(OUT)/$rail.sources w]
  while {[gets $points line] >= 0} {
    lassign $line layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set size 0
    if {[dict exists $wires $layer] && [[$tech findLayer $layer] getRoutingLevel] == $top_level} {
      foreach wire [dict get $wires $layer] {
        lassign $wire x0 y0 x1 y1
        if {$x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1} {
          set size [expr {max($size, min($x1 - $x0, $y1 - $y0))}]
        }
      }
    }
    if {$size == 0} {
      puts "OFF GRID $rail $layer $x $y"
      continue
    }
    puts $sources [format "%.4f,%.4f,%.4f,%.4f" $x $y [expr {double($size) / $dbu}] $volts]
  }
  close $points
  close $sources
}

# PARTITION SINKS
# The solver gives an instance one terminal node and ties it with 1 mOhm to the centre of each pin shape, so a
# partition's whole current would enter its M6 straps on its vertical centre line. Each partition's supply pins
# are therefore disconnected here and tiled with sink cells, one per strap piece about as long as the partition's
# M5 strap pitch, which share the partition's power by length. Nothing is written back.
set pieces {}
set sizes {}
foreach {partition_master power} $::env(PARTITION_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach rail {VDD VSS} {
      set iterm [$inst findITerm $rail]
      set net [$iterm getNet]
      set strap_pieces {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set horizontal [expr {[$rect dx] >= [$rect dy]}]
        set length [expr {$horizontal ? [$rect dx] : [$rect dy]}]
        set count [expr {max(1, round($length / ($::env(SINK_PITCH) * $dbu)))}]
        for {set index 0} {$index < $count} {incr index} {
          set start [expr {$index * $length / $count}]
          set end [expr {($index + 1) * $length / $count}]
          if {$horizontal} {
            set box [list [expr {[$rect xMin] + $start}] [$rect yMin] [expr {[$rect xMin] + $end}] [$rect yMax]]
          } else {
            set box [list [$rect xMin] [expr {[$rect yMin] + $start}] [$rect xMax] [expr {[$rect yMin] + $end}]]
          }
          set size [list $rail [$layer getName] [expr {[lindex $box 2] - [lindex $box 0]}] \
            [expr {[lindex $box 3] - [lindex $box 1]}]]
          if {![dict exists $sizes $size]} {
            dict set sizes $size ir_sink_[dict size $sizes]
          }
          lappend strap_pieces [list [dict get $sizes $size] $box [expr {$end - $start}]]
        }
      }
      $iterm disconnect
      lappend pieces [list $inst $partition_master $rail $net $power $strap_pieces]
    }
  }
}

# The sink cells come from a LEF written here, so that the timer knows them as cells.
set lef [open $::env(OUT)/sinks.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {size name} $sizes {
  lassign $size rail layer width height
  set dimensions [format "%.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [join $dimensions " BY "] ;"
  puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE [expr {$rail eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $lef "    PORT\n      LAYER $layer ;\n        RECT 0 0 $dimensions ;\n    END\n  END $rail\nEND $name"
}
puts $lef "END LIBRARY"
close $lef
read_lef $::env(OUT)/sinks.lef

set sink_power {}
foreach entry $pieces {
  lassign $entry inst partition_master rail net power strap_pieces
  set total 0
  foreach piece $strap_pieces {
    incr total [lindex $piece 2]
  }
  set index 0
  foreach piece $strap_pieces {
    lassign $piece name box length
    set sink [odb::dbInst_create $block [[ord::get_db] findMaster $name] ir_sink_[$inst getName]_${rail}_$index]
    $sink setOrigin {*}[lrange $box 0 1]
    $sink setPlacementStatus FIRM
    [$sink findITerm $rail] connect $net
    dict set sink_power [$sink getName] [expr {$power * $length / double($total)}]
    incr index
  }
  puts "SINKS [$inst getName] $partition_master $rail $index"
}

# TOP CELL POWER
# The top's own cells take their power from the timer at the typical corner, with the sign-off run's activity.
read_spef $::env(SPEF)
read_sdc $::env(SDC)
# The activity file keeps its figures in the ::so namespace, which it expects to exist.
namespace eval ::so {}
source $::env(ACTIVITY)
report_power
dict for {name power} $sink_power {
  set_pdnsim_inst_power -inst $name -power $power
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $::env(OUT)/$rail.sources -voltage_file $::env(OUT)/$rail.voltage.csv \
    -error_file $::env(OUT)/$rail.errors.txt
}
puts "IR GRID DONE"
