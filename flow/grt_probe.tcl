# Global-routing probe of a placed or tree-stage database

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(OPALEYE_PROBE_STAGE)
load_design $stage.odb $stage.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/probe_$stage.rpt

# Before the tree the clocks stay ideal.
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
