# ==========================================================================
# check_sdc.tcl -- hand-off SDC read by plain OpenSTA
# ==========================================================================

# Exit 1 on a fault of the SDC, 2 when the check cannot run.

proc required_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "Error: $name does not name a readable file"
    exit 2
  }
  return $::env($name)
}

set sdc_file [required_file CHECK_SDC]
set netlist  [required_file CHECK_NETLIST]
set label    [file tail $sdc_file]
set platform $::env(FLOW_HOME)/platforms/asap7

# --------------------------------------------------------------------------
# Libraries of the corner and the netlist
# --------------------------------------------------------------------------

set corner_tags {slow SS typical TT fast FF}
if {![info exists ::env(CHECK_CORNER)] || ![dict exists $corner_tags $::env(CHECK_CORNER)]} {
  puts "Error: CHECK_CORNER must be slow, typical or fast"
  exit 2
}
set corner_tag [dict get $corner_tags $::env(CHECK_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*]] {
    if {![string match *250407* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# A top's partitions by their views
if {[info exists ::env(CHECK_LIBERTY)] && $::env(CHECK_LIBERTY) ne ""} {
  read_liberty [required_file CHECK_LIBERTY]
}

read_verilog $netlist
if {[catch {link_design $::env(CHECK_DESIGN)}] || [llength [get_ports -quiet *]] == 0} {
  puts "Error: $netlist does not link as $::env(CHECK_DESIGN)"
  exit 2
}

# --------------------------------------------------------------------------
# What the SDC sets, recorded as it is read
# --------------------------------------------------------------------------

set faults  {}
set delays  {}
set held    {}
set bounded {}
set line    0

rename ::sta::sta_warn ::sta::plain_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::faults "line $::line: $message"
  plain_sta_warn $id $message
}

proc record_delay {kind pin rise_fall clock side reference} {
  set port [get_full_name $pin]
  if {$reference ne "NULL"} {
    lappend ::faults "line $::line: the $kind delay of $port counts from the reference pin\
                      [get_full_name $reference]"
  }
  if {$clock eq "NULL"} {
    lappend ::faults "line $::line: the $kind delay of $port has no clock"
  }
  foreach edge [expr {$rise_fall eq "rise_fall" ? {rise fall} : $rise_fall}] {
    foreach limit [expr {$side eq "min_max" ? {min max} : $side}] {
      dict set ::delays $kind $port "$edge $limit" 1
    }
  }
}

rename ::sta::set_input_delay_cmd ::sta::plain_input_delay_cmd
proc ::sta::set_input_delay_cmd {pin rise_fall clock clock_edge reference source network side add delay} {
  record_delay input $pin $rise_fall $clock $side $reference
  plain_input_delay_cmd $pin $rise_fall $clock $clock_edge $reference $source $network $side $add $delay
}

rename ::sta::set_output_delay_cmd ::sta::plain_output_delay_cmd
proc ::sta::set_output_delay_cmd {pin rise_fall clock clock_edge reference source network side add delay} {
  record_delay output $pin $rise_fall $clock $side $reference
  plain_output_delay_cmd $pin $rise_fall $clock $clock_edge $reference $source $network $side $add $delay
}

rename ::sta::set_case_analysis_cmd ::sta::plain_case_analysis_cmd
proc ::sta::set_case_analysis_cmd {pin value} {
  dict set ::held [get_full_name $pin] 1
  plain_case_analysis_cmd $pin $value
}

# Inputs that only a set_max_delay bounds, such as the raw resets
rename ::sta::set_path_delay ::sta::plain_path_delay
proc ::sta::set_path_delay {command arguments min_max} {
  set from [lsearch -exact $arguments -from]
  if {$command eq "set_max_delay" && $from >= 0} {
    foreach object [lindex $arguments $from+1] {
      if {[is_object $object] && [object_type $object] eq "Port"} {
        dict set ::bounded [get_full_name $object] 1
      }
    }
  }
  plain_path_delay $command $arguments $min_max
}

# --------------------------------------------------------------------------
# SDC, a command at a time
# --------------------------------------------------------------------------

# The file is evaluated in a safe interpreter that holds only SDC
# commands, so that source, proc, a variable, env or any other Tcl fails
# there by name.
set sdc [interp create -safe]
foreach command [$sdc eval {info commands}] {
  if {$command ne "list"} {
    $sdc hide $command
  }
}
foreach command {
  current_design set_units
  create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_uncertainty set_clock_transition set_propagated_clock
  set_case_analysis set_timing_derate set_operating_conditions
  set_driving_cell set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout
  set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
} {
  $sdc alias $command $command
}

set input [open $sdc_file]
set text [read $input]
close $input

set command ""
set number 0
set commands 0
foreach text_line [split $text "\n"] {
  incr number
  if {$command eq ""} {
    set line $number
    if {[regexp {^\s*(#|$)} $text_line]} {
      continue
    }
  }
  append command $text_line "\n"
  if {[string match {*\\} $text_line] || ![info complete $command]} {
    continue
  }
  if {[catch {$sdc eval $command} message]} {
    lappend faults "line $line: $message"
  }
  incr commands
  set command ""
}
if {$command ne ""} {
  lappend faults "line $line: the command does not end"
}

# --------------------------------------------------------------------------
# Every port with its delays
# --------------------------------------------------------------------------

# Clock ports, ports held by case analysis and inputs bounded only by
# set_max_delay need no input delay. Every other input and every output
# needs one at both edges, for setup and for hold.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set clock_ports [get_full_name $pin] 1
  }
}

set timed 0
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  if {$kind eq "input" && ([dict exists $clock_ports $port_name] || [dict exists $held $port_name])} {
    continue
  }
  set found {}
  if {[dict exists $delays $kind $port_name]} {
    set found [dict keys [dict get $delays $kind $port_name]]
  }
  if {$kind eq "input" && [llength $found] == 0 && [dict exists $bounded $port_name]} {
    continue
  }
  set missing {}
  foreach key {{rise max} {fall max} {rise min} {fall min}} {
    if {$key ni $found} {
      lappend missing [join $key " "]
    }
  }
  if {[llength $missing] == 4} {
    lappend faults "$port_name has no $kind delay"
  } elseif {[llength $missing]} {
    lappend faults "$port_name has no $kind delay at [join $missing {, }]"
  } else {
    incr timed
  }
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

foreach fault [lrange $faults 0 19] {
  puts "Error: $label $fault"
}
if {[llength $faults]} {
  puts "handoff_sdc_check: $label FAIL, [llength $faults] faults"
  exit 1
}
puts "handoff_sdc_check: $label pass, $commands commands, $timed ports with their delays"
