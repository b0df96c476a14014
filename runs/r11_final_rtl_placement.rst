R11: placement of the frozen RTL
================================

``make place FLOW_THREADS=5`` on the RTL of commit d983aa1, which adds the
synchronized port resets, the held register request and the ENABLE drain to
the write register of R10. Synthesis took 12 minutes, the floorplan 2,
global placement 21, repair 7 and detailed placement 4.

::

   [INFO GPL-0042] Number of overflowed tiles: 14652 (5.13%)
   worst slack max -96.6         (after global placement)
   tns max -13507.6
   [INFO RSZ-0051] Resized 44 instances: 10 up, 0 up match, 0 down, 34 VT
   worst slack max 0.1           (after repair)
   tns max 0.0

Read again after detailed placement in function mode (scan_en and
test_mode held at 0), with placement parasitics and ideal clocks:

::

   worst slack max -2.96
   tns max -2.96
   u_seg_in/wr_data[244]$_DFFE_PP_/D   -2.96 (VIOLATED)
   u_seg_in/wr_data[183]$_DFFE_PP_/D    0.91 (MET)
   u_seg_in/write_tag[5]$_DFFE_PP_/D    1.37 (MET)

One endpoint misses, by 3 ps, against the goal of -47 ps. The hold misses of
up to 7 ps at the macros' write data are with ideal clocks and are left to
the repair after the clock tree.

The checks on the placed database, run one by one because the flow's make
would have synthesized again after a constraint edit:

::

   ok:   3_place.odb: cells 21513 um2, macros 25600 um2, core 90326 um2, utilization 52.2% (bounds 0.0 to 65.0)
   ok:   3_place.v: 21470 of 152434 instances SLVT, 14.1% (limit 32%)
   ok:   1_2_yosys.v: no 256x128 macro
   ok:   3_place.v: no 256x128 macro
   ok:   24 chains hold all 20363 scan flip-flops, one clock each, no synchronizer, balanced
   check_floorplan: all checks passed

``signoff run --early`` on the globally placed database passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - WNS, core_clk, SS, detailed placement
     - -4.3 ps
     - -3.0 ps
   * - TNS
     - -24.7 ps
     - -3.0 ps
   * - Utilization
     - 53%
     - 52.2%
   * - SLVT share
     - \-
     - 14.1%
