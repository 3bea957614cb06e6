# IDETX 1.2 GHz grade, functional mode

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Test controls
# Hold scan_en and test_mode low because this is functional operation: the scan
# flops take functional data, the clock gates follow their enables and the
# synchronized resets drive the logic.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold the scan inputs low, as the test controller does outside test. With
# scan_en low no flop selects its scan input, and the shift mode times these
# ports against their budget.
set_case_analysis 0 [get_ports {scan_in[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register file macros by 10% because their Liberty is a typical
# view only, which is read at every corner. Their setup and hold checks take
# the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: transaction layer
set tl_inputs [get_ports {tl_valid tl_data[*] tl_sop tl_eop tl_hdr[*] tl_ide tl_stream[*]}]
set_input_delay {*}$core -max 410 $tl_inputs
set_input_delay {*}$core -min 0 $tl_inputs
set_output_delay {*}$core -max 410 [get_ports {tl_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {tl_ready[*]}]

# clk: cipher
set cph_outputs [get_ports {cph_valid cph_data[*] cph_sop cph_eop cph_last_dw[*] cph_ide cph_stream[*] cph_substream[*] cph_counter[*] cph_mac cph_mac_dw[*]}]
set_input_delay {*}$core -max 320 [get_ports cph_ready]
set_input_delay {*}$core -min 0 [get_ports cph_ready]
set_output_delay {*}$core -max 320 $cph_outputs
set_output_delay {*}$core -min 0 $cph_outputs

# clk: link credits
set fc_inputs [get_ports {fc_valid fc_type[*] fc_hdr[*] fc_data[*] fc_init fc_hdr_scale[*] fc_data_scale[*]}]
set_input_delay {*}$core -max 500 $fc_inputs
set_input_delay {*}$core -min 0 $fc_inputs

# clk: scan chains 0 to 14
# Nothing samples scan_out in this mode, where it follows the last flop of its
# chain, and the specification gives it a budget only in shift. Bound it to
# one period of the chain's clock so that it stays timed.
set_max_delay 833 -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring_clk: scan chain 15
# scan_out[15] is left unsampled like the other scan outputs, so it takes one
# ring_clk period as its bound.
set_max_delay 5000 -to [get_ports {scan_out[15]}]

# Crossings from ring_clk to clk
# Configuration and counter loads reach the core by a request and acknowledge
# handshake: the request passes an idetx_sync synchronizer and the data stays
# held until the acknowledge returns, so the data needs only to settle within
# one clk period. Bound every path to that, clock latency aside, and cut hold,
# which has no meaning between asynchronous clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Crossings from clk to ring_clk
# Counter readback and the acknowledges return by the same handshake, through
# idetx_sync synchronizers on ring_clk with the snapshot held, so they take the
# same one clk period bound with hold cut.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# rst_n is asynchronous to clk and enters a three-flop idetx_reset_sync, so it
# has no budget. Bound it to one clk period and cut hold.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous to ring_clk and enters its own three-flop
# idetx_reset_sync. Bound it to one ring_clk period and cut hold.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
