# Trial (outside the chain): flip-flops with setup slack to RVT on the
# signed partition, leakage and slack read before and after. Nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_eco_start.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
set margin 15
set hold_margin 5

proc leak_groups {} {
  report_power -corner slow -digits 6 > $::env(RESULTS_DIR)/trial_power.txt
  set f [open $::env(RESULTS_DIR)/trial_power.txt]; set t [read $f]; close $f
  set out {}
  foreach line [split $t "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> g w]} {
      lappend out $g [format %.4f [expr {$w*1e3}]]
    }
  }
  return $out
}
proc swap_to {inst master_name} {
  set m [[ord::get_db] findMaster $master_name]
  if {$m eq "NULL"} { error "no master $master_name" }
  $inst swapMaster $m
}
proc path_insts {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [$pin is_hierarchical]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} { error "no db inst for [get_full_name $pin]" }
    lappend cells $inst
  }
  return $cells
}
proc worst_pin_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} continue
    set s [get_property $pin slack_max]
    if {$s ne "" && $s < 1e29 && ($worst eq "" || $s < $worst)} { set worst $s }
  }
  return $worst
}
puts "trial: before [leak_groups]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set cands {}
foreach cell [get_cells -hierarchical *] {
  set mn [get_property $cell ref_name]
  if {[regexp {^(DFF|SDF)\S*_ASAP7_75t_(L|SL)$} $mn]} { lappend cands [list [sta::sta_to_db_inst $cell] $cell] }
}
puts "trial: [llength $cands] LVT/SLVT flip-flops"
set rec [dict create]; set rej [dict create]
foreach tier {200 120 60} {
  set batch {}
  foreach pair $cands {
    lassign $pair inst cell
    set n [$inst getName]
    if {[dict exists $rec $n] || [dict exists $rej $n]} continue
    set s [worst_pin_slack $cell]
    if {$s eq "" || $s > $tier} { lappend batch $inst }
  }
  foreach inst $batch {
    set old [[$inst getMaster] getName]
    dict set rec [$inst getName] $old
    regsub {_(L|SL)$} $old _R new
    swap_to $inst $new
  }
  set und 0
  for {set pass 1} {$pass <= 60} {incr pass} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 20000 -endpoint_path_count 10 -unique_paths_to_endpoint -sort_by_slack]
    set u 0
    set cells {}
    foreach e $ends { lappend cells {*}[path_insts $e] }
    foreach inst [lsort -unique $cells] {
      set n [$inst getName]
      if {[dict exists $rec $n]} { swap_to $inst [dict get $rec $n]; dict unset rec $n; dict set rej $n 1; incr u }
    }
    incr und $u
    if {!$u} break
  }
  set undh 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    set u 0
    set cells {}
    foreach e $ends { lappend cells {*}[path_insts $e] }
    foreach inst [lsort -unique $cells] {
      set n [$inst getName]
      if {[dict exists $rec $n]} { swap_to $inst [dict get $rec $n]; dict unset rec $n; dict set rej $n 1; incr u }
    }
    incr undh $u
    if {!$u} break
  }
  puts [format "trial: tier %s: %d to RVT, %d undone setup, %d undone hold, kept %d, wns %.1f" $tier [llength $batch] $und $undh [dict size $rec] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
puts "trial: after [leak_groups], [dict size $rec] flip-flops RVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
