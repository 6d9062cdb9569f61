# ==========================================================================
# rrs_chan.shift.sdc -- channel partition, scan shift mode
# ==========================================================================

# Times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clocks
# ==========================================================================

# The tester drives both clock ports from one 100 MHz shift clock. Each
# port keeps a clock name of its own, with the same waveform, so that the
# crossings between the two trees can be named as in function mode.
create_clock -name shift      -period 10000 [get_ports core_clk]
create_clock -name shift_chan -period 10000 [get_ports chan_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# ==========================================================================
# Derates
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ==========================================================================
# Port drivers and loads
# ==========================================================================

if {![info exists ::rrs_abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ==========================================================================
# Ports
# ==========================================================================

# Every data port, the scan ports among them, leaves 4 ns of the 10 ns
# period to the logic outside the partition.
set shift_edge [at_mean_arrival shift]
set chan_edge  [at_mean_arrival shift_chan]

set data_inputs [get_ports {dsc_valid dsc_data[*] part_id[*]
                            xreq_rx_valid xreq_rx_data[*] xreq_rx_side[*]
                            xrsp_rx_valid xrsp_rx_data[*] xrsp_rx_side[*]
                            xreq_tx_ready xrsp_tx_ready cmd_ready
                            scan_in[0] scan_in[1] scan_in[2]}]
set data_outputs [get_ports {dsc_ready
                             xreq_tx_valid xreq_tx_data[*] xreq_tx_side[*]
                             xrsp_tx_valid xrsp_tx_data[*] xrsp_tx_side[*]
                             xreq_rx_ready xrsp_rx_ready cmd_valid cmd_data[*]
                             scan_out[0] scan_out[1] scan_out[2]}]
set chan_inputs  [get_ports {cpl_valid cpl_data[*] scan_in[3]}]
set chan_outputs [get_ports {cpl_ready scan_out[3]}]

set_input_delay  {*}$shift_edge -max 4000 $data_inputs
set_input_delay  {*}$shift_edge -min 0    $data_inputs
set_output_delay {*}$shift_edge -max 4000 $data_outputs
set_output_delay {*}$shift_edge -min 0    $data_outputs
set_input_delay  {*}$chan_edge  -max 4000 $chan_inputs
set_input_delay  {*}$chan_edge  -min 0    $chan_inputs
set_output_delay {*}$chan_edge  -max 4000 $chan_outputs
set_output_delay {*}$chan_edge  -min 0    $chan_outputs

# ==========================================================================
# Resets
# ==========================================================================

# In test mode both resets bypass their synchronizers and reach the
# synchronous clears straight from the pins, which the tester holds for
# the whole shift. Each is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n chan_rst_n}]
# The tester holds both resets through the shift, as above
set_false_path -hold -from [get_ports {core_rst_n chan_rst_n}]

# ==========================================================================
# Completion FIFO crossings
# ==========================================================================

# The two trees are balanced within each domain only. The crossings of
# function mode keep their bound here, and no D input is captured while
# scan_en is high.
set write_pointer_sync [get_pins -hierarchical u_cpl_cdc/u_write_pointer_sync/stage1*/D]
set read_pointer_sync  [get_pins -hierarchical u_cpl_cdc/u_read_pointer_sync/stage1*/D]
set fifo_words         [get_cells -hierarchical u_cpl_cdc/fifo*]

# Gray write pointer into the core side, one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks shift_chan] -to $write_pointer_sync
# Gray pointer crossing, no hold relation between the trees
set_false_path -hold -from [get_clocks shift_chan] -to $write_pointer_sync

# Gray read pointer into the channel side, one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks shift] -to $read_pointer_sync
# Gray pointer crossing, no hold relation between the trees
set_false_path -hold -from [get_clocks shift] -to $read_pointer_sync

# FIFO words into the core side, one shift period
set_max_delay 10000 -ignore_clock_latency -from $fifo_words -to [get_clocks shift]
# FIFO words are not captured while scan_en is high
set_false_path -hold -from $fifo_words -to [get_clocks shift]
