R12: clock trees on the frozen RTL
==================================

``make cts FLOW_THREADS=7`` on the R11 placement (commit b30c4b6 for the
flow). The tree builder works on the registers alone: the 18 macros' clock
pins are taken off before ``clock_tree_synthesis`` and hung on the register
tree afterwards, each on the leaf net whose arrival is closest to 50 ps
ahead of the registers' mean, so that their hold requirement is met by the
clock and not by buffers. The constraints are then read again against the
built tree and setup and hold are repaired with both corners loaded.

::

   Took 136 seconds: clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
   Macro taps: 19166 core_clk registers, mean arrival 465.8 ps at slow
   Timing after the tree, slow: setup WNS -88.9 ps, TNS -22.4 ns; hold WNS -94.2 ps, TNS -46.7 ns
   Timing after the tree, fast: setup WNS 282.7 ps, TNS 0.0 ns; hold WNS -65.8 ps, TNS -49.2 ns
   [INFO RSZ-0032] Inserted 9216 hold buffers.
   Timing after repair, slow: setup WNS 0.0 ps, TNS 0.0 ns; hold WNS 10.0 ps, TNS 0.0 ns
   Timing after repair, fast: setup WNS 282.7 ps, TNS 0.0 ns; hold WNS 9.9 ps, TNS 0.0 ns

These figures are the flow's, with its own constraints (scan_en and
test_mode free, counted from the ideal clock) and clock wires estimated on
M5 (``set_wire_rc -clock -layer M5``). Read again in function mode with the
platform's default wire estimate, which is about 2.7 times as resistive, the
same database shows -31.2 ps of setup (a framer path from the striper's
``frame_ready``, behind an INVx1 with 158 ps of slew) and -59.8 ps of fast-
corner hold on scan inputs between two scheduler channels whose gated clocks
differ by 140 ps. Which estimate holds is for the extracted parasitics to
settle after routing.

The clock report of the project's own script (``make clock-report``):

::

   clock      corner    sinks      min     mean      max
   core_clk   slow      19184    401.2    474.2    531.4
   core_clk   fast      19184    256.9    297.6    341.0
   rx_clk     slow       1188    366.4    404.2    487.4
   reg_clk    slow         93    182.5    188.1    194.6

   Registers on port paths: skew and farthest offset from the clock's mean
   core_clk   slow       2286    419.5    459.6    506.4     86.9     54.7
   rx_clk     slow       1184    366.4    403.9    447.7     81.3     43.5
   FAIL: u_buffer/g_bank[6].u_low/u_macro leads by 73.0 ps at slow, wanted 50.0 +/- 20.0
   FAIL: u_buffer/g_bank[7].u_low/u_macro leads by 18.9 ps at slow, wanted 50.0 +/- 20.0

Two of the 18 macros found no leaf within the 20 ps window; bank 7's low
macro is clocked only 6 ps ahead of the registers at the fast corner, so its
inputs rely on the hold buffers. The core_clk registers on port paths lie up
to 54.7 ps from the mean at the slow corner, over the 5% of the period
(47 ps) that sign-off allows, and the insertion delay of 474 ps is half the
period. Both are the next work on the tree: a shallower trunk, and the port
registers clustered on leaves of their own.

The 9,216 hold buffers add about 6% to the instance count. The worst hold
endpoints in the function-mode reading are scan inputs (SI) between
flip-flops of neighbouring scheduler channels; how the buffers divide
between scan and functional paths was not counted.
