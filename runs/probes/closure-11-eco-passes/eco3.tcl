# Third ECO pass of the top (ORFS variant eco3, flow/eco3.mk): fixes for the
# endpoints that sign-off of the second pass (variant eco) read short of setup
# or slew, or within a few picoseconds of it, each edit with its reason.
#
# The pass is written for the second pass's database of run closure-11: it
# finds the cells it edits by their names and checks the structure that each
# edit rests on (masters, drivers, loads). Where a rebuild gives other names
# or another structure, it stops with an error, and the pass has to be written
# again from that database's sign-off. The edits were tried first as a probe
# (runs/probes/closure-11-third-pass.tcl, runs/closure-11.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/5_route.odb ../eco/5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The nets that the pass makes or changes are timed on wires estimated from
# placement, every other net on the second pass's extraction (as in eco.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../eco/6_final.spef
}
est::set_parasitics_src placement

# endpoints that the pass aims at, timed before and after (both corners are
# loaded, so these are this session's figures, not sign-off's)
set watched {
  u_return/u_held_gate/u_icg_clone_2/ENA
  u_return/u_held_gate/u_icg_clone_1/ENA
  u_return/u_out_gate/u_icg_clone_1/ENA
  u_input/u_cand_port/u_in_gate/u_icg/ENA
  {u_stub_store/read_valid[3]$_DFF_P_/D}
}
proc report_watched {when} {
  foreach name $::watched {
    set pin [get_pins $name]
    puts [format "eco3: %s setup slack %s at %s" $when [get_property $pin slack_max] $name]
  }
}
report_watched before
report_worst_slack -max
report_worst_slack -min

