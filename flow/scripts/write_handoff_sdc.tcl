# ==========================================================================
# write_handoff_sdc.tcl -- plain SDC of one mode and corner
# ==========================================================================

# The constraints count each port budget from one register's clock
# arrival, which only a session on this layout can give. This session
# reads them as sign-off does, and writes them with every reference pin
# replaced by its arrival at the corner.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set name     $::env(VIEW_NAME)
set work     $::env(VIEW_WORK_DIR)

# --------------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------------

# The kit's clock gates put a condition on their falling clock arc, and
# OpenSTA then passes no rising edge through a gate that case analysis
# holds open. Sign-off removes that condition, so the sequential libraries
# are read from copies without it, and the same registers join each mean.
file mkdir $work
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*]] {
    if {[string match *250407* $lib]} {
      continue
    }
    if {[string match *_SEQ_* $lib]} {
      set input [open $lib]
      set text [read $input]
      close $input
      set gate_arc {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {[regsub -all $gate_arc $text {\1} text] == 0} {
        error "write_handoff_sdc: no clock gate arc to mend in $lib"
      }
      set lib [file join $work [file tail $lib]]
      set output [open $lib w]
      puts -nonewline $output $text
      close $output
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# A top reads its partitions through their views
if {[info exists ::env(CHAN_VIEWS_DIR)] && $::env(CHAN_VIEWS_DIR) ne ""} {
  read_liberty $::env(CHAN_VIEWS_DIR)/rrs_chan_$corner.lib
}

# --------------------------------------------------------------------------
# Layout and parasitics
# --------------------------------------------------------------------------

read_db $::env(VIEW_ODB)
source $platform/setRC.tcl

# Without a SPEF the wires are estimated from placement. That serves a
# database before routing, for trying the hand-off out, never a release.
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {$spef eq ""} {
  puts "write_handoff_sdc: no SPEF, wires estimated from placement"
}

proc load_parasitics {spef} {
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

load_parasitics $spef

# --------------------------------------------------------------------------
# Constraints as sign-off reads them
# --------------------------------------------------------------------------

# Tree built, scan controls held by case analysis, port driver present
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::rrs_abstract_view ::rrs_port_reference
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The SDC's loads reach the port nets only once the parasitics are read again
load_parasitics $spef

set referenced [file join $work ${name}_${mode}_${corner}.referenced.sdc]
write_sdc -no_timestamp -digits 4 $referenced

# --------------------------------------------------------------------------
# Port delays from the ideal clock edge
# --------------------------------------------------------------------------

# write_sdc gives one port a line. OpenSTA times a delay with a reference
# pin from that pin's clock arrival on the side of the check, a -max delay
# from the late arrival and a -min delay from the early one, for inputs
# and outputs alike. The arrival is added to an input's delay and taken
# from an output's.
set input [open $referenced]
set lines [split [read $input] "\n"]
close $input

set commands {}
set command ""
foreach line $lines {
  if {$command eq "" && ($line eq "" || [string match "#*" $line])} {
    continue
  }
  append command $line "\n"
  if {![string match {*\\} $line]} {
    lappend commands [string trimright $command]
    set command ""
  }
}

set reference_pattern {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{([^{}]*)\}\][^\[]*) -reference_pin \[get_pins \{([^{}]*)\}\] (\[get_ports \{[^{}]*\}\])$}
set resolved {}
set references {}
set arrivals {}
set count 0
foreach command $commands {
  if {![regexp $reference_pattern $command -> kind delay flags clock_name pin_name ports]} {
    if {[string first -reference_pin $command] >= 0} {
      error "write_handoff_sdc: no rule resolves $command"
    }
    lappend resolved $command
    continue
  }
  if {[string first -clock_fall $flags] >= 0 || [lindex [[get_clocks $clock_name] waveform] 0] != 0} {
    error "write_handoff_sdc: only a rising clock edge at time 0 is resolved: $command"
  }
  if {![dict exists $arrivals $pin_name]} {
    set pin [get_pins $pin_name]
    dict set arrivals $pin_name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  lassign [dict get $arrivals $pin_name] early late
  dict set references $clock_name $pin_name

  set sides [regexp -all -inline -- {-m(?:ax|in)\M} $flags]
  if {[llength $sides] == 0} {
    set sides {-max -min}
  } else {
    set flags [string trim [regsub -all -- {-m(?:ax|in)\M} $flags ""]]
  }
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set sign [expr {$kind eq "set_input_delay" ? 1 : -1}]
    set value [format %.4f [expr {$delay + $sign * $arrival}]]
    lappend resolved "$kind $value [regsub -all { +} "$flags $side" { }] $ports"
    incr count
  }
}
if {$count == 0} {
  error "write_handoff_sdc: no port delay has a reference pin, so the tree seems not built"
}

# --------------------------------------------------------------------------
# Written SDC
# --------------------------------------------------------------------------

set written [file join $::env(VIEWS_DIR) ${name}_${mode}_${corner}.sdc]
set output [open $written w]
puts $output "# $name, mode $mode, corner $corner, [file tail $::env(VIEW_ODB)]"
if {$spef eq ""} {
  puts $output "# Wires estimated from placement, without a SPEF"
}
puts $output "# Port delays count from the ideal clock edge. Each includes the clock"
puts $output "# arrival at the register that the constraints take as reference, added"
puts $output "# to an input's budget and taken from an output's, late for -max and"
puts $output "# early for -min. Arrivals and the mean of the level's registers in ps:"
puts $output [format "#   %-12s %9s %9s %9s  %s" clock early late mean register]
dict for {clock_name pin_name} $references {
  lassign [dict get $arrivals $pin_name] early late
  puts $output [format "#   %-12s %9.2f %9.2f %9.2f  %s" $clock_name $early $late \
                  [mean_clock_arrival $clock_name] $pin_name]
}
puts $output "set_units -time ps -capacitance fF"
puts $output "set_operating_conditions -analysis_type on_chip_variation"
foreach command $resolved {
  puts $output $command
}
close $output
file delete $referenced

puts "write_handoff_sdc: $name $mode $corner, $count port delays resolved against\
      [dict size $references] reference registers, [file tail $written]"
