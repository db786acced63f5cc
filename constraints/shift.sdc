# Scan shift mode of smiltene_eps

# Clocks
# The tester shifts at 25 MHz on both clock ports, in phase.
create_clock -name core_clk -period 40 [get_ports core_clk]
create_clock -name axi_clk -period 40 [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift: every clock gate is open, every scan flop takes its chain input, and the resets reach the
# registers straight from their ports.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: scan ports
# Chains run on both clocks, which share period and phase in this mode, so the ports are timed on
# core_clk alone.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 8.3 [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$core_outside -max 8.3 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# core_clk: pixel stream
# The functional ports keep their budgets, so that every endpoint stays timed.
set_input_delay {*}$core_outside -max 3.3 [get_ports s_axis_*]
set_input_delay {*}$core_outside -min 0 [get_ports s_axis_*]
set_output_delay {*}$core_outside -max 3.75 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_*]

# axi_clk: register interface
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 8.3 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -max 8.3 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# Resets
# The tester holds both resets released while it shifts. In scan mode they pass the synchronizers
# and drive every clear pin, so the maximum delay bounds that whole tree at half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# Hold is not checked, because the resets stay released for the whole shift.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
