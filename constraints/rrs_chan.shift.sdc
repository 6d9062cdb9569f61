# ==========================================================================
# rrs_chan.shift.sdc -- channel partition, scan shift mode
# ==========================================================================

# Times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clocks
# ==========================================================================

# The tester drives both clock ports from one 100 MHz shift clock
create_clock -name shift -period 10000 [get_ports {core_clk chan_clk}]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode holds both scan controls high
set_case_analysis 1 [get_ports scan_en]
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

set data_inputs [get_ports {dsc_valid dsc_data[*] part_id[*]
                            xreq_rx_valid xreq_rx_data[*] xreq_rx_side[*]
                            xrsp_rx_valid xrsp_rx_data[*] xrsp_rx_side[*]
                            xreq_tx_ready xrsp_tx_ready cmd_ready
                            cpl_valid cpl_data[*] scan_in[*]}]
set data_outputs [all_outputs]

set_input_delay  {*}$shift_edge -max 4000 $data_inputs
set_input_delay  {*}$shift_edge -min 0    $data_inputs
set_output_delay {*}$shift_edge -max 4000 $data_outputs
set_output_delay {*}$shift_edge -min 0    $data_outputs

# ==========================================================================
# Resets
# ==========================================================================

# In test mode both resets bypass their synchronizers and reach the
# synchronous clears straight from the pins, which the tester holds for
# the whole shift. Each is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n chan_rst_n}]
# The tester holds both resets through the shift, as above
set_false_path -hold -from [get_ports {core_rst_n chan_rst_n}]
