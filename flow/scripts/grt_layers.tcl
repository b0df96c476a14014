# Global route layer capacity

# Set here rather than in the floorplan, so that the placer's routability
# estimate keeps the platform's figures
set_global_routing_layer_adjustment M2-M7 0.25
