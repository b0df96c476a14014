R13: global route of the frozen RTL
===================================

``make grt FLOW_THREADS=7`` on the R12 database (174,028 instances after the
tree and hold repair). An earlier trial on the R08 placement overflowed over
the macro band: over the macros, which block M1 to M4, M6 is the only
horizontal layer, and the M5 to M8 supply vias take every M6 track under an
M8 strap. The trial's overflow was 1,245 gcells' worth, 1,089 of it on M6,
with the platform's 25% reserve on every layer, and 196 without a reserve on
M6 and M7. ``flow/scripts/grt_layers.tcl`` therefore keeps the reserve on M2
to M5 only. The placer's estimate is untouched, since the setting is made
just before global route.

::

   Took 890 seconds: pin_access
   M6         Horizontal    2321135       2321135          0.00%
   M7         Vertical      2515283       2515283          0.00%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 15/30

The first pass still overflowed, and the router's extra iterations, about
three minutes each on seven threads, had reached 15 of 30 when the run was
stopped with the session. The overflow count, its map and the timing at
global route were not produced. Detailed routing was not started, since it
is to start only from a global route without overflow.

Next: read the congestion map of a finished global route, then either open
M6 under the M8 straps over the band (fewer, wider M8 straps there, which the
drop of R08 has room for) or move the read and write buses' crossings of the
band to M5 and M7.
