# HOLD PATCH
# An endpoint that still misses hold gets a delay cell in front of the input pin on its path that has the
# most setup slack, and again on its next worst path if that one still misses. Only the data path is looked
# at, from the endpoint back to the launching register's clock pin. Paths are read out first, because a timing
# query frees them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# A level may patch up to a margin above zero, in ps.
set hold_patch_margin [expr {[info exists ::env(HOLD_PATCH_MARGIN)] ? $::env(HOLD_PATCH_MARGIN) : 0}]
set patched 0
for {set round 1} {$round <= 5} {incr round} {
  set leftovers {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_patch_margin -group_path_count 400 -endpoint_path_count 1] {
    # Scan inputs with some slack are left alone, because the margin is meant for the functional paths that the
    # extraction reads worse than the global route.
    if {[$path_end slack] >= 0 && [string match */SI [get_full_name [$path_end pin]]]} {
      continue
    }
    set names {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[regexp {/(CLK|clk)$} $name]} {
        break
      }
      lappend names $name
    }
    lappend leftovers $names
  }
  puts "Hold patch, round $round: [llength $leftovers] endpoints"
  if {$leftovers eq {}} {
    break
  }
  foreach names $leftovers {
    set best ""
    set best_slack 0.0
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      # Nets marked to keep buffers off, such as the pipe nets, are left as they are.
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup > $best_slack} {
        set best $pin
        set best_slack $setup
      }
    }
    # The delay cell costs about 70 ps at the slow corner, and a BUFx2 about 30 ps.
    if {$best eq "" || $best_slack < 60} {
      continue
    }
    set cell [expr {$best_slack > 120 ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    insert_buffer -buffer_cell $cell -load_pins $best -buffer_name hold_patch_[incr patched] -net_name hold_patch
  }
}
puts "Hold patch: $patched delay cells added"
set_dont_use $::env(STAGE_DONT_USE)
