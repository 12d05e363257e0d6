# Global routing layers of the top
#
# Over the lanes the top has M6, between the lanes' straps, and M7. M4 and M5
# keep a tenth of their tracks in reserve rather than the platform's quarter,
# which took an earlier placed top from 15,554 overflowing edges to 707
# (runs/top-floorplan-trials.rst). M2 and M3 keep the quarter for pin access.
# M6 and M7 keep none: they are 12% and 5% used, and with a tenth in reserve
# the router's 30 passes cleared the last 170 overflowing edges only by
# detouring nets, clock nets among them at four to ten times their length
# (slack -621.6 ps setup and -651.5 ps hold at global route); with none, it
# cleared them in 13 passes with 1% more wire (probes of run closure-2).
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0

# The flow's incremental routing after the main pass is called without
# -allow_congestion, so the stage stopped on the overflow that the main pass
# had kept (GRT-0116). The top's incremental passes keep it as well.
#
# After the first full pass, the clock is balanced again on the global routes
# (clock_rebalance.tcl), once, where OPALEYE_CLOCK_REBALANCE is 1.
set ::opaleye_flow_dir [file dirname [file normalize [info script]]]
rename global_route opaleye_global_route
proc global_route {args} {
  set full [expr {"-start_incremental" ni $args && "-end_incremental" ni $args}]
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list opaleye_global_route {*}$args]
  if {$full && [info exists ::env(OPALEYE_CLOCK_REBALANCE)] && $::env(OPALEYE_CLOCK_REBALANCE) &&
      ![info exists ::opaleye_rebalanced]} {
    set ::opaleye_rebalanced 1
    uplevel #0 [list source [file join $::opaleye_flow_dir clock_rebalance.tcl]]
  }
}

# The repair after global routing takes setup alone, and hold is repaired by
# the ECO on the routed top (flow/eco.tcl). With global-route parasitics each
# hold buffer reroutes its nets on the spot, about 2 s an endpoint over 3,500
# endpoints: the stage of run closure-2 was stopped after 110 minutes at
# -12.8 ns TNS with its worst endpoint unchanged.
rename repair_timing opaleye_repair_timing
proc repair_timing {args} {
  if {"-hold" ni $args && "-setup" ni $args} {
    lappend args -setup
  }
  uplevel 1 [list opaleye_repair_timing {*}$args]
}
