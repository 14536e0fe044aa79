source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_db final.odb

# The SDC commands that set budgets are recorded as each mode's constraints are read, and then carried out.
foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_case_analysis} {
  rename $command sdc_$command
  proc $command {args} "record $command \$args\nsdc_$command {*}\$args"
}

proc record {command words} {
  global mode periods uncertainties budgets
  set values {}
  set options {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -name -period -reference_pin -waveform}} {
      dict set options $word [lindex $words [incr index]]
    } elseif {[string match -* $word] && ![string is double $word]} {
      dict set options $word 1
    } else {
      lappend values $word
    }
  }
  switch $command {
    create_clock {
      set name [expr {[dict exists $options -name] ? [dict get $options -name] : [get_full_name [lindex $values 0]]}]
      dict set periods $mode $name [dict get $options -period]
      foreach port [lindex $values 0] {
        dict set budgets [get_full_name $port] $mode clock $name
      }
    }
    set_clock_uncertainty {
      if {[dict exists $options -setup]} {
        foreach clock [lindex $values 1] {
          dict set uncertainties $mode [get_full_name $clock] [lindex $values 0]
        }
      }
    }
    set_input_delay - set_output_delay {
      lassign $values delay objects
      set clock [dict get $options -clock]
      set sides [expr {[dict exists $options -max] ? "max" : [dict exists $options -min] ? "min" : "max min"}]
      foreach port $objects {
        foreach side $sides {
          dict set budgets [get_full_name $port] $mode $side [list $clock $delay]
        }
      }
    }
    set_case_analysis {
      lassign $values value objects
      foreach object $objects {
        dict set budgets [get_full_name $object] $mode case $value
      }
    }
  }
}

set budgets {}
set periods {}
set uncertainties {}
foreach {mode sdc} $::env(BUDGET_SDCS) {
  read_sdc $sdc
}
set modes [dict keys $periods]

# TABLE
# One line a port, or a bus where every bit has the same budgets. Outside is the delay beyond the port from the
# clock's mean arrival at the registers; inside is what the period leaves after it and the setup uncertainty.
proc cells {name mode} {
  global budgets periods uncertainties
  set found [expr {[dict exists $budgets $name $mode] ? [dict get $budgets $name $mode] : {}}]
  if {[dict exists $found clock]} {
    return [list "clock [dict get $found clock]" "" ""]
  }
  if {[dict exists $found case]} {
    return [list "case [dict get $found case]" "" ""]
  }
  if {![dict exists $found max]} {
    return [list none "" ""]
  }
  lassign [dict get $found max] clock outside
  set minimum [expr {[dict exists $found min] ? [lindex [dict get $found min] 1] : "none"}]
  set inside [expr {[dict get $periods $mode $clock] - $outside - [dict get $uncertainties $mode $clock]}]
  return [list "$clock $outside" $minimum [format %g $inside]]
}

set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} {
    continue
  }
  set line [list [string tolower [get_property $port direction]]]
  foreach mode $modes {
    lappend line {*}[cells $name $mode]
  }
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
  dict lappend rows [list $base $line] $bit
}

set file [open $::env(BUDGET_FILE) w]
set format "%-24s %-6s[string repeat { %-14s %-8s %-8s} [llength $modes]]"
set heading [list port dir]
foreach mode $modes {
  lappend heading "$mode outside" "min" "inside"
}
puts $file [format $format {*}$heading]
foreach key [lsort -index 0 [dict keys $rows]] {
  lassign $key base line
  set bits [dict get $rows $key]
  if {$bits eq [list {}]} {
    set name $base
  } else {
    set bits [lsort -integer $bits]
    set name "$base\[[lindex $bits end]:[lindex $bits 0]\]"
    # Bits with the same budgets that do not make one run are listed one by one.
    if {[llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
      set name "$base\[[join [lreverse $bits] ,]\]"
    }
  }
  puts $file [format $format $name {*}$line]
}
puts $file ""
puts $file "Times in ps. Clocks:"
foreach mode $modes {
  dict for {clock period} [dict get $periods $mode] {
    puts $file "  $mode $clock period $period, setup uncertainty [dict get $uncertainties $mode $clock]"
  }
}
close $file
