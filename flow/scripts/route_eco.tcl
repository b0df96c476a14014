# Timing and slew ECO on the routed database, then detailed routing to clean.
#
# The flow repairs timing last at global route, with parasitics that the
# global router estimates. Once routed and extracted, setup, hold and slew
# move (in the first full run: setup +1.2 to -65.0 ps at the slow corner,
# hold +10.0 to -26.3 ps at the fast one). This stage reads the routed
# database, annotates every corner with the SPEF that
# flow/scripts/route_eco_extract.tcl extracted from it in a session of its
# own (extraction rewrites the wires it measures, so it never runs on the
# database that this stage writes before that is written), and repairs
# slew, setup and hold against those figures. Only what the repair
# changes is rerouted: new cells are legalized, every net whose pins were
# added, removed or moved loses its wires, and the router, which keeps the
# wires of the other nets, routes those nets and then works on its own
# violation markers. The result replaces 5_2_route.odb, so that the flow's
# fill, final report and GDS steps follow from it.
#
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) and ECO_SLEW_MARGIN and
# ECO_CAP_MARGIN (%) set the repair's margins;
# DRT_RESUME_ITERATIONS bounds the router (default 64, until clean);
# ECO_ROUTE_RUNS bounds the router's runs, each in a session of its own,
# after DRT-1231 (default 4, counted by flow/flow.mk);
# ECO_REROUTE_PINS lists pins whose nets lose their wires before routing,
# as do the pins in flow/route_eco_pins.txt;
# ECO_FROM_REPAIRED=1 (set by flow/flow.mk for the router's later runs)
# reads 5_2_route_eco_repaired.odb and goes straight to the router;
# ECO_STOP_BEFORE_ROUTE=1 writes the repaired database and stops there;
# ECO_PORT_CLOCK=1 and its settings: see flow/scripts/route_eco_clock.tcl.
utl::set_metrics_stage "route_eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
proc env_or {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set from_repaired [env_or ECO_FROM_REPAIRED 0]
set access_pins $::env(RESULTS_DIR)/route_eco_access_pins.txt
set restart_mark $::env(RESULTS_DIR)/route_eco_restart
file delete $restart_mark
if { $from_repaired } {
  load_design 5_2_route_eco_repaired.odb 5_1_grt.sdc
} else {
  file delete $access_pins
  load_design [expr {[env_var_exists_and_non_empty ROUTE_ECO_INPUT] ? $::env(ROUTE_ECO_INPUT) : "5_2_route.odb"}] 5_1_grt.sdc
}

set script_dir [file dirname [info script]]
source [file join $script_dir timing_summary.tcl]
source [file join $script_dir net_names.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extraction, annotated at each corner as the final report does. It
# re-encodes the wires in memory (orderWires), so it runs here only after
# the database has been written.
proc extract_and_annotate {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/route_eco_$tag.spef
  write_spef $spef
  annotate $spef
}
proc annotate {spef} {
  if { ![file exists $spef] } {
    error "route_eco: $spef is missing; flow/scripts/route_eco_extract.tcl writes it"
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# A net's signature: its pins, each with its instance's place and turn
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set type [$net getSigType]
    if { $type eq "POWER" || $type eq "GROUND" } { continue }
    lappend nets $net
  }
  return $nets
}

# The repair, unless this is a later run of the router on its result
if { $from_repaired } {
  set changed 1
  puts "route_eco: router run from 5_2_route_eco_repaired.odb"
} else {
  annotate $::env(RESULTS_DIR)/route_eco_before.spef
  timing_summary "routed, before the ECO"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $::env(REPORTS_DIR)/route_eco_drv_before.rpt

  set before [dict create]
  foreach net [signal_nets $block] {
    dict set before [$net getName] [net_signature $net]
  }
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  puts "route_eco: [dict size $before] signal nets recorded"

  # The resizer estimates the nets it changes from the global router, which
  # works incrementally here. Estimating sets every net from the global
  # routes, so the extracted parasitics are read again over them; the nets
  # that the repair leaves alone keep those.
  source [file join $script_dir grt_layers.tcl]
  log_cmd global_route -start_incremental
  estimate_parasitics -global_routing
  annotate $::env(RESULTS_DIR)/route_eco_before.spef
  timing_summary "routed, extracted parasitics over the estimates"

  # Port registers past their window, moved back by clock edits on the routed
  # database (flow/scripts/route_eco_clock.tcl). Off unless ECO_PORT_CLOCK=1:
  # its first trial on R26 timed the tree nets that it edited from the global
  # router's estimate and read the rx registers later, not earlier.
  if { [env_or ECO_PORT_CLOCK 0] } {
    source [file join $script_dir route_eco_clock.tcl]
    timing_summary "routed, after the port clock step"
  }

  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

  log_cmd repair_design -verbose \
    -slew_margin [env_or ECO_SLEW_MARGIN 10] -cap_margin [env_or ECO_CAP_MARGIN 10]
  log_cmd repair_timing -setup -hold \
    -setup_margin [env_or ECO_SETUP_MARGIN 5] \
    -hold_margin [env_or ECO_HOLD_MARGIN 10] \
    -repair_tns 100 -verbose
  # Only new and resized cells move in legalization. With every cell free,
  # R24's ECO moved neighbours of its 51 new buffers and 137 resized cells
  # too, 1,280 nets lost their wires, and the reroute cost 30 ps of setup
  # against the repair's estimate. Cells that the repair left as they were
  # are LOCKED around detailed_placement and PLACED again after it
  # (ECO_LOCK_UNCHANGED=0 leaves every cell free).
  set locked {}
  if { [env_or ECO_LOCK_UNCHANGED 1] } {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [$inst getPlacementStatus] ne "PLACED" } { continue }
      if { ![dict exists $masters_before $name] } { continue }
      if { [dict get $masters_before $name] ne [[$inst getMaster] getName] } { continue }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "route_eco: [llength $locked] unchanged cells locked for legalization"
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Nets that the repair or the legalizer touched lose their wires
  set changed 0
  set added 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    if { [dict exists $before $name] } {
      if { [dict get $before $name] eq [net_signature $net] } { continue }
    } else {
      incr added
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "route_eco: $changed nets to reroute, $added of them new"
  # Incremental global route may leave local overflow that a full run's extra
  # iterations would spread (GRT-0116 on the first trial); the detailed
  # router works it out, so it is reported and not fatal here
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
  # The repaired database before routing, to restart the router from
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_repaired.odb
  if { [env_or ECO_STOP_BEFORE_ROUTE 0] } {
    puts "route_eco: stopped before the router, as ECO_STOP_BEFORE_ROUTE asks"
    exit
  }
}

# The router in its first pass keeps the wires of untouched nets and
# rebuilds each net's pins inside every work region from those wires. Where
# a wire meets a pin inside a region and all of the pin's access points lie
# outside it, the router stops with DRT-1231 ("Pin ... does not have access
# point") on a net that the repair never touched. That net then loses its
# wires too, as new nets have none, and the router runs again. It runs again
# in a new session, from 5_2_route_eco_repaired.odb: on R26, restarts inside
# one session left state behind (first-pass markers 3,563, then 4,240 and
# 4,908), where a new session on the repaired database gave 3,563 again.
# So this session lists the pins in route_eco_access_pins.txt, leaves the
# mark route_eco_restart and ends, and flow/flow.mk starts the next run with
# ECO_FROM_REPAIRED=1. The database is written only when the router ends.
# Pins named ahead of the first run (flow/route_eco_pins.txt, which is part
# of the stage's inputs, and ECO_REROUTE_PINS) save runs that are known to
# stop.
proc destroy_pin_net {block pin} {
  set slash [string last "/" $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if { $inst eq "NULL" } {
    error "route_eco: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "route_eco: pin $pin is not on a net"
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts "route_eco: [$net getName] loses its wires, for pin $pin"
}
proc read_pins {path} {
  if { ![file exists $path] } {
    return {}
  }
  set f [open $path]
  set pins {}
  foreach line [split [read $f] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } { continue }
    lappend pins {*}[regexp -all -inline {\S+} $line]
  }
  close $f
  return $pins
}
set named [read_pins [file join $script_dir .. route_eco_pins.txt]]
lappend named {*}[regexp -all -inline {\S+} [env_or ECO_REROUTE_PINS ""]]
lappend named {*}[read_pins $access_pins]
set named [lsort -unique $named]
foreach pin $named {
  destroy_pin_net $block $pin
  incr changed
}

# Route only when the repair changed a net. The router revisits the whole
# die even for a few nets, which costs about a full pass at this size.
if { $changed > 0 } {
  set_propagated_clock [all_clocks]
  set drt_log $::env(RESULTS_DIR)/route_eco_drt.log
  file delete $drt_log
  set failed [catch {
    # tee runs one command given as a list
    tee -file $drt_log [list log_cmd detailed_route \
      -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log \
      -droute_end_iter [env_or DRT_RESUME_ITERATIONS 64] \
      -drc_report_iter_step 2 \
      -verbose 1]
  } message]
  if { $failed } {
    set pins {}
    set f [open $drt_log]
    foreach line [split [read $f] "\n"] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
        lappend pins $pin
      }
    }
    close $f
    set pins [lsort -unique $pins]
    if { [llength $pins] == 0 } {
      error "route_eco: the router stopped: $message"
    }
    foreach pin $pins {
      if { [lsearch -exact $named $pin] >= 0 } {
        error "route_eco: the router stopped again on $pin, whose net was already unrouted"
      }
    }
    set f [open $access_pins a]
    foreach pin $pins {
      puts $f $pin
    }
    close $f
    set f [open $restart_mark w]
    puts $f $pins
    close $f
    puts "route_eco: the router stopped on [llength $pins] pins without access point\
      ([join $pins { }]); the next run starts in a new session"
    exit
  }
} else {
  puts "route_eco: no net changed, the routed database stands"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area

# The database first: the extraction for the report below rewrites the
# wires in memory
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_and_annotate after
timing_summary "routed, after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
  > $::env(REPORTS_DIR)/route_eco_drv_after.rpt
