# ==========================================================================
# synth.tcl -- hierarchical synthesis with clock gates
# ==========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# --------------------------------------------------------------------------
# Coarse synthesis, every unit kept
# --------------------------------------------------------------------------

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print

# --------------------------------------------------------------------------
# Register names and clock gates
# --------------------------------------------------------------------------

# Registers take the name of the net they drive, so that sign-off and the
# SDC find them by their RTL names.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Enables shared by eight or more flops become kit ICGs. SE is tied low
# here and joined to the test enable after the floorplan.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Flops come from the primary threshold voltage only
set flop_lib [lindex $::env($::env(CORNER)_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_lib {*}$lib_dont_use_args
opt

setundef -zero
log_cmd abc {*}$abc_args

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

# Every flop becomes its scan twin under its own name. SE is tied low and
# SI loops from QN here. After the floorplan SE joins scan_en, and the
# chains are stitched after placement.
set scan_map [open $::env(OBJECTS_DIR)/scan_map.v w]
foreach drive {1 2 3} {
  puts $scan_map "module DFFHQNx${drive}_ASAP7_75t_L (input CLK, input D, output QN);"
  puts $scan_map "  SDFHx${drive}_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(QN), .QN(QN));"
  puts $scan_map "endmodule"
}
close $scan_map
techmap -map $::env(OBJECTS_DIR)/scan_map.v

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
