# Detailed route of the ECO's database (eco.tcl), in a session of its own
#
# OPALEYE_ECO_ROUTE=incremental routes only the nets whose wires the ECO took
# away; where the router finds a pin with no access point (DRT-1231) it takes
# away the wires of that pin's cell too and routes again, and it stops with an
# error where that does not help or violations are left. OPALEYE_ECO_ROUTE=full first takes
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
# An incremental route can stop on a pin with no access point (DRT-1231) on a
# net that the ECO did not touch, beside its new cells: the second pass of
# run closure-7 stopped so on u_axi/g_cfg[15].word[14] SE, and the make rule's
# full route then laid every wire again. The wires of every net on that pin's
# cell are taken away too, and the route runs again, up to three times.
set attempts [expr {$mode eq "full" ? 1 : 4}]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter $passes -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempt >= $attempts || ![llength $pins]} {
    error "eco_route.tcl: $mode route stopped: $message"
  }
  foreach {- pin} $pins {
    set name [string map {\\ {}} [file dirname $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $pin]]
    }
    if {$inst eq "NULL"} {
      error "eco_route.tcl: cell of the pin $pin not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] taken away for the pin access of $pin"
      }
    }
  }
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
