# Macro clock pins off the tree

# The tree builder would put the macros on a tree of their own, clocked well
# apart from the registers that they talk to. Their clock pins are taken off
# here and hung on the register tree once it is built (macro_clock_taps.tcl).
set block [ord::get_db_block]
set ::macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 940 "Macro [$inst getName] has no connected clock pin"
  }
  dict set ::macro_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "Took [dict size $::macro_clock_nets] macro clock pins off the tree"

# Estimate clock wires with M5's resistance. The platform's clock default,
# 51 ohm/um, lies far above the M4 to M7 that the tree is routed on.
set_wire_rc -clock -layer M5
