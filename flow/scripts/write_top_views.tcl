# ==========================================================================
# write_top_views.tcl -- top abstract and timing model, one corner
# ==========================================================================

# Each corner gets a session of its own, because with several corners
# loaded every model takes the slow clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS_DIR)
set name     $::env(VIEW_NAME)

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
read_liberty $::env(CHAN_VIEWS_DIR)/rrs_chan_$corner.lib

# --------------------------------------------------------------------------
# Routed top and its function-mode constraints
# --------------------------------------------------------------------------

read_db $::env(VIEW_ODB)
source $platform/setRC.tcl

# Without the port driver, and with the scan controls free as in the flow
set ::rrs_abstract_view 1
set ::env(SCAN_CONTROLS_FREE) 1
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Written at an ideal input edge for the hold checks and at
# VIEW_SETUP_SLEW_PS for the setup checks, and joined by view_merge.py
# with that limit as each data input's max_transition, as for the
# partition (write_views.tcl)
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set_input_transition 0 $data_inputs
write_timing_model -library_name ${name}_$corner $views/${name}_${corner}_hold.lib
set_input_transition $::env(VIEW_SETUP_SLEW_PS) $data_inputs
write_timing_model -library_name ${name}_$corner $views/${name}_${corner}_setup.lib
# write_timing_model leaves the derates out: the figures that move each
# input check by them, for view_merge.py (view_derate.tcl)
source [file join [file dirname [file normalize [info script]]] view_derate.tcl]
view_derate::write $data_inputs $::env(VIEW_SETUP_SLEW_PS) $views/${name}_${corner}_hold.lib \
  $views/${name}_${corner}_derate.txt
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
