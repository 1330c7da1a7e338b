# core clock
create_clock -name core_clk -period 6.451 [get_ports core_clk]

# receive clock, at the shortest period the interface allows: within 2% of half the core_clk frequency,
# 2 x 6.451 ns / 1.02 = 12.649 ns
create_clock -name rx_clk -period 12.649 [get_ports rx_clk]

# test access port clock
create_clock -name tap_tck -period 100.0 [get_ports tap_tck]

# forwarded output clock
# created on the buffer behind the divider register, because the tree builder fails on a clock created on the
# register's own output
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_core.u_tx.u_tx_clock_buffer.u_cell/X]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# operating mode
# functional operation holds test_mode and scan_en low, so the test clock mux passes rx_clk and no scan path is live
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the BIST port set of every SRAM is idle outside memory BIST, so its checks are left to mode bist
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_BIST_MEN"]

# input bus
set rx_inputs [get_ports {rx_data[*] rx_ctrl[*]}]
set_input_delay -clock rx_clk -max 5.8 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# output bus, against tx_clk at its pin
set tx_outputs [get_ports {tx_data[*] tx_ctrl[*]}]
set_output_delay -clock tx_clk -reference_pin [get_ports tx_clk] -max 5.2 $tx_outputs
set_output_delay -clock tx_clk -reference_pin [get_ports tx_clk] -min 0.0 $tx_outputs

# the word registers load only on the core_clk edge where tx_clk falls, so hold is checked against the tx_clk rise one
# core period earlier, not against the rise at the same edge
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $tx_outputs

# test access port
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay -clock tap_tck -max 40.0 $tap_inputs
set_input_delay -clock tap_tck -min 0.0 $tap_inputs
set_output_delay -clock tap_tck -max 40.0 [get_ports tap_tdo]
set_output_delay -clock tap_tck -min 0.0 [get_ports tap_tdo]

# asynchronous resets
# rst_n is released in each domain through a reset synchronizer, and tap_trst_n is asynchronous to tap_tck as IEEE
# 1149.1 allows, so both are bounded to one core period with no hold check
set reset_inputs [get_ports {rst_n tap_trst_n}]
set_max_delay 6.451 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# rx_clk and core_clk crossings
# gray pointers, FIFO entries and synchronized controls are read only after two-flop synchronizers have settled, so
# each crossing is bounded to one core period with no hold check
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# tap_tck and core_clk crossings
# the memory BIST start and status cross between the TAP and the core through synchronizers, with the same bound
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
