# After global placement: scan chains, then the flow checks

source $::env(OPALEYE_ROOT)/flow/scan_stitch.tcl
source $::env(OPALEYE_ROOT)/flow/flow_checks.tcl
