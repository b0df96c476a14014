# Timing after global route

source [file join [file dirname [info script]] timing_summary.tcl]
timing_summary "after global route"
