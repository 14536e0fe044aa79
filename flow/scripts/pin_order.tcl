source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_db final.odb

set block [ord::get_db_block]
set die [$block getDieArea]

# PIN ORDER
# One line a pin bit, in the order of the pins along each edge, with the layer and the centre in um.
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
      set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [microns $x] [microns $y]]
    }
  }
}
set file [open $::env(PIN_ORDER_FILE) w]
puts $file [format "%-6s %-28s %-7s %-5s %9s %9s" edge pin dir layer x y]
foreach edge {north east south west} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $file [format "%-6s %-28s %-7s %-5s %9.3f %9.3f" $edge $name $direction $layer $x $y]
  }
}
close $file
