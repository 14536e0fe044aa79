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

# CLOCK INSERTION
# The top taps the clock pin directly, so the insertion that it needs is read here, where the pin has no driving
# cell. Each register's arrival is midway between early and late, as in the top's own mean.
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set file [open abstract/${design}_insertion_$corner.txt w]
puts $file [format "insertion_ps %.1f min_ps %.1f max_ps %.1f registers %d" [mean_clock_arrival clk] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $file
puts [exec cat abstract/${design}_insertion_$corner.txt]

# CONSTRAINED PINS
# Each input pin's setup and hold arcs, as {pin arc} pairs, for example {lk_req_key[12] hold_rising}
set file [open $view]
set liberty [read $file]
close $file
if {![regexp {\n *time_unit *: *"1ps" *;} $liberty]} {
  error "$view is not in ps"
}
set arcs {}
set pin ""
foreach line [split $liberty "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {![regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    continue
  }
  if {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
    lappend arcs [list $pin $type]
  } elseif {![regexp {^(rising_edge|falling_edge|combinational|(min|max)_clock_tree_path)$} $type]} {
    error "$view: $pin has a $type arc, which the derate fold does not cover"
  }
}

# DERATE FOLD
# write_timing_model times the partition without the SDC's derates, and the top derates delay arcs but not checks,
# so the view's setup and hold constraints would be timed at nominal delay at the top. Each constraint is therefore
# timed inside the partition with the derates and without, and the difference is added to its table.
# Setup is the data delay plus the register's setup less the capture clock's delay, and hold the clock's delay
# plus the hold less the data delay. Uncertainty and clock pessimism are left out, as write_timing_model does.
proc requirement {port transition arc} {
  regexp {^(setup|hold)_(rising|falling)$} $arc -> role edge
  set worst ""
  foreach path_end [find_timing_paths -${transition}_from $port -path_delay [dict get {setup max hold min} $role] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path_end check_role] ne $role || [[$path_end target_clk_edge] transition] ne [dict get {rising ^ falling v} $edge]} {
      continue
    }
    set points [get_property $path_end points]
    set start [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] [get_full_name $port]]
    if {$start < 0} {
      error "a path from [get_full_name $port] does not pass the pin"
    }
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points $start] arrival]}]
    set clock [sta::time_sta_ui [$path_end target_clk_delay]]
    set margin [sta::time_sta_ui [$path_end margin]]
    set value [expr {$role eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no $arc check from a $transition at [get_full_name $port]"
  }
  return $worst
}

set derated {}
foreach arc $arcs {
  lassign $arc pin type
  foreach transition {rise fall} {
    dict set derated $pin $type $transition [requirement [get_ports $pin] $transition $type]
  }
}
unset_timing_derate
set folds {}
set figures [open abstract/${design}_derates_$corner.txt w]
puts $figures "pin arc transition nominal_ps derated_ps added_ps"
foreach arc $arcs {
  lassign $arc pin type
  foreach transition {rise fall} {
    set nominal [requirement [get_ports $pin] $transition $type]
    set with_derates [dict get $derated $pin $type $transition]
    dict set folds $pin $type $transition [expr {$with_derates - $nominal}]
    puts $figures [format "%s %s %s %.2f %.2f %.2f" $pin $type $transition $nominal $with_derates \
      [expr {$with_derates - $nominal}]]
  }
}
close $figures

# INPUT SLEW LIMIT
# write_timing_model writes no slew limit, so every signal input pin of the view is given the specification's
# 320 ps here. Without it the top's repair sees no limit at a partition pin and leaves the net into it unbuffered.
set inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend inputs [$bterm getName]
  }
}

# EDIT
# The view is edited line by line: the fold is added to every value of a constraint table, and the slew limit
# follows the direction of each signal input pin.
set sdc [file tail $::env(FUNC_SDC)]
set edited {}
set pin ""
set header 0
set type ""
set table ""
set in_values 0
set limited 0
set folded 0
foreach line [split $liberty "\n"] {
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
  if {[regexp {^(\s*)comment\s*:\s*"";$} $line -> indent]} {
    set line "${indent}comment : \"setup and hold constraints include the early and late derates of $sdc\";"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set header 1
    set type ""
    set table ""
    lappend edited $line
    continue
  } elseif {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $header && $pin in $inputs} {
    lappend edited $line "${indent}max_transition : 320;"
    incr limited
    set header 0
    continue
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
    set table ""
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> table]} {
    if {![dict exists $folds $pin $type $table]} {
      error "$view: $pin has a $table constraint under $type with no fold"
    }
  } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
    set in_values 1
  }
  if {$in_values} {
    set fold [dict get $folds $pin $type $table]
    set shifted ""
    set at 0
    foreach match [regexp -all -indices -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $line] {
      lassign $match first last
      append shifted [string range $line $at [expr {$first - 1}]]
      append shifted [format %.5f [expr {[string range $line $first $last] + $fold}]]
      set at [expr {$last + 1}]
    }
    set line $shifted[string range $line $at end]
    incr folded
    if {[string match *)\;* $line]} {
      set in_values 0
      set table ""
    }
  }
  set header 0
  lappend edited $line
}
if {$limited != [llength $inputs]} {
  error "$view: $limited of [llength $inputs] input pins found"
}
if {$folded < 2 * [llength $arcs]} {
  error "$view: $folded constraint tables folded for [llength $arcs] arcs"
}
set file [open $view w]
puts -nonewline $file [join $edited "\n"]
close $file
puts "Derate fold: [llength $arcs] setup and hold arcs, $folded tables"
