# Hold of one sign-off mode at one corner, on the routed database that the ECO
# reads (flow/eco.mk runs it for each mode and corner before the ECO)
#
# The flow's own sessions load both corners with the implementation mode of
# the constraints, which leaves the hold of the crossings between the core and
# control clocks to the sign-off modes (the control clock would take the slow
# corner's latency at the fast corner too) and times the static test inputs
# free. On the top of run closure-7 sign-off then read hold misses that no
# stage of the flow had seen: -16.5 ps at FF on 145 endpoints in func and
# mbist (control-clock configuration registers into the lane configuration
# image) and on 185 in shift (AXI inputs into registers behind the control
# clock gate). This session times one mode (MODE) at one corner (CORNERS), as
# sign-off does, and writes each endpoint whose hold slack is under the
# margin, with its setup slack in the same mode and corner, to
# OPALEYE_MODE_HOLD_FILE (in the results folder):
#   endpoint-pin hold-slack-ps setup-slack-ps
# The ECO (eco.tcl) delays those endpoints.

source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(OPALEYE_ECO_FROM)
set hold_mode $::env(MODE)
set hold_corner $::env(CORNERS)
if {[llength $hold_corner] != 1} {
  error "mode_hold.tcl: CORNERS is '$hold_corner', not one corner"
}
if {$hold_mode ni {func shift mbist}} {
  error "mode_hold.tcl: MODE is '$hold_mode', not a sign-off mode"
}
set margin $::env(OPALEYE_MODE_HOLD_MARGIN)
set out [file join $::env(RESULTS_DIR) $::env(OPALEYE_MODE_HOLD_FILE)]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/../$from/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/../$from/6_final.spef
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
# Sign-off times shift with the test inputs free: its constraints of the
# shift mode in run closure-7 hold no case analysis, and it read the hold of
# functional paths there (a lane output into a stub bank's ce_in at FF). So
# the case analysis of the shift mode is left out here too.
if {$hold_mode eq "shift"} {
  rename set_case_analysis mode_hold_set_case_analysis
  proc set_case_analysis {args} {}
}
puts "mode_hold: reading the constraints"
read_sdc $::env(OPALEYE_ROOT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

# The endpoints under the margin, one line each in the report's end format:
# endpoint (cell) required arrival slack (VIOLATED)
set report $out.report
report_checks -path_delay min -format end -slack_max $margin -group_path_count 100000 \
  -endpoint_path_count 1 > $report
set lines {}
set rows 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {\((VIOLATED|MET)\)\s*$} $line]} {
    incr rows
  }
  if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name required arrival hold]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "mode_hold.tcl: endpoint $name of the report not found"
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup > 1e9} {
    set setup 1e9
  }
  lappend lines [format "%s %.2f %.2f" $name $hold $setup]
}
close $file
if {$rows != [llength $lines]} {
  error "mode_hold.tcl: [llength $lines] of $rows endpoint lines of $report read"
}
set file [open $out w]
puts $file "# mode $hold_mode corner $hold_corner from $from margin $margin ps: [llength $lines] endpoints"
foreach line $lines {
  puts $file $line
}
close $file
puts "mode_hold: $hold_mode $hold_corner: [llength $lines] endpoints under $margin ps of hold slack, worst [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
