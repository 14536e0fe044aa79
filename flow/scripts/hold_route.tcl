source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl

# ROUTED HOLD REPAIR
# The global-route hold patch works on estimated wires, and the top's clock branches came out tens of ps apart
# once routed and extracted. The step "find" times the routed layout with extracted parasitics and chooses a
# delay cell for every endpoint below the margin at the fast corner. The step "route" adds those cells to a new
# session of the routed layout, since extraction drops the router's patches, and routes the changed nets.
set step $::env(HOLD_ROUTE_STEP)
set margin $::env(ROUTED_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set edits_file reports/hold_route_edits.txt
# Delay cells from the shortest delay up
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

read_corners
read_db detailed.odb
set block [ord::get_db_block]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_R}]

# Timing names drop the escapes that the database keeps in instance names.
proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc pin_center {pin} {
  set iterm [db_iterm $pin]
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if {$step eq "find"} {
  # EXTRACTION
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef reports/hold_route.spef
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  read_spef -corner slow reports/hold_route.spef
  read_spef -corner fast reports/hold_route.spef

  # CHOICE
  # Endpoint names are read out first, because a timing query frees the paths. Each endpoint takes the shortest
  # delay cell in front of its input that brings hold to the margin and keeps setup at the slow corner above its
  # own margin. Slack is in ps.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    if {[get_ports -quiet $name] ne ""} {
      continue
    }
    set iterm [db_iterm [$path_end pin]]
    # Partition pins and the pipe nets, which are kept free of buffers, are left to the partitions' own margins.
    if { [[[$iterm getInst] getMaster] isBlock] || [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    lappend ends $name
  }
  puts "Routed hold repair: [llength $ends] endpoints below $margin ps at the fast corner"

  set edits {}
  set count 0
  foreach name $ends {
    set pin [get_pins $name]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    set chosen ""
    set buffer_name hold_route_trial_[incr count]
    set iterm [db_iterm $pin]
    set driver_net [$iterm getNet]
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location [pin_center $pin] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    foreach cell $delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set hold [get_property [get_pins $name] slack_min]
      set setup [get_property [get_pins $name] slack_max]
      if {$setup < $setup_margin} {
        break
      }
      set chosen $cell
      if {$hold >= $margin} {
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "  %s: hold %.1f ps, setup %.1f ps, no delay cell fits" $name $hold_before $setup_before]
      set buffer_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $driver_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
    set hold [get_property [get_pins $name] slack_min]
    set setup [get_property [get_pins $name] slack_max]
    puts [format "  %s: %s, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" $name $chosen $hold_before $hold \
      $setup_before $setup]
    lappend edits [list $name $chosen]
  }
  set file [open $edits_file w]
  foreach edit $edits {
    puts $file [join $edit " "]
  }
  close $file
  puts "Routed hold repair: [llength $edits] delay cells chosen"
  exit
}

# EDITS
# The cell goes beside its endpoint, and only the new cells move when the rows are legalized.
set_layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -start_incremental

set file [open $edits_file]
set edits [split [string trim [read $file]] \n]
close $file
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set touched {}
set count 0
foreach edit $edits {
  # Pin names keep their escapes, so the line is not read as a Tcl list.
  if {![regexp {^(\S+) (\S+)$} $edit -> name cell]} {
    continue
  }
  set pin [get_pins $name]
  lappend touched [[db_iterm $pin] getNet]
  set buffer_name hold_route_[incr count]
  insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_center $pin] -buffer_name $buffer_name \
    -net_name ${buffer_name}_net
}
puts "Routed hold repair: $count delay cells added"

foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ROUTE
# A net that lost a load keeps no old wire to the pin that it no longer drives.
set destroyed 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# Nets on pins where an earlier route of this step stopped without an access point (DRT-1231) are routed again.
if {[info exists ::env(HOLD_ROUTE_PINS)] && [file exists $::env(HOLD_ROUTE_PINS)]} {
  set file [open $::env(HOLD_ROUTE_PINS)]
  foreach line [split [string trim [read $file]] \n] {
    set iterm [$block findITerm [string trim $line]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on the pin $line"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  close $file
}
puts "Routed hold repair: wires removed from $destroyed nets"
global_route -end_incremental -congestion_report_file reports/hold_route_congestion.rpt
detailed_route -output_drc reports/route_drc.rpt -verbose 1

# WRITE
write_db routed.odb
