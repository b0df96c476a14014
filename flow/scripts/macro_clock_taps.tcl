# Macro clock taps

# Each macro gets a tap buffer beside its clock pin, fed from the register
# tree at the point that puts the macro's clock ahead of the registers' mean
# arrival by its 50 ps hold requirement at the slow corner. Hold at the macro
# inputs is then met by the clock and not by buffers. The fast corner's lead
# is smaller, in proportion to the tree. One tap for the four pins of a
# channel was tried first: the 25 fF pins 50 um apart made it 130 ps slow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_hold 50.0
set lead_corner [lindex [sta::scenes] 0]
set tap_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

source [file join [file dirname [info script]] clock_arrival.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing

# Tree nets below the macros' old clock net, through buffers only, so that
# no gated branch feeds a tap
set root_names [lsort -unique [dict values $::macro_clock_nets]]
if {[llength $root_names] != 1} {
  utl::error FLW 941 "Macros were clocked from several nets: $root_names"
}
set root [$block findNet [lindex $root_names 0]]
set clock_name ""
foreach bterm [$root getBTerms] {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_name $source] eq [$bterm getName]} {
        set clock_name [get_name $clock]
      }
    }
  }
}
if {$clock_name eq ""} {
  utl::error FLW 944 "The macros' clock net [$root getName] carries no clock from a port"
}
set tree {}
set frontier [list $root]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tree [list $net $iterm]
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  set frontier $next
}
puts "Macro taps: $clock_name tree has [llength $tree] buffered nets"

# Registers' mean arrival at each corner
set means {}
foreach corner [sta::scenes] {
  dict set means $corner [register_mean $clock_name $corner]
  puts [format "Macro taps: %s registers' mean arrival %.1f ps at %s" $clock_name [dict get $means $corner] $corner]
}
set target [expr {[dict get $means $lead_corner] - $macro_hold}]

# Pins of each tree net with their positions
set candidates {}
foreach entry $tree {
  set net [lindex $entry 0]
  lappend candidates [list $net [lmap iterm [$net getITerms] { list $iterm {*}[iterm_xy $iterm] }]]
}

# One tap beside each macro's clock pin, 3 um out into the channel, with
# the tree nets that pass within 100 um, timed at their nearest pin. The tap
# is driven by a feed buffer that stands at the feed net's nearest pin, so
# that the tree net carries one buffer's pin and no wire to the macro: R35's
# taps, driven from tree nets 38 to 96 um away, some of them the clock
# balance's BUFx2 delay nets with three taps each, made the registers below
# those nets up to 90 ps later and left three macros lagging the registers'
# mean (lead -48.4 ps at SS on u_buffer/g_bank[0].u_high).
set taps {}
set index 0
foreach name [dict keys $::macro_clock_nets] {
  set macro [$block findInst $name]
  set clock_pin [$macro findITerm clk]
  lassign [iterm_xy $clock_pin] x y
  set box [$macro getBBox]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 3 * $dbu}]
  }

  set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_$index"]
  $tap setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  $clock_pin connect $net
  set feeder [odb::dbInst_create $block $tap_master "macro_clock_feed_$index"]
  set feeder_net [odb::dbNet_create $block "macro_clock_feed_$index"]
  $feeder_net setSigType CLOCK
  [$feeder findITerm Y] connect $feeder_net
  [$tap findITerm A] connect $feeder_net

  set reach [expr {100 * $dbu}]
  set nearby {}
  while {[llength $nearby] < 3 && $reach < 800 * $dbu} {
    set nearby {}
    foreach candidate $candidates {
      lassign $candidate cnet pins
      set closest [lindex [lsort -integer -index 0 [lmap pin $pins {
        list [expr {abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}] [lindex $pin 0]
      }]] 0]
      if {[lindex $closest 0] <= $reach} {
        lappend nearby [list $cnet {*}$closest]
      }
    }
    set reach [expr {$reach * 2}]
  }
  set timed {}
  foreach entry $nearby {
    lassign $entry cnet distance iterm
    set arrival [rise_arrival [iterm_pin $iterm] $lead_corner]
    if {$arrival ne ""} {
      lappend timed [list $cnet $arrival [expr {$distance / double($dbu)}] [iterm_xy $iterm]]
    }
  }
  if {[llength $timed] == 0} {
    utl::error FLW 943 "No $clock_name tree net passes near $name"
  }
  dict set taps $name [dict create tap $tap feeder $feeder pin [iterm_pin $clock_pin] timed $timed delay 60.0 feeds {} tried {}]
  incr index
}

# Feed each tap from the untried net whose arrival comes nearest the target,
# with the wire to the tap (about 0.005 ps/um2 at the slow corner) and the
# tap's own delay; measure, and after five rounds keep each tap's best feed
set wire_delay 0.005

