# Clock group balance

source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_clock core_clk
set balance_corner [lindex [sta::scenes] 0]
set balance_cell BUFx2_ASAP7_75t_L
set balance_group_size 1000

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing

# Walk the tree from the clock port through buffers and clock gates
set ::clock_children {}
set ::clock_registers {}
set ::clock_gates {}
set frontier [list [list [[$block findBTerm $balance_clock] getNet] ""]]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net parent
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        dict lappend ::clock_children $parent $inst
        if {[string match ICG* $master]} {
          dict set ::clock_gates $inst 1
        }
        if {[$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] $inst]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm QN] ne "NULL"} {
        dict lappend ::clock_registers $parent [iterm_pin $iterm]
      }
    }
  }
  set frontier $next
}

# Registers and clock gates below each tree cell
proc balance_count {node} {
  set pins [expr {[dict exists $::clock_registers $node] ? [dict get $::clock_registers $node] : {}}]
  set gate_count [expr {[dict exists $::clock_gates $node] ? 1 : 0}]
  if {[dict exists $::clock_children $node]} {
    foreach child [dict get $::clock_children $node] {
      balance_count $child
      lappend pins {*}[dict get $::subtree_pins $child]
      incr gate_count [dict get $::subtree_gates $child]
    }
  }
  dict set ::subtree_pins $node $pins
  dict set ::subtree_gates $node $gate_count
}
set ::subtree_pins {}
set ::subtree_gates {}
balance_count ""

# Each clock gate is a group, and so is each subtree of the register tree
# with at most balance_group_size registers
proc balance_groups {node size} {
  if {$node ne "" && ([dict exists $::clock_gates $node] ||
      ([dict get $::subtree_gates $node] == 0 && [llength [dict get $::subtree_pins $node]] <= $size))} {
    return [list $node]
  }
  set groups {}
  if {[dict exists $::clock_children $node]} {
    foreach child [dict get $::clock_children $node] {
      lappend groups {*}[balance_groups $child $size]
    }
  }
  return $groups
}
set groups [balance_groups "" $balance_group_size]

proc group_mean {node corner} {
  set times [lsearch -all -inline -not [lmap pin [dict get $::subtree_pins $node] { rise_arrival $pin $corner }] ""]
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc balance_spread {clock label} {
  foreach corner [sta::scenes] {
    set times [lsearch -all -inline -not [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      rise_arrival $pin $corner
    }] ""]
    puts [format "Clock balance %s: %s %d registers at %s: min %.1f mean %.1f max %.1f ps" $label $clock \
      [llength $times] $corner [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
}
balance_spread $balance_clock before

# Delay the early groups at their input toward the latest group's mean
# The tree builder balances the clock gates against the register tree with its
# own delay model, and detailed placement moves trunk buffers out of the macro
# band's seams after it. In R29 the gates' registers came 8 to 54 ps ahead of
# the register tree at SS, so the groups are balanced here on the timer's figures.
set means [dict create]
set timed_groups {}
foreach node $groups {
  set mean [group_mean $node $balance_corner]
  if {$mean eq ""} {
    puts "Clock balance: group [$node getName] has no timed register clock pin and is left out"
    continue
  }
  dict set means $node $mean
  lappend timed_groups $node
}
set groups $timed_groups
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "Clock balance: %d groups (%d clock gates), means %.1f to %.1f ps at %s" [llength $groups] \
  [dict size $::clock_gates] [tcl::mathfunc::min {*}[dict values $means]] $target $balance_corner]
set step 20.0
set buffers 0
for {set round 0} {$round < 6} {incr round} {
  set delayed {}
  foreach node $groups {
    if {$target - [dict get $means $node] < $step / 2} {
      continue
    }
    set input [$node findITerm [expr {[dict exists $::clock_gates $node] ? "CLK" : "A"}]]
    lassign [iterm_xy $input] x y
    insert_buffer -buffer_cell $balance_cell -load_pins [list [iterm_pin $input]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_balance_$buffers -net_name clock_balance_$buffers
    incr buffers
    lappend delayed $node
  }
  if {[llength $delayed] == 0} {
    break
  }
  estimate_parasitics -placement
  sta::find_timing

  # Take the step from what the delayed groups gained
  set gained {}
  foreach node $groups {
    set mean [group_mean $node $balance_corner]
    if {$node in $delayed} {
      lappend gained [expr {$mean - [dict get $means $node]}]
    }
    dict set means $node $mean
  }
  set step [expr {[tcl::mathop::+ {*}$gained] / [llength $gained]}]
  puts [format "Clock balance: round %d delayed %d groups by %.1f ps on average" $round [llength $delayed] $step]
}
puts "Clock balance: $buffers delay buffers"
balance_spread $balance_clock after
