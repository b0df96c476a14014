# Parasitic correlation: the global router's estimate against extraction,
# on one routed database.
#
# The flow repairs timing last at global route, with parasitics estimated
# from the global routes and the platform's layer resistance and
# capacitance per unit length. On R24's clean route, extraction read
# 44 ps less setup slack at SS than that estimate had read. This session
# reads the routed database, routes it globally again with the flow's layer
# reserves, estimates every net from those routes, and then annotates the
# SPEF that flow/scripts/route_eco_extract.tcl extracted from the same
# database. It writes, under RC_OUT:
#   nets.csv   each signal and clock net's wire capacitance at the slow
#              corner, both ways
#   paths.csv  the RC_PATHS worst setup endpoints at SS after extraction,
#              with slack, data arrival, launch clock latency, capture
#              clock arrival and required time both ways
# and prints the totals and the ratios by layer. It changes no database.
#
# RC_INPUT (default 5_2_route_routed.odb), RC_SPEF (default
# route_eco_before.spef in the results folder), RC_OUT, RC_PATHS (default 500).
source $::env(SCRIPTS_DIR)/load.tcl
proc env_or {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
load_design [env_or RC_INPUT 5_2_route_routed.odb] 5_1_grt.sdc
set script_dir [file dirname [info script]]
source [file join $script_dir timing_summary.tcl]
set_propagated_clock [all_clocks]

set out [env_or RC_OUT $::env(RESULTS_DIR)/rc_correlation]
file mkdir $out
set spef [env_or RC_SPEF $::env(RESULTS_DIR)/route_eco_before.spef]
if { ![file exists $spef] } {
  error "rc_correlation: $spef is missing"
}
set npaths [env_or RC_PATHS 500]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

set slow [lindex [sta::scenes] 0]
set scene [sta::find_scene $slow]
puts "rc_correlation: slow corner $slow"

set nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  set type [$net getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } { continue }
  if { [$net getITermCount] + [$net getBTermCount] < 2 } { continue }
  lappend nets $net
}
puts "rc_correlation: [llength $nets] signal nets"

proc wire_caps {nets scene} {
  set caps {}
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net eq "NULL" } {
      lappend caps -1
      continue
    }
    lappend caps [$sta_net wire_capacitance $scene max]
  }
  return $caps
}

# Each endpoint's worst setup path at the slow corner: slack, data arrival,
# launch clock latency, capture clock arrival and required time, in ps
proc endpoint_figures {pins corner} {
  set rows {}
  foreach pin $pins {
    set ends [find_timing_paths -to $pin -path_delay max -corner $corner]
    if { [llength $ends] == 0 } {
      error "rc_correlation: no path to [get_full_name $pin]"
    }
    set end [lindex $ends 0]
    lappend rows [list \
      [expr {[$end slack] * 1e12}] \
      [expr {[$end data_arrival_time] * 1e12}] \
      [expr {[$end source_clk_latency] * 1e12}] \
      [expr {[$end target_clk_delay] * 1e12}] \
      [expr {[$end data_required_time] * 1e12}]]
  }
  return $rows
}

# Estimate from the global routes, with the flow's layer reserves
source [file join $script_dir grt_layers.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
timing_summary "global-route estimate on the routed database"
set est_caps [wire_caps $nets $scene]

# Extraction of the same database
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
timing_summary "extracted"
set ext_caps [wire_caps $nets $scene]

set paths [find_timing_paths -path_delay max -group_path_count $npaths \
  -endpoint_path_count 1 -sort_by_slack -corner $slow]
set pins {}
foreach path $paths {
  lappend pins [[$path vertex] pin]
}
set ext_rows [endpoint_figures $pins $slow]

# Back to the estimate for the same endpoints
estimate_parasitics -global_routing
set est_rows [endpoint_figures $pins $slow]

set fields {slack arrival launch_latency capture_clock required}
set f [open $out/paths.csv w]
puts $f "endpoint,[join [lmap x $fields {string cat ${x}_estimate_ps}] ,],[join [lmap x $fields {string cat ${x}_extracted_ps}] ,]"
set sums {0 0 0 0 0}
foreach pin $pins e $est_rows x $ext_rows {
  puts $f "[get_full_name $pin],[join [lmap v $e {format %.1f $v}] ,],[join [lmap v $x {format %.1f $v}] ,]"
  set sums [lmap sum $sums ev $e xv $x {expr {$sum + $xv - $ev}}]
}
close $f
set n [llength $pins]
if { $n > 0 } {
  puts [format "rc_correlation: %d worst endpoints at %s, extracted less estimated on average: slack %.1f ps, data arrival %.1f ps (launch clock latency %.1f ps of it), capture clock %.1f ps, required time %.1f ps" \
    $n $slow {*}[lmap sum $sums {expr {$sum / $n}}]]
}

set f [open $out/nets.csv w]
puts $f "net,type,cap_estimate_fF,cap_extracted_fF"
set sum_est 0.0
set sum_ext 0.0
set clock_est 0.0
set clock_ext 0.0
# Signal nets by their estimated wire capacitance: under 1 fF, 1 to 5 fF,
# over 5 fF
set bins {1e-15 5e-15 1}
set bin_sums {{0 0 0} {0 0 0} {0 0 0}}
foreach net $nets e $est_caps x $ext_caps {
  set type [$net getSigType]
  puts $f [format "%s,%s,%.3f,%.3f" [$net getName] $type [expr {$e * 1e15}] [expr {$x * 1e15}]]
  if { $e < 0 || $x < 0 } { continue }
  if { $type eq "CLOCK" } {
    set clock_est [expr {$clock_est + $e}]
    set clock_ext [expr {$clock_ext + $x}]
    continue
  }
  set sum_est [expr {$sum_est + $e}]
  set sum_ext [expr {$sum_ext + $x}]
  for {set i 0} {$i < 3} {incr i} {
    if { $e < [lindex $bins $i] } {
      lassign [lindex $bin_sums $i] se sx sn
      lset bin_sums $i [list [expr {$se + $e}] [expr {$sx + $x}] [expr {$sn + 1}]]
      break
    }
  }
}
close $f

puts [format "rc_correlation: wire capacitance at %s, signal nets: estimate %.1f pF, extracted %.1f pF, ratio %.3f" \
  $slow [expr {$sum_est * 1e12}] [expr {$sum_ext * 1e12}] [expr {$sum_ext / $sum_est}]]
if { $clock_est > 0 } {
  puts [format "rc_correlation: wire capacitance at %s, clock nets: estimate %.1f pF, extracted %.1f pF, ratio %.3f" \
    $slow [expr {$clock_est * 1e12}] [expr {$clock_ext * 1e12}] [expr {$clock_ext / $clock_est}]]
}
foreach label {"under 1 fF" "of 1 to 5 fF" "over 5 fF"} sums $bin_sums {
  lassign $sums e x n
  puts [format "rc_correlation: signal nets with an estimate %s: %d, estimate %.1f pF, extracted %.1f pF, ratio %.3f" \
    $label $n [expr {$e * 1e12}] [expr {$x * 1e12}] [expr {$e > 0 ? $x / $e : 0}]]
}
puts "rc_correlation: wrote $out/nets.csv and $out/paths.csv"
