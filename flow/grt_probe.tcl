# Global-routing probe of a placed or tree-stage database

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(OPALEYE_PROBE_STAGE)
load_design $stage.odb $stage.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
# The stage's own settings, so that the probe judges what the stage will do,
# kept going on overflow so that its map is written.
set report $::env(REPORTS_DIR)/probe_$stage.rpt
file delete $report
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $report
# The router writes the report only where routing cells overflow, and the
# picture reads it, so a route without overflow leaves an empty one.
if {![file exists $report]} {
  set file [open $report w]
  puts $file "# no overflowing routing cells after global routing of $stage"
  close $file
}

# Before the tree the clocks stay ideal.
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "probe: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violated"
# The worst paths with their clock paths, to tell a data path from a clock
# that the routes made late
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
