set mode $::env(MODE)
set corner $::env(CORNER)
set item "$mode/$corner"

proc result {ok text} {
  puts "[expr {$ok ? {ok   } : {MISS }}] $text"
}

# The lines that a report command prints, captured.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$command: $message"
  }
  return $text
}

# LIBRARIES AND NETLISTS
# The kit's Liberty has timing groups on output ports (STA-1212), which are harmless.
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design lpm_top

# PARASITICS
# Each partition copy gets its level's parasitics under its instance name. They are read again after the
# constraints, because a load set by the SDC after a SPEF is timed wrongly until the SPEF is read again.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach {instance spef} $::env(PARTITION_SPEFS) {
    read_spef -path $instance $spef
  }
}
read_parasitics

# CONSTRAINTS
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
read_parasitics

# ANNOTATION
# A driver whose net reaches no load (an unread SRAM bit, an unused scan input) has nothing to annotate.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return 1
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} $text -> \
       count names partial partial_names]} {
  result 0 "parasitics/$item: report not understood"
} else {
  set unannotated {}
  set unloaded 0
  set names [split [string trim $names] "\n"]
  if {[llength $names] != $count} {
    result 0 "parasitics/$item: $count unannotated drivers counted but [llength $names] listed"
  }
  foreach name $names {
    set name [string trim $name]
    if {[has_load $name]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
  result [expr {[llength $unannotated] == 0 && $partial == 0}] \
    "parasitics/$item: [llength $unannotated] unannotated and $partial partially annotated drivers with loads,\
     $unloaded without load ($::env(PARASITICS))"
  foreach name [concat [lrange $unannotated 0 19] [lrange [split [string trim $partial_names] "\n"] 0 19]] {
    puts "      [string trim $name]"
  }
}

# ENDPOINTS
set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock}]
set counts [regexp -all -inline {There (?:is|are) (\d+) [^.]*} $text]
set problems 0
foreach {line number} $counts {
  incr problems $number
}
result [expr {$problems == 0 && [regexp -all -line {^Warning} $text] == [llength $counts] / 2}] \
  "constrained/$item: $problems unconstrained endpoints or unclocked register pins of [sta::endpoint_count] endpoints"
set registers {}
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  dict incr registers [expr {[regexp {^(u_lane\d|u_engine)/} $name -> level] ? $level : "top"}]
}
puts "      registers: [join [lmap {level count} $registers {string cat "$level $count"}] {, }]"
foreach line [lrange [regexp -all -inline -line {^  \S.*$} $text] 0 9] {
  puts "      [string trim $line]"
}

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  result [expr {$worst >= 0.0}] \
    "$check/$item: worst slack [sta::format_time $worst 1] ps, total negative [sta::format_time $total 1] ps"
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap input_pins} -digits 1 \
    > $::env(REPORTS)/${check}_$mode\_$corner.txt
}
