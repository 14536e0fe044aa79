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

# GLOBAL PLACEMENT
# A level may set a lower overflow at which placement stops, where the stock figure leaves cells over a partition.
set overflow [expr {[info exists ::env(PLACE_OVERFLOW)] ? [list -overflow $::env(PLACE_OVERFLOW)] : {}}]
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$overflow

# WRITE
write_db global_place.odb
