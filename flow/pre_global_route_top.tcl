# Global routing layers of the top
#
# Over the lanes the top has M6, between the lanes' straps, and M7. M4 to M7
# keep a tenth of their tracks in reserve rather than the platform's quarter,
# which took an earlier placed top from 15,554 overflowing edges to 707
# (runs/top-floorplan-trials.rst). M2 and M3 keep the quarter for pin access.
set_global_routing_layer_adjustment M4-M7 0.10

# The flow's incremental routing after the main pass is called without
# -allow_congestion, so the stage stopped on the overflow that the main pass
# had kept (GRT-0116). The top's incremental passes keep it as well.
rename global_route opaleye_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list opaleye_global_route {*}$args]
}
