# Clock delay for early and late port registers
#
# The port budgets count from the registers' mean clock arrival, and the
# specification holds the registers on port paths within 5% of the period of
# that mean at every corner. The tree leaves some of them early: up to 54.7 ps
# at SS on core_clk in R12, where the limit is 47. Each leaf net that clocks
# port registers earlier than the aim gets one buffer in front of their clock
# pins, beside them. Leaves of port registers later than the window are fed
# again from earlier in the tree (below). Sourced after the macro taps,
# ahead of timing repair, with rise_arrival, register_mean, iterm_pin and
# iterm_xy from clock_arrival.tcl.

set port_delay_cell BUFx2_ASAP7_75t_L
# Fraction of the 5% window to aim inside, so that routing can move them
set port_aim_share 0.6
set port_corner [lindex [sta::scenes] 0]

proc port_data_port {port} {
  foreach pattern {*_clk *_rst_n scan_* test_mode} {
    if {[string match $pattern [get_name $port]]} {
      return 0
    }
  }
  return 1
}

# Instances of the registers on port paths, as scripts/clock_report.tcl counts them
proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[port_data_port $port]} {
      lappend inputs [sta::find_pin [get_name $port]]
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[port_data_port $port]} {
      lappend outputs [sta::find_pin [get_name $port]]
    }
  }
  set names {}
  foreach pin [concat [sta::find_fanout_pins $inputs 1 1 0 0 0 0] [sta::find_fanin_pins $outputs 1 1 0 0 0 0]] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[[$iterm getInst] findITerm CLK] ne "NULL"} {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  return $names
}

# Clock pins of a clock's port registers
proc port_clock_pins {clock names} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[dict exists $names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc port_offsets {clock names label} {
  set pins [port_clock_pins $clock $names]
  foreach corner [sta::scenes] {
    set mean [register_mean $clock $corner]
    set low 1e9
    set high -1e9
    foreach pin $pins {
      set arrival [rise_arrival $pin $corner]
      if {$arrival ne ""} {
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
    }
    puts [format "Port clocks %s: %s %d registers at %s: %.1f ps early, %.1f ps late of the mean %.1f" \
      $label $clock [llength $pins] $corner [expr {$mean - $low}] [expr {$high - $mean}] $mean]
  }
}

set port_names [port_register_names]
set port_buffers 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  if {$clock_name eq "reg_clk" || [llength [port_clock_pins $clock_name $port_names]] == 0} {
    continue
  }
  port_offsets $clock_name $port_names before
  set aim [expr {$port_aim_share * 0.05 * $period}]
  for {set round 0} {$round < 2} {incr round} {
    set mean [register_mean $clock_name $port_corner]
    set groups {}
    foreach pin [port_clock_pins $clock_name $port_names] {
      set arrival [rise_arrival $pin $port_corner]
      if {$arrival ne "" && $arrival < $mean - $aim} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net_name iterms} $groups {
      set x 0
      set y 0
      set pins {}
      foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend pins [iterm_pin $iterm]
      }
      set count [llength $iterms]
      set location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
      insert_buffer -buffer_cell $port_delay_cell -load_pins $pins -location $location \
        -buffer_name port_clock_delay_${port_buffers} -net_name port_clock_delay_${port_buffers}
      incr port_buffers
    }
    puts "Port clocks: $clock_name round $round delayed [dict size $groups] leaf groups"
    estimate_parasitics -placement
    sta::find_timing
  }
  port_offsets $clock_name $port_names after
}
puts "Port clocks: $port_buffers delay buffers in all"

# Late port registers
#
# The tree builder can reach a cluster of port registers from a deep level
# far away. In R23 the rx calendar at the west edge hung below a branch that
# ran to the north-east corner and came back west over three long-wire
# levels, 76.4 ps after the rx registers' mean at SS. Each leaf buffer whose
# port registers are later than the 5% window is fed instead from the tree net
# within reach that arrives early by the least, with delay buffers in front
# of it until its registers come to the mean. The branch that is left
# without load is removed.
set late_delay_cell BUFx2_ASAP7_75t_SL
set late_reach 100.0
set late_max_buffers 40
set late_tolerance 8.0

