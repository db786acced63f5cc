# Layout constraints of smiltene_eps: functional clocks with the test controls left free

# Clocks
# axi_clk is divided from core_clk outside the block and rises on every other core_clk edge, so both
# are created in phase on their ports and timed together.
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name axi_clk -period 16.666 [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: pixel stream in and out
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.3 [get_ports s_axis_*]
set_input_delay {*}$core_outside -min 0 [get_ports s_axis_*]
set_output_delay {*}$core_outside -max 3.75 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_*]

# core_clk: scan ports
# scan_mode and scan_en have no case analysis here, so that the chains, the reset bypass and the
# clock gates' test enables are timed and get hold repair along with the functional paths. At the
# functional clock the scan ports take the pixel stream's budgets, which are tighter than shift's.
set_input_delay {*}$core_outside -max 3.3 [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$core_outside -max 3.75 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# axi_clk: register interface
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 8.3 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -max 8.3 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# Resets
# Both resets are asynchronous inputs, each sampled by a two-flop synchronizer and, in scan mode,
# passed to the clear pins. The maximum delay is the functional mode's, which also bounds the
# bypass tree far inside the shift mode's limit.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# Hold is not checked, because the synchronizer takes the port at any phase.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
