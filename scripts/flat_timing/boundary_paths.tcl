# ==========================================================================
# boundary_paths.tcl -- partition boundary paths, views against flat
# ==========================================================================

# BOUNDARY_SESSION views times the top with the partitions' Liberty views,
# as the top's sign-off does; flat times both netlists with both SPEFs.
# BOUNDARY_CORNER and BOUNDARY_OUT as in flat_timing.tcl, and the files of
# load_block.tcl. BOUNDARY_PINS lists groups of partition pins
# (u_chan*/xreq_rx_side*) whose worst setup and hold paths are reported in
# full in both sessions.

set session      $::env(BOUNDARY_SESSION)
set block_corner $::env(BOUNDARY_CORNER)
set block_mode   func
set block_level  block
set out          $::env(BOUNDARY_OUT)
file mkdir $out

if {$session eq "flat"} {
  source [file join [file dirname [info script]] load_block.tcl]
} elseif {$session eq "views"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set corner_tag [dict get {slow SS typical TT fast FF} $block_corner]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*]] {
      if {![string match *250407* $lib]} {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  foreach name {CHAN_VIEW TOP_NETLIST TOP_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "Error: $name does not name a readable file"
      exit 2
    }
  }
  read_liberty $::env(CHAN_VIEW)
  read_verilog $::env(TOP_NETLIST)
  link_design rrs_top
  read_spef $::env(TOP_SPEF)
  unset -nocomplain ::env(SCAN_CONTROLS_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(ROOT)/constraints/rrs_top.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_SPEF)
} else {
  puts "Error: BOUNDARY_SESSION is $session, not views or flat"
  exit 2
}

# --------------------------------------------------------------------------
# Worst paths at each pin group
# --------------------------------------------------------------------------

# The views session picks the pin of each group and side that its worst
# path passes, and writes it to BOUNDARY_CHOSEN; the flat session reports
# through the same pins, so that both time one path.
proc path_pin {path_end pattern} {
  foreach pin [[$path_end path] pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

set chosen_file $::env(BOUNDARY_CHOSEN)
set chosen [dict create]
if {$session eq "flat"} {
  if {![file readable $chosen_file]} {
    puts "Error: no pins chosen by the views session in $chosen_file"
    exit 2
  }
  set handle [open $chosen_file]
  set chosen [read $handle]
  close $handle
}

set stem $out/${session}_$block_corner
close [open $stem.paths w]
set found 0
foreach pattern $::env(BOUNDARY_PINS) {
  foreach side {max min} {
    if {$session eq "views"} {
      set pins [get_pins -quiet $pattern]
      if {![llength $pins]} {
        puts "Error: $pattern matches no pin of the top"
        exit 2
      }
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts "Error: no $side path through $pattern"
        exit 2
      }
      set name [path_pin [lindex $paths 0] $pattern]
      if {$name eq ""} {
        puts "Error: the worst $side path through $pattern names none of its pins"
        exit 2
      }
      dict set chosen $pattern,$side $name
    } else {
      if {![dict exists $chosen $pattern,$side]} {
        puts "Error: no pin chosen for $pattern $side"
        exit 2
      }
      set name [dict get $chosen $pattern,$side]
    }
    set pin [get_pins $name]
    # Flat, a partition pin is hierarchical, and the timer finds paths
    # through the leaf pins of its net inside the partition: the loads of
    # an input pin, the driver of an output pin
    if {$session eq "flat"} {
      set partition [lindex [split $name /] 0]
      set direction [get_property $pin direction]
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects [get_nets $name]] {
        if {[string match $partition/* [get_full_name $leaf]] && [get_property $leaf direction] eq $direction &&
            ![get_property $leaf is_hierarchical]} {
          lappend leaves $leaf
        }
      }
      if {![llength $leaves]} {
        puts "Error: $name reaches no leaf pin inside $partition"
        exit 2
      }
      set pin $leaves
    }
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "Error: no $side path through $name"
      exit 2
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "boundary_%s_%s %s %s %.1f ps" $session $block_corner $name $side $slack]
    report_checks -through $pin -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 1 >> $stem.paths
    incr found
  }
}
if {$session eq "views"} {
  set handle [open $chosen_file w]
  puts $handle $chosen
  close $handle
}
puts "boundary_paths: $found paths of the $session session at $block_corner in $stem.paths"
