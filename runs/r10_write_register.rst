R10: placement with the write register
======================================

R08 left the grant loop of design review row 15 at -139.5 ps: the
scheduler's grant (``rd_bank``) decided the segment input's write choice,
whose 512-bit select then drove the write data 250 um across the macro band.
A rebuild of the R08 commit on a new machine repeated its figures exactly
(-250.6 ps after global placement, -112.9 ps after repair), so the flow is
deterministic at a fixed thread count.

The fix (commit c729ccb, specification "Queues and scheduling") puts every row
in a write register a cycle before it reaches the macros. The row is chosen
against the bank that a continuing burst may read next (``rd_next_bank``,
from the scheduler's burst registers), and a write whose bank the grant then
reads waits in the register. The grant reaches only the write enable and the
commit, through one compare of two registers. The idle-link latency rises
from 11 to 12 cycles.

``make place FLOW_THREADS=4`` at c729ccb:

::

   worst slack max -100.4        (after global placement, the lane_valid output)
   tns max -18404.8
   [INFO RSZ-0051] Resized 143 instances: 40 up, 0 up match, 0 down, 103 VT
   worst slack max 0.0           (after repair)
   tns max 0.0

After detailed placement, read with placement parasitics, the five worst
endpoints are all in the framer's CRC24 terms:

::

   u_framer/s4_data_term[83]    -4.31 ps
   u_framer/s4_data_term[119]   -3.99 ps
   u_framer/carry_term[119]     -3.76 ps
   u_framer/s4_data_term[13]    -2.46 ps
   u_framer/s4_data_term[42]    -2.21 ps

The former worst paths now pass: write data into the bank 7 macros +272.6 ps,
the worst path from ``rd_bank`` +19.5 ps, the write register's input
+34.1 ps, the scheduler's eligibility +40.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - WNS, core_clk, SS, detailed placement
     - -139.5 ps
     - -4.3 ps
   * - TNS
     - -252.4 ns
     - -24.7 ps
   * - Instances
     - 163,803
     - 163,987
   * - Utilization
     - 52.7%
     - 53%
   * - Idle-link latency (bench)
     - 11 cycles
     - 12 cycles
   * - Peak rate (bench)
     - 511 Gb/s
     - 506 Gb/s

The goal of -47 ps is met at placement. Hold, the clock trees and routing
were not part of this run. The reset-port and ENABLE-drain changes that
followed (commits 7016f45 to d983aa1) touch the lanes, the striper and the
register port, and were placed again in R11.
