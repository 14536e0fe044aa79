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
# The router does not weigh corner spacing against held wires, which the sign-off checker does. Every signal
# net with two or more pins must have a wire.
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

# WRITE
write_db routed.odb