remove_fillers
# The threshold voltage flavours of a cell share one layout, so a swap
# between them keeps its place and wires (as in eco.tcl).
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [footprint $inst] [$inst getLocation]]
}
global_route -start_incremental

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco3.tcl: no cell $name" }
  return $inst
}
proc iterm_of {name} {
  set iterm [[inst_of [file dirname $name]] findITerm [file tail $name]]
  if {$iterm eq "NULL"} { error "eco3.tcl: no pin $name" }
  return $iterm
}
proc master_of {inst} {
  return [[$inst getMaster] getName]
}
proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco3.tcl: [$inst getName] is a [master_of $inst], not $pattern"
  }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc is_buffer {inst} {
  return [string match BUF* [master_of $inst]]
}
# The first cell ahead of a pin that is not a buffer, through any buffers
proc logic_ahead {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc place_new {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco3.tcl: cell $name not made" }
  $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
set new_buffer BUFx6f_ASAP7_75t_R

# 1. The held gate's far clone
# The return unit's held gate has three copies: the gate and clone 1 by the
# unit's enable logic, at the centre of the die, and clone 2 at x 319.5 um,
# beside the track port on the east edge. The enable's critical input,
# track_ready, enters at the east edge, runs 150 um west to the enable logic
# (OR3, OAI21, NAND2 at x 187 um) and back 106 um east to clone 2 (44.9 fF,
# 232 ps of slew at the pin): sign-off of the second pass read -61.6 ps at SS
# there. A copy of the three gates beside clone 2 drives its enable from
# there; the track_ready input comes from the port's own buffer, through a
# buffer of its own, so that the nets of the other gates' enables keep their
# loads (the probe fed it from the port buffer's net, which took 8.8 ps from
# the out gate's clone 1, a load of the same net: -1.6 ps at sign-off).
set clone [inst_of u_return/u_held_gate/u_icg_clone_2]
set nand [logic_ahead [$clone findITerm ENA]]
if {$nand eq "" || [$nand getName] ne "u_return/_11110_"} {
  error "eco3.tcl: the held gate's clone 2 is not enabled by u_return/_11110_"
}
expect_master $nand NAND2x2_*
set oai [logic_ahead [$nand findITerm A]]
if {$oai eq "" || [$oai getName] ne "u_return/_10815_"} {
  error "eco3.tcl: u_return/_11110_ A does not come from u_return/_10815_"
}
expect_master $oai OAI21x1_*
set or3 [driver_of [[$oai findITerm B] getNet]]
if {$or3 eq "" || [$or3 getName] ne "u_return/_10804_"} {
  error "eco3.tcl: u_return/_10815_ B does not come from u_return/_10804_"
}
expect_master $or3 OR3x1_*
# track_ready reaches the OR3's A through buffers only; the first of them is
# the port's own buffer
set port_net [[$or3 findITerm A] getNet]
set port_buffer ""
while {1} {
  set driver [driver_of $port_net]
  if {$driver eq "" || ![is_buffer $driver]} {
    error "eco3.tcl: u_return/_10804_ A is not buffered from a port"
  }
  set input [[$driver findITerm A] getNet]
  if {[llength [$input getBTerms]]} {
    if {[[lindex [$input getBTerms] 0] getName] ne "track_ready"} {
      error "eco3.tcl: u_return/_10804_ A does not come from track_ready"
    }
    set port_buffer $driver
    set port_net [[$driver findITerm Y] getNet]
    break
  }
  set port_net $input
}
puts "eco3: track_ready's port buffer [$port_buffer getName], net [$port_net getName]"

lassign [centre $clone] cx cy
set x [expr {$cx - 3.5}]
set copy_or3 [place_new [master_of $or3] eco3_held_enable_or3 $x $cy]
set copy_oai [place_new [master_of $oai] eco3_held_enable_oai21 $x $cy]
set copy_nand [place_new [master_of $nand] eco3_held_enable_nand2 $x $cy]
set net_or3 [odb::dbNet_create $block eco3_held_enable_or3_y]
set net_oai [odb::dbNet_create $block eco3_held_enable_oai21_y]
set net_enable [odb::dbNet_create $block eco3_held_enable]
[$copy_or3 findITerm Y] connect $net_or3
[$copy_oai findITerm B] connect $net_or3
[$copy_oai findITerm Y] connect $net_oai
[$copy_nand findITerm A] connect $net_oai
[$copy_nand findITerm Y] connect $net_enable
set ena [$clone findITerm ENA]
set old_enable [$ena getNet]
$ena disconnect
$ena connect $net_enable
# the copy's other inputs come from the original gates' nets
foreach {pin from} [list \
    eco3_held_enable_or3/B [[$or3 findITerm B] getNet] \
    eco3_held_enable_or3/C [[$or3 findITerm C] getNet] \
    eco3_held_enable_oai21/A1 [[$oai findITerm A1] getNet] \
    eco3_held_enable_oai21/A2 [[$oai findITerm A2] getNet] \
    eco3_held_enable_nand2/B [[$nand findITerm B] getNet] \
    eco3_held_enable_or3/A $port_net] {
  [iterm_of $pin] connect $from
}

# Each input of the copy gets a buffer beside the driver of its net, so that
# the nets of the original gates keep their loads and wires.
set side 0
foreach pin {eco3_held_enable_or3/A eco3_held_enable_or3/B eco3_held_enable_or3/C
             eco3_held_enable_oai21/A1 eco3_held_enable_oai21/A2 eco3_held_enable_nand2/B} {
  lassign [centre [driver_of [[iterm_of $pin] getNet]]] dx dy
  insert_buffer -buffer_cell $new_buffer -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
    -location [list $dx $dy] -buffer_name eco3_held_side_$side -net_name eco3_held_side_net_$side
  incr side
}
# The five side inputs come from the unit's centre, about 200 um away, where
# a placement estimate read 379 ps of slew at the far end of one buffer
# (probe): each gets a second buffer where the spine meets the east arm,
# between the centre column and the first stub bank.
set relay 0
foreach pin {eco3_held_enable_or3/B eco3_held_enable_or3/C eco3_held_enable_oai21/A1
             eco3_held_enable_oai21/A2 eco3_held_enable_nand2/B} {
  insert_buffer -buffer_cell $new_buffer -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
    -location {205.0 174.0} -buffer_name eco3_held_relay_$relay -net_name eco3_held_relay_net_$relay
  incr relay
}

# 2. The candidate port's input gate
# Its enable (+4.3 ps at SS, +1.8 ps in the probe, whose route changed none
# of its nets) comes from cand_valid at the west edge to the logic at the
# centre and back to the gate at x 8.5 um over 186 um (31.5 fF, 151 ps of
# slew, 79 ps of setup at the ICGx4). A repeater half way took the placement
# estimate of the split wires 44 ps short of the extracted one (a trial of
# this pass), since the estimate times every new wire at the platform's
# signal resistance, about twice that of the layers the router gave the net.
# So the wires stay: the four buffers of the path that are not of the
# fastest threshold voltage take it, a swap within one footprint that keeps
# every wire.
foreach {name from to} {
  wire4649 BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL
  u_input/u_cand_port/wire11902 BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL
  u_input/u_cand_port/u_in_gate/rebuffer7070 BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL
  u_input/u_cand_port/u_in_gate/rebuffer7069 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
} {
  set inst [inst_of $name]
  expect_master $inst $from
  $inst swapMaster [$db findMaster $to]
  puts "eco3: $name swapped from $from to $to"
}

# 3. Nets over the slew limit
# Sign-off of the second pass read 7 pins over 0.32 ns at SS, on nets of about
# 100 um: each far group of loads gets a buffer part way. After the probe,
# which did the first three, one pin was left: the stub bank's fail flag
# bank_fail[1], an INVx2 in the bank's collar at x 236 um driving an OR4 63 um
# away (0.325 ns), which gets a buffer beside the inverter.
set repeater 0
foreach {loads x y} {
  {u_stub_store/_4426_/A2} 256.0 182.0
  {u_stub_store/wire10942/A u_stub_store/hold11511/A} 205.0 187.0
  {u_cand_path/u_finder/place5827/A u_cand_path/u_finder/_18842_/A} 127.0 197.0
  {u_stub_store/_4436_/D} driver driver
} {
  set nets [lsort -unique [lmap pin $loads { [[iterm_of $pin] getNet] getName }]]
  if {[llength $nets] != 1} {
    error "eco3.tcl: the loads $loads are on [llength $nets] nets"
  }
  if {$x eq "driver"} {
    lassign [centre [driver_of [[iterm_of [lindex $loads 0]] getNet]]] x y
  }
  insert_buffer -buffer_cell $new_buffer -net [get_nets -of_objects [get_pins [lindex $loads 0]]] -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name eco3_slew_repeater_$repeater -net_name eco3_slew_repeater_net_$repeater
  incr repeater
}

# 4. A weak buffer on a near-critical path
# The stub store's read_valid[3] was met by 0.9 ps at SS: on its path from the
# lane's bank address, a BUFx2 drives 20 loads (20.1 fF, 131 ps of slew,
# 90 ps). It becomes a BUFx4f, which has the same pins; the legalizer finds
# the wider cell a site, and its nets, all short, are routed again.
set weak [inst_of u_stub_store/place6297]
expect_master $weak BUFx2_ASAP7_75t_L
$weak swapMaster [$db findMaster BUFx4f_ASAP7_75t_L]

# legalization of the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} continue
  if {[dict get $routed $name] ne [list [footprint $inst] [$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# wires of every net on a new, resized or moved cell, and the clone's old
# enable net, which lost a load (a swap of threshold voltage keeps them)
set changed [dict create]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [footprint $inst] [$inst getLocation]]} continue
  lassign [centre $inst] lx ly
  puts [format "eco3: %s %s at %.2f %.2f" [expr {[dict exists $routed $name] ? "changed" : "new"}] $name $lx $ly]
  incr count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
dict set changed [$old_enable getName] $old_enable
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco3: $count cells new or changed, [dict size $changed] nets to route again"
global_route -end_incremental

report_watched after
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/../eco/5_route.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
