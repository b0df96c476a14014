# Port registers' clock arrival on the routed database
#
# The specification holds the registers on port paths within 5% of their
# clock's period of that clock's mean arrival at every corner. The tree step
# balances them against the placement estimate of the clock wires
# (flow/scripts/port_clock_delay.tcl): the rx port registers came within
# 47.8 ps of the rx mean at SS there (R26). Routed and extracted, the clock
# wires carry a quarter less capacitance than that estimate, so the rx mean
# comes 24.5 ps earlier, while the registers behind the delay chains of the
# two late rx leaves, whose delay is mostly the chains' cells, keep their
# arrival: 57.6 ps after the mean at SS and 56.8 ps at FF, window 50 ps.
#
# Routed, the rx port registers spread over 99 ps at SS (324.4 to 423.5 ps)
# about a mean of 365.9 ps; the latest lie below ordinary leaves whose
# branches run far, and their offset is about the same at FF (56.8 ps),
# so it is mostly wire. This step runs on the routed, extracted database
# ahead of the ECO's repair, for each clock with port registers, against an
# aim of the window less ECO_PORT_CLOCK_MARGIN (ps, default 8), at every
# corner:
#  1. Port registers past the aim behind a delay chain of the tree step
#     (port_clock_late* buffers in front of their leaf) lose buffers from
#     the middle of that chain, as many as the chain's delay a buffer
#     calls for. Removing a buffer joins its input and output nets.
#  2. While port registers stay past the aim, the mean is raised: each
#     leaf whose registers all lie early enough that one more buffer keeps
#     them at or below the mean gets a delay buffer (BUFx2, LVT) in front
#     of its input, a round at a time (at most ECO_PORT_CLOCK_ROUNDS,
#     default 8). The leaves' own nets and the registers' slew stay as
#     they are.
# The extracted parasitics are read again after each round, so that the
# nets that keep their wires are timed as extracted; new nets are timed
# from the global router's estimate. The ECO's net comparison then gives
# every joined and new net to the router, and its repair times hold and
# setup against the new arrivals.
# ECO_PORT_CLOCK=1 runs the step (it is off by default); ECO_PORT_CLOCK_DRY=1
# reports and changes nothing.
#
# Trial on R26 (runs/r26_spread_chains.rst, "Port clock step on the routed
# database"): no late register lay behind a chain, so step 1 removed
# nothing. Step 2 gave 41 of the 108 rx leaves a buffer in its first round,
# and the port registers then read 17.4 ps past the aim where they had read
# 15.6: every tree net that lost a leaf's input to a new buffer no longer
# matches its extracted parasitics (STA-1651), is timed from the global
# router's estimate, which overstates clock wires by a third, and would
# lose its wires to the router as well. The step was stopped there.
#
# Sourced by flow/scripts/route_eco.tcl with the extracted parasitics
# annotated, after global_route -start_incremental; it uses the helpers of
# the tree step's scripts, read from those files by name so that both stay
# one copy, and route_eco.tcl's annotate and env_or.

