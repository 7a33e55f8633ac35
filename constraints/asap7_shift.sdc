# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift: rst_core_n drives the core reset directly. scan_en is left free, so that its own tree to every scan
# flop and clock gate is timed and the functional paths are timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# CORE PORTS
set core_inputs [get_ports {rst_core_n adc_data* m_axis_tready test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid sts_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
# With test_mode at 1, rst_core_n drives the synchronous resets of the core registers and the clock gates'
# enables, and those paths are timed in setup and hold as an input of clk_core. It also clears the first two flops
# of the reset synchronizer asynchronously. Removal is not checked at those two asynchronous clears, because the
# first flop resolves a release that comes early or late by a cycle, as in functional mode.
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_reset_sync.clear_stage*_reg/RESETN]
# Its release is bounded like an asynchronous input, within one shift period as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of both domains, so it is timed against both clocks. It must
# settle within half a shift period before and after each capture.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# FABRIC PORTS
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[7]}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp irq scan_out[7]}]
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CROSSINGS
# Both clocks run at the shift period but stay asynchronous, and no chain crosses between them. The functional
# crossings are bounded to the shorter period as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Asynchronous crossing from fabric to core, bounded to the shorter period for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The synchronizers and held words make hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# As above, for the fabric to core direction.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
