# Global routing layers of the lane
#
# With the platform's quarter kept on every layer, the global router put the
# pin-dense wiring on M2 (41% of its capacity) and M3 (37%) and left M4 (14%)
# and M5 (3%) nearly empty; detailed routing then took 2 hours 36 minutes, its
# first pass leaving 20,852 markers, mostly on M2 (run lane-route-1). Keeping
# half of M2 and two fifths of M3 in reserve moves wiring up to M4 and M5.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40

# The incremental routes after the stage's repairs run with the clock nets'
# spacing rule taken off, and the rule is put back for the detailed router.
# With it, the incremental route after hold repair stopped on a clock net of
# the output unit with a heap underflow in the maze router (GRT-0183, lane
# rebuild of run closure-5, grid of commit fcbe9ca). The main route keeps the
# rule, so the clock nets that no repair touches keep their spaced guides.
rename global_route opaleye_global_route
proc global_route {args} {
  if {"-end_incremental" ni $args} {
    return [uplevel 1 [list opaleye_global_route {*}$args]]
  }
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
  set failed [catch {uplevel 1 [list opaleye_global_route {*}$args]} message options]
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  return -options $options $message
}
