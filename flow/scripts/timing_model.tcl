source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# One corner a session, because with several loaded every view gets the slow corner's clock-to-output.
set corner $::env(CORNER_NAME)
set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]

# READ
read_libraries $libraries
read_db final.odb
read_spef final.spef

# The port budgets follow the built tree. A load set after the parasitics is timed wrongly until they are read again.
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_spef final.spef

# TIMING MODEL
set view abstract/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# INPUT SLEW LIMIT
# write_timing_model writes no slew limit, so every signal input pin of the view is given the specification's
# 320 ps here. Without it the top's repair sees no limit at a partition pin and leaves the net into it unbuffered.
set inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend inputs [$bterm getName]
  }
}
set file [open $view]
set liberty [read $file]
close $file
if {![regexp {\n *time_unit *: *"1ps" *;} $liberty]} {
  error "$view is not in ps"
}
# Pins are edited from the end, so that the places found earlier stay valid.
set pins {}
foreach {match name indent} [regexp -all -indices -inline {\n *pin\("([^"]+)"\) \{\n( *)direction : input;} $liberty] {
  lappend pins [list $match $name $indent]
}
set limited 0
foreach pin [lreverse $pins] {
  lassign $pin match name indent
  if {[string range $liberty {*}$name] in $inputs} {
    set at [lindex $match 1]
    set liberty [string replace $liberty $at $at "[string index $liberty $at]\n[string range $liberty {*}$indent]max_transition : 320;"]
    incr limited
  }
}
if {$limited != [llength $inputs]} {
  error "$view: $limited of [llength $inputs] input pins found"
}
set file [open $view w]
puts -nonewline $file $liberty
close $file
