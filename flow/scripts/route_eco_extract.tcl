# Extraction of the routed database for the route ECO, in a session of its
# own. OpenROAD's extract_parasitics re-encodes every net's wires
# (orderWires) before it measures them, and the re-encoding does not keep
# the router's geometry: a database written after it can hold shorts and
# spacing errors that the routed one did not. This session therefore writes
# only the SPEF, route_eco_before.spef in the results folder, and never the
# database; flow/scripts/route_eco.tcl reads the routed database untouched
# and annotates it with this SPEF.
utl::set_metrics_stage "route_eco_extract__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[env_var_exists_and_non_empty ROUTE_ECO_INPUT] ? $::env(ROUTE_ECO_INPUT) : "5_2_route.odb"}] 5_1_grt.sdc
source [file join [file dirname [info script]] net_names.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/route_eco_before.spef
write_spef $spef
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "route_eco_extract: $spef was not written"
}
puts "route_eco_extract: wrote $spef"
