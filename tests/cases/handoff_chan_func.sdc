# ==========================================================================
# handoff_chan_func.sdc -- plain partition SDC for the hand-off check
# ==========================================================================

# Function-mode budgets of the partition from an ideal clock edge, with
# a reference arrival of 380 ps early and 420 ps late

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period 1250 [get_ports {core_clk}]
create_clock -name chan_clk -period 2500 [get_ports {chan_clk}]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Environment
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {dsc_* part_id* xreq_rx_* xrsp_rx_* xreq_tx_ready xrsp_tx_ready cmd_ready cpl_valid cpl_data* scan_in*}]
set_load 10 [get_ports {dsc_ready xreq_tx_* xrsp_tx_* xreq_rx_ready xrsp_rx_ready cmd_valid cmd_data* cpl_ready scan_out*}]

# Spine ports
set_input_delay 1170 -clock core_clk -max [get_ports {dsc_valid dsc_data[*] part_id[*] xreq_rx_valid xreq_rx_data[*] xreq_rx_side[*] xrsp_rx_valid xrsp_rx_data[*] xrsp_rx_side[*] xreq_tx_ready xrsp_tx_ready scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay 380 -clock core_clk -min [get_ports {dsc_valid dsc_data[*] part_id[*] xreq_rx_valid xreq_rx_data[*] xreq_rx_side[*] xrsp_rx_valid xrsp_rx_data[*] xrsp_rx_side[*] xreq_tx_ready xrsp_tx_ready scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay 330 -clock core_clk -max [get_ports {dsc_ready xreq_tx_valid xreq_tx_data[*] xreq_tx_side[*] xrsp_tx_valid xrsp_tx_data[*] xrsp_tx_side[*] xreq_rx_ready xrsp_rx_ready scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay -380 -clock core_clk -min [get_ports {dsc_ready xreq_tx_valid xreq_tx_data[*] xreq_tx_side[*] xrsp_tx_valid xrsp_tx_data[*] xrsp_tx_side[*] xreq_rx_ready xrsp_rx_ready scan_out[0] scan_out[1] scan_out[2]}]

# Read commands
set_input_delay 1120 -clock core_clk -max [get_ports {cmd_ready}]
set_input_delay 380 -clock core_clk -min [get_ports {cmd_ready}]
set_output_delay 280 -clock core_clk -max [get_ports {cmd_valid cmd_data[*]}]
set_output_delay -380 -clock core_clk -min [get_ports {cmd_valid cmd_data[*]}]

# Completions
set_input_delay 1495 -clock chan_clk -max [get_ports {cpl_valid cpl_data[*] scan_in[3]}]
set_input_delay 380 -clock chan_clk -min [get_ports {cpl_valid cpl_data[*] scan_in[3]}]
set_output_delay 655 -clock chan_clk -max [get_ports {cpl_ready scan_out[3]}]
set_output_delay -380 -clock chan_clk -min [get_ports {cpl_ready scan_out[3]}]

# Raw resets
set_max_delay 300 -ignore_clock_latency -from [get_ports {core_rst_n chan_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n chan_rst_n}]
