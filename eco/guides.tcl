# Guides from a file written by the edited lane's global route, one box a line. Special nets take none.
proc read_guides {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $path]
  set guided [dict create]
  while {[gets $file line] >= 0} {
    lassign $line name layer via_layer x1 y1 x2 y2
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set via_layer [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
    odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    dict set guided $name 1
  }
  close $file

  set unguided {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $guided [$net getName]] && \
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "[llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
  }
  puts "Guides read for [dict size $guided] nets"
}
