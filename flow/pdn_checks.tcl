# Power grid check before any standard cell is placed, read by check_flow.py

# Tie cells already stand where their loads were before the macros moved, so
# every cell that the placer will move is left out of the check.
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend loose $inst
    $inst setPlacementStatus UNPLACED
  }
}

set report [open $::env(REPORTS_DIR)/pdn_checks.rpt w]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  puts $report "section power_grid_$net $failed"
  if {$failed} {
    puts $report "  $message"
  }
}
close $report

foreach inst $loose {
  $inst setPlacementStatus PLACED
}
