source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/reports.tcl

# READ
read_corners
read_db stitched.odb
read_constraints $::env(FUNC_SDC)
set_layers
set_dont_use $::env(STAGE_DONT_USE)

set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on M5 and M6 at 19 and 12 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK TREE
# Each partition's clock pin is a sink whose timing model gives the partition's own insertion delay
# (max_clock_tree_path), so the builder clocks that pin early by that much and the partitions' registers
# then switch with the top's.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets
detailed_placement

# PORT BUDGETS
# With the tree built, the constraints are read again, so the port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# SCAN SHIFT
# scan_en is left free for repair, so the shift paths between chained flops get hold repair as well.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# PARTITION CLOCK PINS
set balance [open reports/cts_partitions.txt w]
puts $balance "partition clock pin arrival (ps), latest over the corners"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $balance [format "%-10s %7.1f" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  }
}
close $balance

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
# Hold repair may use the HB delay cells, which the platform's *xp* pattern bars from other repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(STAGE_DONT_USE)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
estimate_parasitics -placement

# REPORTS
report_stage cts
puts [exec cat reports/cts_partitions.txt]

# WRITE
write_db cts.odb
