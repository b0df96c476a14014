# Timing summary at each corner

proc timing_summary {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "Timing %s, %s: setup WNS %.1f ps, TNS %.1f ns; hold WNS %.1f ps, TNS %.1f ns" \
      $label $corner $setup [expr {$tns / 1000.0}] $hold [expr {$hold_tns / 1000.0}]]
  }
  puts [format "Timing %s: %d setup and %d hold endpoints violated" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
