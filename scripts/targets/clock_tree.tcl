# ==========================================================================
# clock_tree.tcl -- insertion delay and skew at SS
# ==========================================================================

# CLOCK_LEVEL block times the whole block flat, with both levels' netlists
# and SPEF, and CLOCK_LEVEL chan the partition alone from its own pins.

set block_level  $::env(CLOCK_LEVEL)
set block_mode   func
set block_corner slow
set out          $::env(CLOCK_OUT)
file mkdir $out

set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS)
                           : ($block_level eq "block" ? 595 : 310)}]
set block_skew_limit     [expr {[info exists ::env(BLOCK_SKEW_LIMIT_PS)] ? $::env(BLOCK_SKEW_LIMIT_PS) : 100}]
set partition_skew_limit [expr {[info exists ::env(PARTITION_SKEW_LIMIT_PS)] ? $::env(PARTITION_SKEW_LIMIT_PS) : 80}]

source [file join [file dirname [info script]] .. flat_timing load_block.tcl]

# --------------------------------------------------------------------------
# Register clock arrivals
# --------------------------------------------------------------------------

# The arrival of each register's active edge, midway between early and
# late, as the SDC's port budgets read it. Clock gates are no sinks, and
# the SRAM clock pins are left out as well, so every figure counts
# registers alone. report_clock_skew is not used, because it gives the
# skew of launch and capture pairs on timed paths, not the spread of all
# registers of a clock.
set arrivals [::clock_arrival::latencies {fakeram_256x64 fakeram_256x128}]

set table [open $out/${block_level}_arrivals.tsv w]
puts $table "clock\tregister\tarrival_ps"

# {group clock} -> list of arrivals in ps. A group is the block, or the
# partition instance that holds the register.
set groups {}
dict for {clock pins} $arrivals {
  dict for {pin corners} $pins {
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    set name [get_full_name $pin]
    puts $table [format "%s\t%s\t%.1f" $clock $name $arrival]
    if {$block_level eq "block"} {
      if {$clock eq "core_clk"} {
        dict lappend groups [list block $clock] $arrival
      }
      if {[regexp {^(u_chan\d+)/} $name -> partition]} {
        dict lappend groups [list $partition $clock] $arrival
      }
    } else {
      dict lappend groups [list partition $clock] $arrival
    }
  }
}
close $table

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set failed 0
set worst_skew -1
set worst_group ""
dict for {key values} $groups {
  lassign $key group clock
  set earliest [tcl::mathfunc::min {*}$values]
  set latest   [tcl::mathfunc::max {*}$values]
  set skew     [expr {$latest - $earliest}]
  puts [format "note: %-10s %-9s %6d registers, arrival %6.1f to %6.1f ps, skew %5.1f ps" \
          $group $clock [llength $values] $earliest $latest $skew]
  if {$group eq "block"} {
    set block_insertion $latest
    set block_skew $skew
  } elseif {$skew > $worst_skew} {
    set worst_skew $skew
    set worst_group "$group $clock"
  }
  if {$block_level eq "chan" && $clock eq "core_clk"} {
    set block_insertion $latest
  }
}

if {![info exists block_insertion]} {
  puts "Error: no register on core_clk"
  exit 2
}

set level_name [expr {$block_level eq "block" ? "block" : "partition"}]
puts [format "clock_insertion_ps_%s %.1f limit %g" $level_name $block_insertion $insertion_limit]
if {$block_insertion > $insertion_limit} {
  set failed 1
}
if {$block_level eq "block"} {
  puts [format "clock_skew_ps_block %.1f limit %g" $block_skew $block_skew_limit]
  if {$block_skew > $block_skew_limit} {
    set failed 1
  }
}
puts [format "clock_skew_ps_partition %.1f limit %g (%s)" $worst_skew $partition_skew_limit $worst_group]
if {$worst_skew > $partition_skew_limit} {
  set failed 1
}
exit $failed
