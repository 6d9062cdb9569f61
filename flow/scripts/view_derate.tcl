# ==========================================================================
# view_derate.tcl -- on-chip variation at a timing view's input checks
# ==========================================================================

# Sourced by write_views.tcl (partition) and write_top_views.tcl (top),
# after both models are written, as the last step of the session, since it
# removes the derates:
#
#   view_derate::write $data_inputs $setup_slew $hold_lib $path
#
# hold_lib is the model just written, whose checks name the pins and
# the pins. The session's input transitions and derates are changed.
#
# write_timing_model leaves set_timing_derate out, so each input check of
# a model is timed without the level's derates (0.95 early, 1.05 late, and
# the SRAMs' 0.90 and 1.10): the capture clock inside the level and the
# data path from the pin to the register count at their plain delays, and
# a level that reads the model derates only its own side of the path. On
# run E9v the top's timing with the partition's views read hold +9.8 ps
# at u_chan1/scan_in[3] at FF, where flat timing of the same layouts read
# -1.0 ps at the first scan cell behind it, 10.1 ps of the gap from the
# partition's derates (runs/rrs_top_route.rst section 19).
#
# Each input check is therefore moved by the difference that the derates
# make to the pin's slack, each edge on its own, at the input transition
# of the model that gives the check: hold at the ideal edge, setup at
# setup_slew. The level's own budgets count from a register's clock pin
# (at_mean_arrival), whose derated latency moves the pin's arrival as
# well; that part is taken out with the pin's own arrival, since the
# model counts from the clock's ideal edge:
#   hold:  (slack without - slack with) - (arrival without - arrival with)
#   setup: (slack without - slack with) + (arrival without - arrival with)
# with min slacks and arrivals for hold and max ones for setup.
# Uncertainty drops out of the difference. One line a pin and check, "pin
# setup|hold rise fall" in ps, for view_merge.py, which adds the figures
# of the kinds that it is given (--derate-checks; the flow moves the hold
# checks only, mk/flow_chan.mk) to the merged view's checks and fails on
# such a check without one. A slack or arrival that is not a finite number
# (no timed path) gives no line.

namespace eval view_derate {}

# {pin {clock port ...}} of every input pin with a check in a model
proc view_derate::checked_pins {lib_path} {
  set handle [open $lib_path]
  set related [dict create]
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {related_pin : "([^"]+)"} $line -> clock_pin]} {
      dict lappend related $pin $clock_pin
    }
  }
  close $handle
  # Only pins whose timing groups are checks: an output's related pin is a
  # clock too, so outputs are left out by direction
  set checked [dict create]
  dict for {pin clock_pins} $related {
    set port [get_ports -quiet $pin]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      dict set checked $pin [lsort -unique $clock_pins]
    }
  }
  return $checked
}

# {pin {slack_rise slack_fall arrival_rise arrival_fall}} on one side:
# the worst path from each edge at the pin, its slack and its arrival at
# the pin (OpenSTA gives ports no arrival property). A pin without a
# timed path gets "none".
proc view_derate::timing {ports side} {
  set figures [dict create]
  foreach port $ports {
    set slacks {}
    set arrivals {}
    foreach edge {rise fall} {
      set slack none
      set arrival none
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                     -group_path_count 1 -endpoint_path_count 1] {
        set end_slack [get_property $end slack]
        if {$slack eq "none" || $end_slack < $slack} {
          set slack $end_slack
          set arrival [get_property [lindex [get_property $end points] 0] arrival]
        }
      }
      lappend slacks $slack
      lappend arrivals $arrival
    }
    dict set figures [get_name $port] [concat $slacks $arrivals]
  }
  return $figures
}

proc view_derate::write {data_inputs setup_slew hold_lib path} {
  set checked [checked_pins $hold_lib]
  if {[dict size $checked] == 0} {
    utl::error FLW 980 "view_derate: no input check in $hold_lib"
  }
  set ports [lmap pin [dict keys $checked] {get_ports $pin}]

  set derated [dict create]
  set_input_transition 0 $data_inputs
  dict set derated hold [timing $ports min]
  set_input_transition $setup_slew $data_inputs
  dict set derated setup [timing $ports max]
  unset_timing_derate
  set plain [dict create]
  dict set plain setup [timing $ports max]
  set_input_transition 0 $data_inputs
  dict set plain hold [timing $ports min]

  set handle [open $path w]
  puts $handle "# pin check rise fall: ps that the level's derates add to each input check of its view (view_derate.tcl)"
  set figures 0
  set largest 0.0
  set smallest 0.0
  foreach port $ports {
    set name [get_name $port]
    foreach check {setup hold} {
      lassign [dict get $derated $check $name] slack_rise slack_fall arrival_rise arrival_fall
      set with [list $slack_rise $arrival_rise $slack_fall $arrival_fall]
      lassign [dict get $plain $check $name] slack_rise slack_fall arrival_rise arrival_fall
      set without [list $slack_rise $arrival_rise $slack_fall $arrival_fall]
      set sign [expr {$check eq "setup" ? 1 : -1}]
      set line [list $name $check]
      foreach {slack_with arrival_with} $with {slack_without arrival_without} $without {
        set numbers [list $slack_with $arrival_with $slack_without $arrival_without]
        if {[lsearch -not -regexp $numbers {^-?[0-9.]+([eE][-+]?[0-9]+)?$}] >= 0 ||
            [lsearch -regexp [lmap n $numbers {expr {abs($n) > 1e6}}] 1] >= 0} {
          set line {}
          break
        }
        set shift [expr {($slack_without - $slack_with) + $sign * ($arrival_without - $arrival_with)}]
        lappend line [format %.2f $shift]
        set largest [expr {max($largest, $shift)}]
        set smallest [expr {min($smallest, $shift)}]
      }
      if {$line ne {}} {
        puts $handle [join $line " "]
        incr figures
      }
    }
  }
  close $handle
  puts [format "view_derate: %d figures for %d checked pins, %.1f to %.1f ps, in %s" \
          $figures [llength $ports] $smallest $largest $path]
}
