# ILTX timing constraints (ps, fF)

# Mode: func or shift from signoff, flow when neither is given
set iltx_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set iltx_mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$iltx_mode eq "shift"} {
  set core_period 10000
  set rx_period 10000
  set reg_period 10000
} else {
  set core_period 941
  set rx_period 1000
  set reg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
if {$iltx_mode eq "shift"} {
  # Shift mode: scan enable and test mode are held at 1, so only the chains are timed.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$iltx_mode eq "func"} {
  # Function mode: scan enable and test mode are held at 0, so the reset bypass and the scan muxes are off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Macros with a typical view only take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]
set reg_outside [at_mean_arrival reg_clk]

# Segment bus, core clock
set seg_inputs [get_ports {seg_valid seg_data[*] seg_channel[*] seg_start seg_end seg_empty[*]}]
set seg_outputs [get_ports {seg_ready seg_afull[*]}]
set_input_delay {*}$core_outside -max 425 $seg_inputs
set_input_delay {*}$core_outside -min 0 $seg_inputs
set_output_delay {*}$core_outside -max 425 $seg_outputs
set_output_delay {*}$core_outside -min 0 $seg_outputs

# Lanes, core clock
set lane_inputs [get_ports {lane_ready[*]}]
set lane_outputs [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$core_outside -max 330 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 330 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# Flow-control calendar, rx clock
set fc_inputs [get_ports {fc_valid fc_xon[*]}]
set_input_delay {*}$rx_outside -max 470 $fc_inputs
set_input_delay {*}$rx_outside -min 0 $fc_inputs

# Pass-through, rx clock
set_input_delay {*}$rx_outside -max 400 [get_ports {rxp_in_data[*]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {rxp_in_data[*]}]
set_output_delay {*}$rx_outside -max 400 [get_ports {rxp_out_data[*]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {rxp_out_data[*]}]

# Register port, register clock
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan ports, on the clock of their chain: core_clk for chains 0 to 19,
# rx_clk for 20 to 22 and reg_clk for 23
for {set chain 0} {$chain < 24} {incr chain} {
  if {$chain < 20} {
    set outside $core_outside
  } elseif {$chain < 23} {
    set outside $rx_outside
  } else {
    set outside $reg_outside
  }
  set_input_delay {*}$outside -max 200 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 200 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable and test mode
set test_inputs [get_ports {scan_en test_mode}]
set test_outside $core_outside
if {$iltx_mode eq "flow"} {
  # Once the tree is built, a reference pin adds the registers' latency to
  # the launch, and -ignore_clock_latency below does not take it off. In
  # the flow these inputs count from the ideal clock instead.
  set test_outside [list -clock core_clk]
}
set_input_delay {*}$test_outside -max 200 $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
if {$iltx_mode eq "flow"} {
  # The flow leaves scan_en and test_mode free, so that the shift paths get
  # hold repair. Each sign-off mode holds both by case analysis, where none of
  # their own paths is timed. Both change only at the 100 MHz shift clock,
  # so here their paths into every register get most of a shift period, not
  # one core period, and no hold check, so that the repair neither sizes the
  # enable trees for 941 ps nor adds hold delay to them.
  set_max_delay 9000 -ignore_clock_latency -from $test_inputs
  set_false_path -hold -from $test_inputs
}

# Asynchronous resets
# Each reset port reaches only the asynchronous clear of the capture
# flip-flop in a reset synchronizer, which two synchronizer stages follow.
# reg_rst_n has a second one on core_clk, which holds the core side of the
# register port in reset. These paths get one core period with no clock
# latency, and no hold check.
set reset_ports [get_ports {core_rst_n rx_rst_n reg_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Calendar, rx_clk to core_clk
# Each XON bit is an independent level into its own two-stage synchronizer.
# The first stage gets one core period with no clock latency, and no hold check.
set xon_sync [get_pins {*u_fc_in*u_sync.sync_stage1*/D}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk] -to $xon_sync
set_false_path -hold -from [get_clocks rx_clk] -to $xon_sync

# Register port, reg_clk to core_clk
# The request level and the ready hold each enter a synchronizer. Address,
# write flag and write data are held by the handshake and loaded only on the
# synchronized request, so they get the same bound as the request and no hold
# check.
set request_sync [get_pins {*u_reg_port*u_req_sync.sync_stage1*/D *u_reg_port*u_hold_sync.sync_stage1*/D}]
set request_fields [get_pins {*u_reg_port.acc_write*/D *u_reg_port.acc_addr*/D *u_reg_port.acc_wdata*/D}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [concat $request_sync $request_fields]
set_false_path -hold -from [get_clocks reg_clk] -to [concat $request_sync $request_fields]

# Register port, core_clk to reg_clk
# The acknowledge and the core's readiness enter synchronizers. Read data is
# held by the core and loaded only on the synchronized acknowledge.
set reply_sync [get_pins {*u_reg_port*u_ack_sync.sync_stage1*/D *u_reg_port*u_ready_sync.sync_stage1*/D}]
set reply_data [get_pins {*u_reg_port.reg_rdata*/D}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [concat $reply_sync $reply_data]
set_false_path -hold -from [get_clocks core_clk] -to [concat $reply_sync $reply_data]
