# ==========================================================================
# write_views.tcl -- partition abstract and timing model, one corner
# ==========================================================================

# Each corner gets a session of its own, because with several corners
# loaded every model takes the slow clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS_DIR)

# --------------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------------

set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*] {
    if {[string match *250407* $lib]} {
      continue
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# --------------------------------------------------------------------------
# Partition and its function-mode constraints
# --------------------------------------------------------------------------

read_db $::env(VIEW_ODB)
source $platform/setRC.tcl

# Function mode, without the port driver (write_timing_model would count
# it into every arc). A routed partition has its tree and its extracted
# parasitics, a placed one is estimated with ideal clocks.
set ::rrs_abstract_view 1

# scan_en stays free as in the flow. Held at 0 it would hold the enable of
# the always-open gates at 1, and the timer passes no clock through them.
set ::env(SCAN_CONTROLS_FREE) 1
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(ROOT)/constraints/rrs_chan.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(ROOT)/constraints/rrs_chan.func.sdc
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# write_timing_model gives each input check one value, at the transition
# that the session sets on the port. The model is written twice: at an
# ideal edge, for the hold checks, and at VIEW_SETUP_SLEW_PS, the slowest
# edge that the view allows at a data input, for the setup checks.
# view_merge.py joins the two and gives every data input that limit as its
# max_transition, so that the top's repair and sign-off hold the pins to
# it. Clock ports keep an ideal edge, and the mode controls carry no
# check.
set slew_setup $::env(VIEW_SETUP_SLEW_PS)
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set_input_transition 0 $data_inputs
# The raw resets keep the setup edge in both models. Their transition
# reaches the merged output slew of the reset-gated valid and ready
# outputs, and their hold checks are unused, since the top times no hold
# from a raw reset.
set_input_transition $slew_setup [get_ports {core_rst_n chan_rst_n}]
write_timing_model -library_name rrs_chan_$corner $views/rrs_chan_${corner}_hold.lib
set_input_transition $slew_setup $data_inputs
write_timing_model -library_name rrs_chan_$corner $views/rrs_chan_${corner}_setup.lib
puts "write_views: $corner, [llength $data_inputs] data inputs, setup checks at $slew_setup ps"

# write_timing_model leaves the derates out: the figures that move each
# input check by them, for view_merge.py (view_derate.tcl)
source [file join [file dirname [file normalize [info script]]] view_derate.tcl]
view_derate::write $data_inputs $slew_setup $views/rrs_chan_${corner}_hold.lib \
  $views/rrs_chan_${corner}_derate.txt
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rrs_chan.lef
}