# Connect a tap's feed buffer to a tree net and move it to that net's pin
# nearest the tap
proc tap_feed {entry net} {
  set feeder [dict get $entry feeder]
  set input [$feeder findITerm A]
  if {[$input getNet] ne "NULL"} {
    if {[$input getNet] eq $net} {
      return 0
    }
    $input disconnect
  }
  $input connect $net
  foreach candidate [dict get $entry timed] {
    if {[lindex $candidate 0] eq $net} {
      lassign [lindex $candidate 3] x y
      set master [$feeder getMaster]
      $feeder setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $feeder setPlacementStatus PLACED
    }
  }
  return 1
}
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  dict for {name entry} $taps {
    if {[llength [dict get $entry tried]] > 0 && [lindex [lsort -real -index 0 [dict get $entry tried]] 0 0] <= 5.0} {
      continue
    }
    set untried [lmap candidate [dict get $entry timed] {
      if {[lindex $candidate 0] in [dict get $entry feeds]} {
        continue
      }
      set candidate
    }]
    if {[llength $untried] == 0} {
      continue
    }
    set best [lindex [lsort -real -index 0 [lmap candidate $untried {
      lassign $candidate cnet arrival distance
      set predicted [expr {$arrival + $wire_delay * $distance * $distance + [dict get $entry delay]}]
      list [expr {abs($predicted - $target)}] {*}$candidate
    }]] 0]
    tap_feed $entry [lindex $best 1]
    dict set taps $name feed [lrange $best 1 3]
    dict set taps $name feeds [concat [dict get $entry feeds] [list [lindex $best 1]]]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  # The taps load the tree nets that feed them, which delays the registers
  # below those nets, so the target moves with each round
  estimate_parasitics -placement
  sta::find_timing
  set target [expr {[register_mean $clock_name $lead_corner] - $macro_hold}]
  dict for {name entry} $taps {
    set arrival [rise_arrival [dict get $entry pin] $lead_corner]
    set input [iterm_pin [[dict get $entry feeder] findITerm A]]
    dict set taps $name delay [expr {$arrival - [rise_arrival $input $lead_corner]}]
    set result [list [expr {abs($arrival - $target)}] {*}[lrange [dict get $entry feed] 0 2] [expr {$arrival - $target}]]
    dict set taps $name tried [concat [dict get $entry tried] [list $result]]
  }
}

# Go back to each tap's best feed
set changed 0
dict for {name entry} $taps {
  set best [lrange [lindex [lsort -real -index 0 [dict get $entry tried]] 0] 1 end]
  dict set taps $name feed $best
  incr changed [tap_feed $entry [lindex $best 0]]
}
estimate_parasitics -placement
sta::find_timing

# The tree's levels lie 30 to 40 ps apart, so a tap far from the target
# takes the tried feed that leaves it early by the least and then delay buffers
# beside it. In R20 the tap of g_bank[7].u_low, at the band's east end, had
# 98.7 ps of lead from one level and 5.3 ps from the next.
set delay_cell BUFx2_ASAP7_75t_SL
set delay_buffers 0
dict for {name entry} $taps {
  set best [lindex [lsort -real -index 0 [dict get $entry tried]] 0]
  if {[lindex $best 0] <= 10.0} {
    continue
  }
  set early [lsort -real -decreasing -index 4 [lmap result [dict get $entry tried] {
    if {[lindex $result 4] >= 0} {
      continue
    }
    set result
  }]]
  if {[llength $early] == 0} {
    continue
  }
  set feed [lindex $early 0]
  set tap [dict get $entry tap]
  set input [$tap findITerm A]
  tap_feed $entry [lindex $feed 1]
  dict set taps $name feed [lrange $feed 1 3]
  estimate_parasitics -placement
  sta::find_timing
  set error [expr {[rise_arrival [dict get $entry pin] $lead_corner] - $target}]
  lassign [iterm_xy $input] x y
  for {set count 0} {$count < 6 && $error < -10.0} {incr count} {
    insert_buffer -buffer_cell $delay_cell -load_pins [list [iterm_pin $input]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_clock_delay_$delay_buffers -net_name macro_clock_delay_$delay_buffers
    incr delay_buffers
    estimate_parasitics -placement
    sta::find_timing
    set error [expr {[rise_arrival [dict get $entry pin] $lead_corner] - $target}]
  }
  puts [format "Macro taps: %s takes %d delay buffers, %.1f ps from the target" \
    [string map {\\ ""} $name] $count $error]
}

foreach corner [sta::scenes] {
  dict set means $corner [register_mean $clock_name $corner]
}

dict for {name entry} $taps {
  lassign [dict get $entry feed] net arrival distance
  set line [format "Macro taps: %s fed from %s (%.1f ps, %.1f um away);" \
    [string map {\\ ""} $name] [$net getName] $arrival $distance]
  foreach corner [sta::scenes] {
    set lead [expr {[dict get $means $corner] - [rise_arrival [dict get $entry pin] $corner]}]
    append line [format " lead %.1f ps at %s" $lead $corner]
  }
  puts $line
}
