# Timing on the extracted layout

# Annotate every corner; the stock report reads the parasitics once
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] timing_summary.tcl]
timing_summary "routed and extracted"
