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
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# WRITE
write_db global_place.odb
