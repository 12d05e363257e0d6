# Global routing layers of the lane
#
# With the platform's quarter kept on every layer, the global router put the
# pin-dense wiring on M2 (41% of its capacity) and M3 (37%) and left M4 (14%)
# and M5 (3%) nearly empty; detailed routing then took 2 hours 36 minutes, its
# first pass leaving 20,852 markers, mostly on M2 (run lane-route-1). Keeping
# half of M2 and two fifths of M3 in reserve moves wiring up to M4 and M5.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
