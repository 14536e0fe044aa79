# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 120 [get_clocks ring_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE
# Functional mode runs with scan shift off.
set_case_analysis 0 [get_ports scan_en]

# PORT GROUPS
set pipe_in [get_ports {lk*_req_valid lk*_req_key[*] lk*_req_tag[*]}]
set pipe_out [get_ports {lk*_res_valid lk*_res_next_hop[*] lk*_res_tag[*] lk*_res_hit}]
set update_in [get_ports {upd_valid upd_data[*]}]
set update_out [get_ports {upd_ready upd_ack_valid upd_ack_id[*] upd_ack_status[*]}]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set scan_ring_in [get_ports scan_in[11]]
set scan_ring_out [get_ports scan_out[11]]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $pipe_in $update_in $ring_in [get_ports {rst_n ring_rst_n scan_en scan_in[*]}]]
set_load 5 [all_outputs]

# A timing model is written without the clock's driving cell, which write_timing_model would add to every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}

# SLEW
# The specification's 320 ps is set on the whole design, because OpenSTA takes a slew limit only on a design, a
# clock or a port. Every cell input has it from its Liberty already, and the partitions' pins gain it here, so
# that repair buffers every net into a partition (the invalidation broadcast had reached lane 1 with 783 ps).
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Pipe ports
set_input_delay {*}$outside -max 578 $pipe_in
set_input_delay {*}$outside -min 0 $pipe_in
set_output_delay {*}$outside -max 578 $pipe_out
set_output_delay {*}$outside -min 0 $pipe_out

# Update port
set_input_delay {*}$outside -max 400 $update_in
set_input_delay {*}$outside -min 0 $update_in
set_output_delay {*}$outside -max 400 $update_out
set_output_delay {*}$outside -min 0 $update_out

# Register ring
set_input_delay {*}$ring_outside -max 2000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 2000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan, idle in this mode and held to the update port's budget
set_input_delay {*}$outside -max 400 $scan_clk_in
set_input_delay {*}$outside -min 0 $scan_clk_in
set_output_delay {*}$outside -max 400 $scan_clk_out
set_output_delay {*}$outside -min 0 $scan_clk_out
set_input_delay {*}$ring_outside -max 2000 $scan_ring_in
set_input_delay {*}$ring_outside -min 0 $scan_ring_in
set_output_delay {*}$ring_outside -max 2000 $scan_ring_out
set_output_delay {*}$ring_outside -min 0 $scan_ring_out

# ASYNCHRONOUS INPUTS
# Each reset is launched by its own clock at the port, so that the bound below has a start point.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# rst_n enters a two-flop synchroniser, and the bound of one clk period keeps its release to one edge.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# The synchroniser takes the reset at any phase, so there is no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n enters a two-flop synchroniser in the ring_clk domain, bounded by one ring_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchroniser takes the reset at any phase, so there is no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Ring requests reach clk through a two-flop synchroniser, and the bound keeps the held data within one clk period of it.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge and read data reach ring_clk through a two-flop synchroniser under the same bound.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
