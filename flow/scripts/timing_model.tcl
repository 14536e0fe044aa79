source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# One corner a session, because with several loaded every view gets the slow corner's clock-to-output.
set corner $::env(CORNER_NAME)
set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]

# READ
read_libraries $libraries
read_db placed.odb
set ::timing_model_view 1
read_constraints $::env(FUNC_SDC)
set_layers
estimate_parasitics -placement

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design abstract/${design}_$corner.lib
