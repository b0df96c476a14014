# Nets named apart from instances
#
# A SPEF names a net's inner nodes NET:N and an instance's pins INST:PIN, so
# a net that shares an instance's name cannot be read back: OpenSTA took
# macro_clock_feed_0:24 for pin 24 of the instance macro_clock_feed_0
# (STA-1652, over 1,000 times on R35's routed database) and left those nets
# part annotated. The macro taps' feed buffers and their output nets share
# their names (flow/scripts/macro_clock_taps.tcl at 43eef03). Each such net
# gets the suffix _net; the database's wires and connections are unchanged.
# Sourced by the route ECO's extraction session and by the ECO itself,
# ahead of any SPEF, so that both sessions use the same names.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "Net names: $renamed nets that shared an instance's name renamed"
}
rename_clashing_nets
