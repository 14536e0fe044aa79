source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_db floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $design"
}

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and Vt under the same name.
# Its enable goes to scan_en and its scan input to its own output until the chains are stitched after placement,
# so no input floats and no tie net spans the block.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin SDFH${drive}_$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}

# CHECK
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "Scan flops: $swapped swapped, $scan in all"
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin:\n  [join [lrange $plain 0 19] "\n  "]"
}

# WRITE
write_db scan.odb
