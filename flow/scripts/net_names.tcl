# ==========================================================================
# net_names.tcl -- nets renamed where a cell has the same name
# ==========================================================================

# PRE_FINAL_REPORT_TCL of both levels. A net and a cell of one name are
# legal in the database, but not in the Verilog that the final report
# writes: Yosys and Icarus refuse the netlist, and its parasitics cannot
# be matched (run T7, whose tap delay buffers and their nets shared the
# names clk_tap_delay_NN). Such a net gets the suffix _net, or _net_N
# where that is taken too.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new "${name}_net"
  set n 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    incr n
    set new "${name}_net_$n"
  }
  $net rename $new
  incr renamed
}
puts "net_names: $renamed nets renamed"
