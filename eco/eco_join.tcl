source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def eco/routed.def

# A DEF carries no global connection rules, so the supply pins are tied here as the grid stage ties them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECK
# The router's markers are counted from its report, and every signal net with two or more pins must have a wire.
set markers [regexp -all -line {^violation type:} [exec cat reports/eco_route_drc.rpt]]
set open {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && \
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
puts "Router markers between held wires: $markers, nets without a wire: [llength $open]"
if {[llength $open] > 0} {
  error "nets without a wire: [lrange $open 0 9]"
}

# WRITE
write_db eco/joined.odb
