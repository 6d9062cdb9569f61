# ==========================================================================
# rrs_top.func.sdc -- top level, function mode
# ==========================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

set core_period    1250
set channel_period 2500

create_clock -name core_clk -period $core_period [get_ports core_clk]

for {set channel 0} {$channel < 8} {incr channel} {
    create_clock -name ch${channel}_clk -period $channel_period [get_ports ch${channel}_clk]
}

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Test mode is low in this mode, in the flow too, because it only selects
# the raw reset past its synchronizer and opens the clock gates for the
# 10 ns shift clock.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low as well. The place-and-route flow sets
# SCAN_CONTROLS_FREE to leave it switching, so that the shift paths are
# timed at the core period and get their hold repair.
set scan_enable_free [expr {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)}]
if {!$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Drivers, loads and variation
# --------------------------------------------------------------------------

# Timing views for integration are written without the driver, because
# write_timing_model would count it into every arc
if {![info exists ::rrs_abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Descriptor interface (core_clk)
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

set desc_inputs  [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports desc_ready]

# The ECO revision's constraints set rrs_desc_budget and
# rrs_command_budget before they read this file.
set desc_budget [expr {[info exists ::rrs_desc_budget] ? $::rrs_desc_budget : 563}]

set_input_delay  {*}$core_outside -max $desc_budget $desc_inputs
set_input_delay  {*}$core_outside -min 0            $desc_inputs
set_output_delay {*}$core_outside -max $desc_budget $desc_outputs
set_output_delay {*}$core_outside -min 0            $desc_outputs

# --------------------------------------------------------------------------
# Read-command interfaces (core_clk)
# --------------------------------------------------------------------------

set command_inputs  [get_ports {ch*_cmd_ready}]
set command_outputs [get_ports {ch*_cmd_valid ch*_cmd_data[*]}]

set command_budget [expr {[info exists ::rrs_command_budget] ? $::rrs_command_budget : 500}]

set_input_delay  {*}$core_outside -max $command_budget $command_inputs
set_input_delay  {*}$core_outside -min 0               $command_inputs
set_output_delay {*}$core_outside -max $command_budget $command_outputs
set_output_delay {*}$core_outside -min 0               $command_outputs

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

# A free scan_en serves only the hold repair of the shift paths. Its setup
# at the core period belongs to no mode, since shift times it at 10 ns.
if {$scan_enable_free} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Chains 4N to 4N+2 and 32 to 35 shift on core_clk, chain 4N+3 on chN_clk.
# Each scan port gets a quarter of its chain clock's period.
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain < 32 && $chain % 4 == 3} {
        set chain_clock ch[expr {$chain / 4}]_clk
        set chain_budget [expr {$channel_period / 4}]
    } else {
        set chain_clock core_clk
        set chain_budget [expr {$core_period / 4}]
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

# A raw reset reaches only the first stages of the reset synchronizers,
# here and in the partitions. Each level bounds that path to 300 ps, so
# that every synchronizer sees an assertion at the first or second clock
# edge after the pin changes, and the port closing edges stated for the
# top-level pins hold.
set raw_reset_bound 300
set_max_delay -ignore_clock_latency $raw_reset_bound -from $raw_resets
# A synchronizer takes the pin as data at either edge, so the raw path
# has no hold requirement.
set_false_path -hold -from $raw_resets

# The partitions' reset pins feed their synchronizers' first stages. The
# same bound applies up to the pins.
set partition_resets [get_pins {u_chan*/core_rst_n u_chan*/chan_rst_n}]
set_max_delay -ignore_clock_latency $raw_reset_bound -to $partition_resets
