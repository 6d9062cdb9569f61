# ==========================================================================
# rrs_top.shift.sdc -- top level, scan shift mode
# ==========================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The tester drives every clock port at the shift rate.
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]

for {set channel 0} {$channel < 8} {incr channel} {
    create_clock -name ch${channel}_clk -period $shift_period [get_ports ch${channel}_clk]
}

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan enable is high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Drivers, loads and variation
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Descriptor and read-command interfaces (core_clk)
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Port budgets count from the top's own registers. A flat session, which
# sees the partitions' registers as well, names them in rrs_port_reference
# (an empty name for a clock with no register of the top's own).
proc port_reference {clock} {
    if {[info exists ::rrs_port_reference($clock)]} {
        if {$::rrs_port_reference($clock) eq ""} {
            return [list -clock $clock]
        }
        return [list -clock $clock -reference_pin [get_pins $::rrs_port_reference($clock)]]
    }
    return [at_mean_arrival $clock]
}

set core_outside [port_reference core_clk]

set core_inputs  [get_ports {desc_valid desc_data[*] ch*_cmd_ready}]
set core_outputs [get_ports {desc_ready ch*_cmd_valid ch*_cmd_data[*]}]

set_input_delay  {*}$core_outside -max 500 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# --------------------------------------------------------------------------
# Completion interfaces (chN_clk)
# --------------------------------------------------------------------------

for {set channel 0} {$channel < 8} {incr channel} {
    set channel_outside [port_reference ch${channel}_clk]
    set completion_inputs  [get_ports "ch${channel}_cpl_valid ch${channel}_cpl_data[*]"]
    set completion_outputs [get_ports ch${channel}_cpl_ready]

    set_input_delay  {*}$channel_outside -max 1000 $completion_inputs
    set_input_delay  {*}$channel_outside -min 0    $completion_inputs
    set_output_delay {*}$channel_outside -max 1000 $completion_outputs
    set_output_delay {*}$channel_outside -min 0    $completion_outputs
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Chains 4N to 4N+2 and 32 to 35 shift on core_clk, chain 4N+3 on chN_clk.
# Each scan port gets a quarter of the shift period.
set chain_budget [expr {$shift_period / 4}]

for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain < 32 && $chain % 4 == 3} {
        set chain_clock ch[expr {$chain / 4}]_clk
    } else {
        set chain_clock core_clk
    }
    set chain_outside [port_reference $chain_clock]

    set_input_delay  {*}$chain_outside -max $chain_budget [get_ports "scan_in[$chain]"]
    set_input_delay  {*}$chain_outside -min 0             [get_ports "scan_in[$chain]"]
    set_output_delay {*}$chain_outside -max $chain_budget [get_ports "scan_out[$chain]"]
    set_output_delay {*}$chain_outside -min 0             [get_ports "scan_out[$chain]"]
}

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

set raw_resets [get_ports {core_rst_n ch*_rst_n}]

# With test_mode at 1 the raw resets bypass their synchronizers, so their
# paths are bounded by a quarter of the shift period (300 ps in function
# mode, where they reach only the synchronizers' first stages).
set_max_delay -ignore_clock_latency [expr {$shift_period / 4}] -from $raw_resets
# The tester changes resets only with the clocks stopped, so the raw path
# has no hold requirement.
set_false_path -hold -from $raw_resets

# The partitions' reset pins have no check in their timing models, because
# their synchronizers sit inside. The same bound makes them endpoints.
set partition_resets [get_pins {u_chan*/core_rst_n u_chan*/chan_rst_n}]
set_max_delay -ignore_clock_latency [expr {$shift_period / 4}] -to $partition_resets
