# Pins at which the route ECO's router stopped with DRT-1231 on R26's
# repaired database (runs/r26_spread_chains.rst, "Route ECO, second run").
# They belong to R26's layout and are not part of the build. At f66c047 this
# list was flow/route_eco_pins.txt, which flow/scripts/route_eco.tcl reads
# to unroute their nets ahead of the router's first run.
u_sched/g_channel\[6\].words\[4\]$_DFFE_PP_/SE
u_framer/buffer_data\[1227\]$_DFFE_PP_/D
g_lane\[9\].u_lane/skid_data\[49\]$_DFFE_PP_/D
