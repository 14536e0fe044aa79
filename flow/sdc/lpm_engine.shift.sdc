# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has only a typical view, so its delays get 10% in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Shift holds scan enable on at every scan flop for the whole test. The case is set on the flops and not on the
# port, because OpenSTA turns off the clock gate's unconditional CLK to GCLK arc once its conditional one is on
# (SE constant at 1), and that arc is the gate's only rising one, so the registers behind it would go untimed.
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
# Shift holds reset off, so the chains keep their contents.
set_case_analysis 1 [get_ports rst_n]

# PORT GROUPS
set partition_in [get_ports {miss_valid miss_lane[*] miss_index[*] miss_key[*] upd_valid upd_op upd_vrf[*] upd_prefix[*] upd_length[*] upd_next_hop[*] bitmap[*]}]
set partition_out [get_ports {miss_credit fill_* upd_done upd_status[*]}]
set scan_ports_in [get_ports {scan_en scan_in[*]}]
set scan_ports_out [get_ports scan_out[*]]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $partition_in $scan_ports_in [get_ports rst_n]]
set_load 5 [all_outputs]

# A timing model is written without the clock's driving cell, which write_timing_model would add to every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan
set_input_delay {*}$outside -max 5000 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 5000 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out

# Ports to the top, as in functional mode
set_input_delay {*}$outside -max 533 $partition_in
set_input_delay {*}$outside -min 0 $partition_in
set_output_delay {*}$outside -max 533 $partition_out
set_output_delay {*}$outside -min 0 $partition_out
