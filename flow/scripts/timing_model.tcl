source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# One corner a session, because with several loaded every view gets the slow corner's clock-to-output.
set corner $::env(CORNER_NAME)
set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]

# READ
read_libraries $libraries
read_db final.odb
read_spef final.spef

# The port budgets follow the built tree. A load set after the parasitics is timed wrongly until they are read again.
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_spef final.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design abstract/${design}_$corner.lib