# Nets of a clock's tree, from its port through buffers
proc port_tree_nets {clock_name} {
  set block [ord::get_db_block]
  set sources [lmap source [get_property [get_clocks $clock_name] sources] { get_name $source }]
  set frontier {}
  foreach source $sources {
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend frontier [$bterm getNet]
    }
  }
  set nets {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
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
  return $nets
}

# Remove buffers left with no load, and their input nets
proc port_remove_dangling {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $removed
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc port_mean_arrival {iterms corner} {
  set times [lsearch -all -inline -not [lmap iterm $iterms { rise_arrival [iterm_pin $iterm] $corner }] ""]
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Spread a fed leaf's delay chain evenly along the way from its feed to the
# leaf. Inserted at the leaf, the chains of R24's two late rx leaves (39
# buffers) stood within 4 x 3.5 um after legalization, the router took three
# passes to clear the 13 markers among their nets, and the routed chains
# came out later than the estimate that they were balanced against (the rx
# port registers 65.0 ps from the mean where the tree step had 47.5 ps).
# The chain is walked back from the leaf's input, so the buffers' names,
# to which insert_buffer adds a number, are not needed.
proc port_spread_chain {block leaf} {
  set input [$leaf findITerm A]
  set chain {}
  set net [$input getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match port_clock_late* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set count [llength $chain]
  if {$count < 2} {
    return [list $count 0.0]
  }
  # The first buffer stays at the feed; the rest share the way to the leaf
  lassign [[lindex $chain 0] getLocation] fx fy
  lassign [$leaf getLocation] lx ly
  set reach [expr {(abs($lx - $fx) + abs($ly - $fy)) / double([$block getDbUnitsPerMicron])}]
  for {set i 1} {$i < $count} {incr i} {
    set x [expr {int($fx + ($lx - $fx) * double($i) / $count)}]
    set y [expr {int($fy + ($ly - $fy) * double($i) / $count)}]
    set inst [lindex $chain $i]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [list $count $reach]
}

set late_buffers 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  if {$clock_name eq "reg_clk" || [llength [port_clock_pins $clock_name $port_names]] == 0} {
    continue
  }
  set limit [expr {0.05 * $period}]
  set mean [register_mean $clock_name $port_corner]

  # Leaf buffers whose port registers are later than the window, with those registers
  set leaves {}
  foreach pin [port_clock_pins $clock_name $port_names] {
    set arrival [rise_arrival $pin $port_corner]
    if {$arrival eq "" || $arrival <= $mean + $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "Port clocks: [$iterm getInst] is late and its leaf has no buffer to feed again"
      continue
    }
    dict lappend leaves [$driver getName] $iterm
  }
  if {[dict size $leaves] == 0} {
    continue
  }

  # Feed each from the tree net within reach that leaves it early by the least
  set tree [port_tree_nets $clock_name]
  set fed {}
  dict for {name iterms} $leaves {
    set driver [$block findInst $name]
    set input [$driver findITerm A]
    lassign [iterm_xy $input] x y
    set late [expr {[port_mean_arrival $iterms $port_corner] - $mean}]
    set needed [expr {[rise_arrival [iterm_pin $input] $port_corner] - $late}]
    set best ""
    foreach net $tree {
      if {$net eq [$input getNet] || $net eq [[$driver findITerm Y] getNet]} {
        continue
      }
      # Only nets that feed buffers alone, so that no leaf feeds another
      set feeds_register 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set feeds_register 1
        }
      }
      if {$feeds_register} {
        continue
      }
      set nearest ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [iterm_xy $iterm] px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        if {$distance > $late_reach || ($nearest ne "" && $distance >= [lindex $nearest 0])} {
          continue
        }
        # A pin connected since the last timing update has no arrival yet
        set arrival [rise_arrival [iterm_pin $iterm] $port_corner]
        if {$arrival ne ""} {
          set nearest [list $distance $iterm $arrival [iterm_xy $iterm]]
        }
      }
      if {$nearest eq ""} {
        continue
      }
      set arrival [lindex $nearest 2]
      if {$arrival > $needed - 5.0} {
        continue
      }
      if {$best eq "" || $arrival > [lindex $best 1]} {
        set best [list $net $arrival [lindex $nearest 0] [lindex $nearest 3]]
      }
    }
    if {$best eq ""} {
      puts [format "Port clocks: %s is %.1f ps late and no tree net within %.0f um arrives early enough" \
        $name $late $late_reach]
      continue
    }
    set old [$input getNet]
    $input disconnect
    $input connect [lindex $best 0]
    set removed [port_remove_dangling $old]

    # Estimate again after the database edits, or insert_buffer stops with EST-0104
    estimate_parasitics -placement
    puts [format "Port clocks: %s (%d registers, %.1f ps late) fed from %s (%.1f ps, %.1f um away); %d buffers of its old branch removed" \
      $name [llength $iterms] $late [[lindex $best 0] getName] [lindex $best 1] [lindex $best 2] $removed]
    # The chain's first buffer sits at the feed, so that the tree net that
    # feeds it carries no long wire to the leaf
    lassign [lindex $best 3] fx fy
    insert_buffer -buffer_cell $late_delay_cell -load_pins [list [iterm_pin $input]] \
      -location [list [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]] \
      -buffer_name port_clock_late_$late_buffers -net_name port_clock_late_$late_buffers
    incr late_buffers
    dict set fed $name [dict create iterms $iterms count 1 step 0.0]
    # The nets just joined have no arrivals until the timing is updated
    estimate_parasitics -placement
    sta::find_timing
  }

  # Delay buffers in front of each fed leaf buffer, a round at a time
  for {set round 0} {$round < $late_max_buffers && [dict size $fed] > 0} {incr round} {
    set mean [register_mean $clock_name $port_corner]
    set added 0
    dict for {name entry} $fed {
      set error [expr {[port_mean_arrival [dict get $entry iterms] $port_corner] - $mean}]
      dict set fed $name error $error
      if {$error >= -$late_tolerance || [dict get $entry count] >= $late_max_buffers} {
        continue
      }
      # After the first buffer, insert as many as the measured step calls for
      set step [dict get $entry step]
      set count 1
      if {$step > 1.0} {
        set count [expr {max(1, int(floor((-$error - $late_tolerance) / $step)))}]
      }
      set count [expr {min($count, $late_max_buffers - [dict get $entry count])}]
      set input [[$block findInst $name] findITerm A]
      lassign [iterm_xy $input] x y
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $late_delay_cell -load_pins [list [iterm_pin $input]] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name port_clock_late_$late_buffers -net_name port_clock_late_$late_buffers
        incr late_buffers
      }
      dict set fed $name count [expr {[dict get $entry count] + $count}]
      dict set fed $name last $error
      dict set fed $name added $count
      port_spread_chain $block [$block findInst $name]
      incr added
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    sta::find_timing
    set mean [register_mean $clock_name $port_corner]
    dict for {name entry} $fed {
      if {[dict exists $entry added] && [dict get $entry added] > 0} {
        set error [expr {[port_mean_arrival [dict get $entry iterms] $port_corner] - $mean}]
        dict set fed $name step [expr {($error - [dict get $entry last]) / [dict get $entry added]}]
        dict set fed $name added 0
      }
    }
  }
  set mean [register_mean $clock_name $port_corner]
  dict for {name entry} $fed {
    lassign [port_spread_chain $block [$block findInst $name]] count reach
    puts [format "Port clocks: %s chain of %d buffers spread over %.1f um from its feed" $name $count $reach]
    puts [format "Port clocks: %s takes %d delay buffers, %.1f ps from the mean" $name [dict get $entry count] \
      [expr {[port_mean_arrival [dict get $entry iterms] $port_corner] - $mean}]]
  }
  port_offsets $clock_name $port_names "after the late leaves"
}
puts "Port clocks: $late_buffers delay buffers for late leaves"
