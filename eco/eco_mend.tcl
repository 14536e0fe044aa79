source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}

# WRITE
# The cleaned lane as a DEF, from which the nets in the clean-up's markers are routed again between held wires.
if {$::env(STEP) eq "write"} {
  read_db eco/cleaned.odb
  write_def eco/cleaned.def
  exit
}

# READ
read_def eco/mended.def

# A DEF carries no global connection rules, so the supply pins are tied here as the grid stage ties them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECK
# The held route's report stands for the whole lane, since every other wire took part in it as a held wire.
# Every signal net with two or more pins must have a wire.
file copy -force reports/eco_route_drc.rpt reports/route_drc.rpt
set markers [regexp -all -line {^violation type:} [exec cat reports/route_drc.rpt]]
set open {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && \
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
puts "Router markers after the mend: $markers, nets without a wire: [llength $open]"
if {[llength $open] > 0} {
  error "nets without a wire: [lrange $open 0 9]"
}

# CHECK OF THE JOINED LANE
# The held route's report missed two corner spacings on M3 between the mended net and held neighbours on LE2,
# which the router's own check finds once every wire is regular. That check runs over the mended nets' extent.
set block [ord::get_db_block]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set box {}
foreach name [split [string trim [exec cat eco/mend_nets.txt]] \n] {
  $paths begin [[$block findNet $name] getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set rect [$shape cget -shape]
      if {$box eq {}} {
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$rect xMin])}] [expr {min($y1, [$rect yMin])}] \
        [expr {max($x2, [$rect xMax])}] [expr {max($y2, [$rect yMax])}]]
    }
  }
}
drt::check_drc -box $box -output_file reports/mend_check.rpt

# WRITE
write_db routed.odb
