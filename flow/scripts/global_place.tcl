source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_db pdn.odb
read_constraints $::env(FUNC_SDC)
set_layers
set_dont_use $::env(STAGE_DONT_USE)

# CHECKS
check_constrained
check_macros

# PORT BUFFERS
buffer_ports
# buffer_ports skips scan_en, which the functional constraints hold at 0, but shift mode switches it, so it gets
# a buffer of its own ahead of its loads.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets scan_en] -buffer_name scan_en_buffer -net_name scan_en_buffered

# GLOBAL PLACEMENT
# A level may set a lower overflow at which placement stops, where the stock figure leaves cells over a partition.
set overflow [expr {[info exists ::env(PLACE_OVERFLOW)] ? [list -overflow $::env(PLACE_OVERFLOW)] : {}}]
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$overflow

# WRITE
write_db global_place.odb
