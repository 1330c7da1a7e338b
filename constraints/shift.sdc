# core clock, scan shift and capture rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# receive clock
# in test mode the test clock mux hands the receive flops to core_clk, so rx_clk reaches no register here
create_clock -name rx_clk -period 12.903 [get_ports rx_clk]

# test access port clock
create_clock -name tap_tck -period 100.0 [get_ports tap_tck]

# forwarded output clock
# the divider register is scanned, so tx_clk follows chain data and can change at every core_clk edge, and it is
# declared at the shift clock's own period on the same buffer as in the other modes
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins u_core.u_tx.u_tx_clock_buffer.u_cell/X]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# operating mode
# test mode hands every scanned flop to core_clk through the test clock mux. scan_en stays free, so this one mode
# times the shift (scan input to scan input, scan_en high) and the capture (every functional path between scanned
# flops, SRAM read registers and clock gates, scan_en low) at the same 25 MHz, and the scan enable tree itself
set_case_analysis 1 [get_ports test_mode]

# reset
# in test mode rst_n bypasses the reset synchronizers and reaches every scanned register directly, so scan shift
# holds it high, and its release is timed in the functional modes
set_case_analysis 1 [get_ports rst_n]

# scan inputs, scan enable and the other data pins
set test_inputs [get_ports {rx_data[*] rx_ctrl[*] scan_en}]
set_input_delay -clock core_clk -max 16.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs

# scan outputs and the rest of the output bus
set test_outputs [get_ports {tx_clk tx_data[*] tx_ctrl[*]}]
set_output_delay -clock core_clk -max 16.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# the tx_clk pin changes only where the divider register takes a rising core_clk edge, so the falling edge of the
# declared tx_clk launches nothing there
set_false_path -fall_from [get_clocks tx_clk] -to [get_ports tx_clk]

# test access port
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay -clock tap_tck -max 40.0 $tap_inputs
set_input_delay -clock tap_tck -min 0.0 $tap_inputs
set_output_delay -clock tap_tck -max 40.0 [get_ports tap_tdo]
set_output_delay -clock tap_tck -min 0.0 [get_ports tap_tdo]

# asynchronous reset of the test access port
# tap_trst_n is asynchronous to tap_tck as IEEE 1149.1 allows, so it is bounded to one core period with no hold check
set_max_delay 6.451 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# tap_tck and core_clk crossings
# the memory BIST start and status cross between the TAP and the core through synchronizers, so each crossing is
# bounded to one core period with no hold check
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
