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

# Layer capacitance for the estimate after global route, M2 to M7 at 1.12
# times the platform's figures (resistance as the platform gives it). The run
# records' section "Global route against sign-off" gives the reason: with the
# platform's figures the worst setup endpoint read +27.4 ps here and -21.9 ps
# on sign-off's extraction of the routed top, and a weak driver saw 12 to 14%
# more capacitance routed. With 1.12 the same endpoint read -16.2 ps. Only
# this stage's estimate and repair see the scale; later stages load the
# platform's figures again.
set rxeq_cap_scale 1.12
foreach {layer ohms farads} {
  M2 4.62311E-02 1.84542E-01  M3 3.63251E-02 1.53955E-01  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01  M6 1.18619E-02 1.76146E-01  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $rxeq_cap_scale}]
}
puts "global route: layer capacitance of M2 to M7 scaled by $rxeq_cap_scale"
