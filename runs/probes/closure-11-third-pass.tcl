# Probe of run closure-11, not part of the flow: a copy of the held gate's
# enable logic beside its far clone, and buffers on the long nets over the
# slew limit, on the second ECO pass's route (runs/closure-11.rst, Probe of a
# third ECO pass). Run as the flow's 'run' target with FLOW_VARIANT=probe3,
# then flow/eco_route.tcl with OPALEYE_ECO_ROUTE=incremental in that variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/5_route.odb ../eco/5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../eco/6_final.spef
}
est::set_parasitics_src placement
report_checks -path_delay max -corner slow -through [get_pins u_return/u_held_gate/u_icg_clone_2/ENA] -format end
report_worst_slack -max
report_worst_slack -min

remove_fillers
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "p3: no net $name" }
  return $net
}
proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc hook {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# copy of the enable logic of u_held_gate beside clone 2 (x 319.5, y 173.1)
set x 316.0
set y 173.0
set or3 [new_cell OR3x1_ASAP7_75t_SL eco_cone_or3 $x $y]
set oai [new_cell OAI21x1_ASAP7_75t_SL eco_cone_oai21 $x $y]
set nand [new_cell NAND2x2_ASAP7_75t_SL eco_cone_nand2 $x $y]
set n1 [new_net eco_cone_or3_y]
set n2 [new_net eco_cone_oai21_y]
set n3 [new_net eco_cone_enable]
hook $or3 A [net_of net2512]
hook $or3 B [net_of u_return/_00012_]
hook $or3 C [net_of u_return/_00017_]
hook $or3 Y $n1
hook $oai A1 [net_of u_return/_06388_]
hook $oai A2 [net_of u_return/_06389_]
hook $oai B $n1
hook $oai Y $n2
hook $nand A $n2
hook $nand B [net_of net6245]
hook $nand Y $n3
set ena [[$block findInst u_return/u_held_gate/u_icg_clone_2] findITerm ENA]
$ena disconnect
$ena connect $n3

# The side inputs come from the unit's centre, about 200 um away: each new
# load gets a buffer by its driver, so that the old nets keep their loads.
set side 0
foreach {net pin} {u_return/_00012_ eco_cone_or3/B u_return/_00017_ eco_cone_or3/C
                   u_return/_06388_ eco_cone_oai21/A1 u_return/_06389_ eco_cone_oai21/A2
                   net6245 eco_cone_nand2/B} {
  set driver ""
  foreach iterm [[net_of $net] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set box [$driver getBBox]
  set dx [expr {[$box xMin] / 1000.0}]
  set dy [expr {[$box yMin] / 1000.0}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets $net] -load_pins [get_pins $pin] \
    -location [list $dx $dy] -buffer_name eco_cone_side_$side -net_name eco_cone_side_net_$side
  incr side
}
# and a second where the spine meets the east arm, since a placement estimate
# of 200 um read 379 ps of slew at the far end
set relay 0
foreach pin {eco_cone_or3/B eco_cone_or3/C eco_cone_oai21/A1 eco_cone_oai21/A2 eco_cone_nand2/B} {
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
    -location {205.0 174.0} -buffer_name eco_cone_relay_$relay -net_name eco_cone_relay_net_$relay
  incr relay
}

# long nets over the slew limit: a buffer part way, driving the far loads
foreach {net loads x y} {
  u_stub_store/net6381 {u_stub_store/_4426_/A2} 256.0 182.0
  bank_addr[13] {u_stub_store/wire10942/A u_stub_store/hold11511/A} 205.0 187.0
  u_cand_path/u_finder/net11847 {u_cand_path/u_finder/place5827/A u_cand_path/u_finder/_18842_/A} 127.0 197.0
} {
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets $net] -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name eco_slew_repeater_$side -net_name eco_slew_repeater_net_$side
  incr side
}
set d436 [get_pins u_stub_store/_4436_/D]
puts "p3: u_stub_store/_4436_/D on [get_full_name [get_nets -of_objects $d436]]"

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

set changed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} continue
  lassign [$inst getLocation] lx ly
  puts "p3: new [$inst getName] [[$inst getMaster] getName] at [expr {$lx/1000.0}] [expr {$ly/1000.0}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
dict set changed net7064 [net_of net7064]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "p3: [dict size $changed] nets to route again"
global_route -end_incremental

report_checks -path_delay max -corner slow -through [get_pins u_return/u_held_gate/u_icg_clone_2/ENA]
report_checks -path_delay max -corner slow -through [get_pins u_return/u_held_gate/u_icg_clone_1/ENA] -format end
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/../eco/5_route.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
