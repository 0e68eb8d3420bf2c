# Global-route layer adjustments for the strip

# The strip runs out of horizontal tracks over the middle fence, while the
# vertical layers keep some room. The horizontal layers above M2 therefore
# get a lower adjustment than the platform's 0.25. M2 keeps it for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