proc source_procs {file names} {
  set f [open $file]
  set lines [split [read $f] "\n"]
  close $f
  set found {}
  set command ""
  foreach line $lines {
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    if { [regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $names } {
      uplevel #0 $command
      lappend found $name
    }
    set command ""
  }
  foreach name $names {
    if { $name ni $found } {
      error "route_eco_clock: no proc $name in $file"
    }
  }
}

set pc_dir [file dirname [info script]]
source [file join $pc_dir clock_arrival.tcl]
source_procs [file join $pc_dir port_clock_delay.tcl] \
  {port_data_port port_register_names port_clock_pins port_offsets}

# The driver instance of a net, or ""
proc pc_driver {net} {
  if { $net eq "NULL" || $net eq "" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The delay chain above a register's clock pin, from its feed to its leaf:
# up to four buffers up the tree to the first port_clock_late* buffer, then
# the chain's buffers while they last
proc pc_chain {iterm} {
  set net [$iterm getNet]
  set driver [pc_driver $net]
  for {set depth 0} {$depth < 4 && $driver ne ""} {incr depth} {
    if { [string match port_clock_late* [$driver getName]] } {
      break
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return {}
    }
    set driver [pc_driver [[$driver findITerm A] getNet]]
  }
  set chain {}
  while { $driver ne "" && [string match port_clock_late* [$driver getName]] } {
    set chain [linsert $chain 0 $driver]
    set driver [pc_driver [[$driver findITerm A] getNet]]
  }
  return $chain
}

# The chain that ends at the named buffer, from its feed
proc pc_chain_of_last {name} {
  set driver [[ord::get_db_block] findInst $name]
  set chain {}
  while { $driver ne "" && $driver ne "NULL" && [string match port_clock_late* [$driver getName]] } {
    set chain [linsert $chain 0 $driver]
    set driver [pc_driver [[$driver findITerm A] getNet]]
  }
  return $chain
}

# Join a buffer's output net to its input net and remove the buffer
proc pc_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A delay buffer in front of an input pin, at that pin, by odb: the
# resizer's insert_buffer legalizes its cell at once through the detailed
# placer, which this session has not set up (it stopped with a floating
# point exception in dpl::Opendp::pointOffMacro). The ECO's legalization
# places it, and its global_connect gives it supply.
proc pc_insert_buffer {block input name x y} {
  global pc_delay_cell
  set master [[ord::get_db] findMaster $pc_delay_cell]
  if { $master eq "NULL" } {
    error "route_eco_clock: no master $pc_delay_cell"
  }
  set old [$input getNet]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType [$old getSigType]
  $input disconnect
  $input connect $net
  [$inst findITerm A] connect $old
  [$inst findITerm Y] connect $net
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Parasitics again after an edit: the global router's estimate for every
# net, then the extraction over it for the nets that keep their wires
proc pc_reannotate {} {
  estimate_parasitics -global_routing
  annotate $::env(RESULTS_DIR)/route_eco_before.spef
  sta::find_timing
}

set pc_margin [env_or ECO_PORT_CLOCK_MARGIN 8.0]
set pc_dry [env_or ECO_PORT_CLOCK_DRY 0]
set pc_removed 0
set pc_inserted 0
set pc_delay_cell BUFx2_ASAP7_75t_L
set pc_names [port_register_names]
sta::find_timing
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if { $clock_name eq "reg_clk" } {
    continue
  }
  set pins [port_clock_pins $clock_name $pc_names]
  if { [llength $pins] == 0 } {
    continue
  }
  set period [get_property $clock period]
  set aim [expr {0.05 * $period - $pc_margin}]
  port_offsets $clock_name $pc_names "routed"
  # Late port registers behind a delay chain
  for {set round 0} {$round < 6} {incr round} {
    # Each chain's worst excess over the aim, at any corner, and the late
    # registers without a chain
    set chains {}
    set unchained {}
    foreach corner [sta::scenes] {
      set mean [register_mean $clock_name $corner]
      foreach pin $pins {
        set arrival [rise_arrival $pin $corner]
        if { $arrival eq "" || $arrival <= $mean + $aim } {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set chain [pc_chain $iterm]
        set excess [expr {$arrival - $mean - $aim}]
        if { [llength $chain] == 0 } {
          set leaf [pc_driver [$iterm getNet]]
          set key [expr {$leaf eq "" ? "-" : [$leaf getName]}]
          if { ![dict exists $unchained $key] || [dict get $unchained $key] < $excess } {
            dict set unchained $key $excess
          }
          continue
        }
        set key [[lindex $chain end] getName]
        if { ![dict exists $chains $key] || [lindex [dict get $chains $key] 0] < $excess } {
          # The chain's delay a buffer at this corner, from its first input
          # to its last output
          set first [rise_arrival [iterm_pin [[lindex $chain 0] findITerm A]] $corner]
          set last [rise_arrival [iterm_pin [[lindex $chain end] findITerm Y]] $corner]
          set step [expr {($last - $first) / [llength $chain]}]
          dict set chains $key [list $excess $step $corner [llength $chain]]
        }
      }
    }
    dict for {leaf excess} $unchained {
      puts [format "route_eco_clock: %s registers under %s are %.1f ps past the aim with no delay chain; left as they are" \
        $clock_name $leaf $excess]
    }
    if { [dict size $chains] == 0 } {
      break
    }
    set changed 0
    dict for {key entry} $chains {
      lassign $entry excess step corner length
      set count [expr {$step > 1.0 ? int(ceil($excess / $step)) : 1}]
      set count [expr {max(1, min($count, $length - 1))}]
      puts [format "route_eco_clock: %s chain ending %s (%d buffers, %.1f ps a buffer at %s) is %.1f ps past the aim; %s %d buffers" \
        $clock_name $key $length $step $corner $excess [expr {$pc_dry ? "would remove" : "removes"}] $count]
      if { $pc_dry || $length < 2 } {
        continue
      }
      for {set i 0} {$i < $count} {incr i} {
        set chain [pc_chain_of_last $key]
        pc_remove_buffer [lindex $chain [expr {([llength $chain] - 1) / 2}]]
        incr pc_removed
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
    pc_reannotate
  }
  if { $pc_removed > 0 } {
    port_offsets $clock_name $pc_names "after the chain trim"
  }

  # Raise the mean with delay buffers in front of early leaves
  set rounds [env_or ECO_PORT_CLOCK_ROUNDS 8]
  set steps {}
  foreach corner [sta::scenes] {
    dict set steps $corner [expr {$corner eq [lindex [sta::scenes] 0] ? 12.0 : 8.0}]
  }
  set inserted {}
  for {set round 0} {$round < $rounds} {incr round} {
    set past 0.0
    set means {}
    foreach corner [sta::scenes] {
      set mean [register_mean $clock_name $corner]
      dict set means $corner $mean
      foreach pin $pins {
        set arrival [rise_arrival $pin $corner]
        if { $arrival ne "" } {
          set past [expr {max($past, $arrival - $mean - $aim)}]
        }
      }
    }
    if { $past <= 0.0 } {
      break
    }
    # Each leaf's latest register at each corner
    set leaves {}
    foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
      set leaf [pc_driver [[sta::sta_to_db_pin $pin] getNet]]
      if { $leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] } {
        continue
      }
      set name [$leaf getName]
      foreach corner [sta::scenes] {
        set arrival [rise_arrival $pin $corner]
        if { $arrival eq "" } {
          continue
        }
        if { ![dict exists $leaves $name $corner] || [dict get $leaves $name $corner] < $arrival } {
          dict set leaves $name $corner $arrival
        }
      }
    }
    set chosen {}
    dict for {name latest} $leaves {
      set early 1
      foreach corner [sta::scenes] {
        if { ![dict exists $latest $corner] ||
             [dict get $latest $corner] + [dict get $steps $corner] > [dict get $means $corner] } {
          set early 0
        }
      }
      if { $early } {
        lappend chosen $name
      }
    }
    puts [format "route_eco_clock: %s round %d: port registers %.1f ps past the aim; %s %d of %d leaves a delay buffer" \
      $clock_name $round $past [expr {$pc_dry ? "would give" : "gives"}] [llength $chosen] [dict size $leaves]]
    if { $pc_dry || [llength $chosen] == 0 } {
      break
    }
    set block [ord::get_db_block]
    set added {}
    foreach name $chosen {
      set input [[$block findInst $name] findITerm A]
      lassign [iterm_xy $input] x y
      set buffer port_clock_eco_$pc_inserted
      pc_insert_buffer $block $input $buffer $x $y
      incr pc_inserted
      lappend added [list $name $buffer]
    }
    pc_reannotate
    # The delay a buffer gave, from its input to its leaf's input, for the
    # next round's choice
    foreach corner [sta::scenes] {
      set delays {}
      foreach entry $added {
        lassign $entry name buffer
        set inst [$block findInst $name]
        set from ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
          if { [$iterm isOutputSignal] } {
            set from [rise_arrival [iterm_pin [[$iterm getInst] findITerm A]] $corner]
          }
        }
        set to [rise_arrival [iterm_pin [$inst findITerm A]] $corner]
        if { $from ne "" && $to ne "" } {
          lappend delays [expr {$to - $from}]
        }
      }
      if { [llength $delays] > 0 } {
        dict set steps $corner [tcl::mathfunc::max {*}$delays]
      }
    }
    puts "route_eco_clock: $clock_name round $round: delay a buffer [join [lmap corner [sta::scenes] { format {%s %.1f ps} $corner [dict get $steps $corner] }] {, }]"
  }
  port_offsets $clock_name $pc_names "after the port clock step"
}
puts "route_eco_clock: $pc_removed delay chain buffers removed, $pc_inserted delay buffers inserted"
