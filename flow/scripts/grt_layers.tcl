# Global route layer capacity

# Over the macros, which block M1 to M4, M6 is the only horizontal layer,
# and the supply vias from M5 to M8 take every M6 track under an M8 strap.
# A trial with the platform's 25% reserve on every layer overflowed there
# (1,245 gcells' worth, 1,089 of it on M6), so M6 and M7 keep no reserve;
# both are little used elsewhere. Set here rather than in the floorplan, so
# that the placer's routability estimate keeps the platform's figures.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
