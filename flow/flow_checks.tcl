# Constraint and supply checks on the placed design, read by check_flow.py

set report [open $::env(REPORTS_DIR)/flow_checks.rpt w]
set block [ord::get_db_block]

# constraints
# The asynchronous inputs are bounded by set_max_delay alone, so check_setup
# lists them among the inputs without a delay, and their first synchronizer
# stages among the unconstrained endpoints. Only the others count.
source $::env(OPALEYE_ROOT)/constraints/[$block getName].vars.tcl
set excused $asynchronous_inputs
if {[llength $asynchronous_inputs]} {
  foreach pin [get_fanout -from [get_ports $asynchronous_inputs] -endpoints_only -flat] {
    lappend excused [get_full_name $pin]
  }
}
set setup_file $::env(REPORTS_DIR)/flow_check_setup.rpt
check_setup -verbose > $setup_file
set handle [open $setup_file]
set lines {}
set heading ""
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match Warning* $line]} {
    set heading $line
    continue
  }
  if {$line in $excused} continue
  if {$heading ne ""} {
    lappend lines $heading
    set heading ""
  }
  lappend lines $line
}
close $handle
puts $report "section check_setup [llength $lines]"
foreach line $lines {
  puts $report "  $line"
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "section supply_pins [llength $unconnected]"
foreach pin [lrange $unconnected 0 19] {
  puts $report "  $pin"
}
close $report
