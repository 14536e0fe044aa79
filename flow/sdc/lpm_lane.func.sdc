# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has only a typical view, so its delays get 10% in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode runs with scan shift off.
set_case_analysis 0 [get_ports scan_en]

# PORT GROUPS
set pipe_in [get_ports {lk_req_valid lk_req_key[*] lk_req_tag[*]}]
set pipe_out [get_ports {lk_res_valid lk_res_next_hop[*] lk_res_tag[*] lk_res_hit}]
set partition_in [get_ports {rst_n miss_credit fill_* inv_valid inv_vrf[*] inv_prefix[*] inv_length[*] scan_in[*]}]
set partition_out [get_ports {miss_valid miss_index[*] miss_key[*] inv_done evt_* scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $pipe_in $partition_in [get_ports scan_en]]
set_load 5 [all_outputs]

# A timing model is written without the clock's driving cell, which write_timing_model would add to every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pipe ports, the top's 578 ps plus 10 ps of top wire from the die edge
set_input_delay {*}$outside -max 588 $pipe_in
# The top's taps and wires reach the four lanes apart, so data may arrive up to 30 ps before this lane's mean
# clock arrival, and the lane adds that much hold margin itself.
set_input_delay {*}$outside -min -30 $pipe_in
set_output_delay {*}$outside -max 588 $pipe_out
set_output_delay {*}$outside -min 0 $pipe_out

# Ports to the top, registered on both sides
set_input_delay {*}$outside -max 533 $partition_in
set_input_delay {*}$outside -min 0 $partition_in
set_output_delay {*}$outside -max 533 $partition_out
set_output_delay {*}$outside -min 0 $partition_out
