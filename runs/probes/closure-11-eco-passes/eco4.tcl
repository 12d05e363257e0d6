# Fourth ECO pass of the top (ORFS variant eco4, flow/eco4.mk): a BUFx4 in
# front of each lane's clock pin, on the third pass's routed database.
#
# The top's tree was balanced on lane views that counted a BUFx4 driving the
# lane's clock pin into every arc (flow/views.tcl before commit d8fa101), so
# the lanes' registers are clocked that buffer's delay early against the
# top's: flat timing of the third pass reads the lanes' outputs 13.5 ps short
# of hold at FF and 12.4 ps at SS, with 57.6 ps of setup left at SS. The
# buffer that the views assumed goes in, about 19 ps at FF and 35 ps at SS
# on the kit's tables.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco3/5_route.odb ../eco3/5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../eco3/6_final.spef
}
est::set_parasitics_src placement

remove_fillers
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# lane clock buffers
# Each lane's clock pin is the only load of its tree's last buffer, and the
# new buffer stands at the pin.
set changed [dict create]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set pin [[$block findInst $lane] findITerm clk]
  set net [$pin getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads != 1 || [$net getSigType] ne "CLOCK"} {
    error "eco4.tcl: the clock net [$net getName] of $lane has $loads loads or is not a clock net"
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} { error "eco4.tcl: $lane/clk has no shape" }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_pins $lane/clk]] \
    -load_pins [get_pins $lane/clk] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco4_clock_$lane -net_name eco4_clock_net_$lane
  set inner [$pin getNet]
  $inner setSigType CLOCK
  dict set changed [$net getName] $net
  dict set changed [$inner getName] $inner
}

# legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $routed [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} continue
  set box [$inst getBBox]
  puts [format "eco4: new %s at %.2f %.2f" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco4: [dict size $changed] nets to route again"
global_route -end_incremental

# a lane output into the return unit, with both corners loaded
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end \
    -to [get_pins {u_return/g_lane[3].g_entry[3].entry_data[114]$_DFF_P_/D}]
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/../eco3/5_route.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
