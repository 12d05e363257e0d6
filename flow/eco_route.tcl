# Detailed route of the ECO's database (eco.tcl), in a session of its own
#
# OPALEYE_ECO_ROUTE=incremental routes only the nets whose wires the ECO took
# away, and stops with an error where the router finds a pin with no access
# point (DRT-1231) or leaves violations. OPALEYE_ECO_ROUTE=full first takes
# away the wires of every signal net and routes the whole level along the kept
# global routes, as the flow's own detailed route does. The make rule runs the
# full route where the incremental one stops (flow/eco.mk).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set mode $::env(OPALEYE_ECO_ROUTE)
if {$mode ni {incremental full}} {
  error "eco_route.tcl: OPALEYE_ECO_ROUTE is '$mode', not incremental or full"
}
if {![grt::have_routes]} {
  error "eco_route.tcl: the ECO's database holds no global routes"
}
set_propagated_clock [all_clocks]

# Where the ECO has taken away every signal wire (its full global route), the
# incremental route is the full one.
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    incr wired
    break
  }
}
if {!$wired} {
  puts "eco: no signal net has wires, so the route is the full one"
  set mode full
}
if {$mode eq "full"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: full route, wires of $destroyed signal nets taken away"
}

# The router prints its count after every pass: the last one stands. The
# incremental route gets 20 passes (the ECO of closure-1 ended clean after
# five, the flow's own route after seven), the full one the router's 64.
set passes [expr {$mode eq "full" ? 64 : 20}]
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter $passes -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "eco_route.tcl: $mode route stopped: $message"
}
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {$counts eq ""} {
  error "eco_route.tcl: the router printed no violation count"
}
set violations [lindex $counts end]
puts "eco: $mode route left $violations violations"
# An incremental route with violations hands over to the full one. A full
# route with violations is written, and sign-off's routing check reads them.
if {$mode eq "incremental" && $violations != 0} {
  error "eco_route.tcl: incremental route left $violations violations"
}
if {![design_is_routed]} {
  error "eco_route.tcl: nets are left unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
