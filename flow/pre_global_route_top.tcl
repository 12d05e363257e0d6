# Global routing layers of the top
#
# Over the lanes the top has only M7, so the spine and arms carry every other
# wire. M4 to M7 keep a tenth of their tracks in reserve rather than the
# platform's quarter, which took the placed top from 15,554 overflowing edges
# to 707 (runs/top-floorplan-trials.rst). M2 and M3 keep the quarter for pin
# access.
set_global_routing_layer_adjustment M4-M7 0.10
