source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_db scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set halo $::env(MACRO_HALO)

if {$design ne "lpm_top"} {
  # PARTITION GRID
  # Rails on M1 and M2, straps on M5 and M6, and the M6 straps are the partition's supply pins for the top.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM GRID
  # The SRAM supplies are M4 rails across the macro, joined by the core's M5 straps that pass over it.
  # A level may give the grid's keep-out around the SRAMs its own sides (SRAM_GRID_HALO: left, bottom, right, top).
  set sram_halo [expr {[info exists ::env(SRAM_GRID_HALO)] ? $::env(SRAM_GRID_HALO) : "$halo $halo $halo $halo"}]
  set sram_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_masters [[$inst getMaster] getName]
    }
  }
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo $sram_halo
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # TOP GRID
  # The top's own rows get the partitions' rail and strap pattern up to M6, and M7 to M9 run over the whole die.
  # The partitions draw 224 mW through their M6 straps, so M7 has a strap pair every 5.4 um, which leaves about 70%
  # of its tracks to signals, and M8 and M9, which carry no signal, have 1.8 um straps every 10.8 um.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 0.8 -pitch 10.8 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 0.8 -pitch 10.8 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Default via arrays between these straps break the cut spacing rules of V6 and V8, so their cut pitch is set.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # PARTITION GRID
  # Each partition brings its supplies up as M6 straps, which the top's M7 straps cross and join.
  # The grid's keep-out is one row pair less than the placement halo. At the full halo the M5 straps stopped short
  # of the rail on the edge of the last row beside a partition, which then had no via up along the whole strip.
  set grid_halo [expr {$halo - 0.54}]
  foreach name {lpm_lane lpm_engine} {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $name -halo "$grid_halo $grid_halo $grid_halo $grid_halo"
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  }
}

pdngen

# CHECK
check_supplies

# WRITE
write_db pdn.odb
