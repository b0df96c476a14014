# Macro taps and timing repair after the tree

set script_dir [file dirname [info script]]
source [file join $script_dir timing_summary.tcl]

# Read the constraints again, now against the built tree, so that the port
# budgets count from the registers' mean arrival. SDC_FILE is gone by this
# stage, so the flow passes the file as ILTX_SDC.
set ::clock_tree_built 1
read_sdc $::env(ILTX_SDC)

# Bring the clock gates' and register subtrees' means together
source [file join $script_dir clock_balance.tcl]

# Hang the macros on the register tree
source [file join $script_dir macro_clock_taps.tcl]

# Bring early port registers' clocks toward the registers' mean
source [file join $script_dir port_clock_delay.tcl]

# Reorder the chains by clock leaf
source [file join $script_dir scan_reorder.tcl]
estimate_parasitics -placement
timing_summary "after the tree"

# Repair setup and hold with both corners loaded
repair_timing_helper

# Legalize the taps and the repair's cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
timing_summary "after repair"
