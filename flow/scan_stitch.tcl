# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
set max_length 1500

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A net that reaches no input and no port serves nothing, nor does a cell that
# drives only such nets (the tie cell or port buffer of an unstitched output).
proc remove_unused {block net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} continue
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set used 1
      } else {
        lappend inputs $other
      }
    }
    if {$used} continue
    odb::dbInst_destroy $inst
    foreach other $inputs {
      remove_unused $block $other
    }
  }
}

# Port buffers left on a scan input once its chain takes the port net itself
proc prune_loads {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs [$other getNet]
      }
    }
    foreach output $outputs {
      remove_unused $block $output
    }
  }
}

proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unused $block $old
  }
  $bterm connect $net
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch one chain from its scan_in port through the flops to its scan_out port.
proc stitch {block flops input output} {
  set previous [port_net $block $input]
  set head $previous
  foreach inst $flops {
    connect_pin [$inst findITerm SI] $previous
    set previous [output_net $block [$inst findITerm QN]]
  }
  # Every scan output gets a buffer of its own, also where the last net
  # already carries a functional output. Its names lose the port's brackets,
  # which the parasitics writer escapes differently from the netlist writer.
  regsub -all {\W} $output _ plain
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${plain}_scan_buffer"]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "${plain}_scan"]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation {*}[centre [lindex $flops end]]
  $buffer setPlacementStatus PLACED
  drive_port $block $output $previous
  prune_loads $block $head
}

# scan flip-flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
if {![dict size $flops]} {
  error "scan_stitch.tcl: no scan flip-flops"
}

# A synchronizer's first stage is followed by its second stage in the chain,
# so that its output still feeds that flop alone. Synthesis names the second
# stage after the wrapper's output when it drives it directly.
set second {}
dict for {name inst} $flops {
  if {[regexp {^(.*)(stage2|sync_out)\M} $name -> prefix]} {
    dict set second $prefix $inst
  }
}
set units {}
set paired {}
dict for {name inst} $flops {
  if {![regexp {^(.*)stage1\M} $name -> prefix]} continue
  if {![dict exists $second $prefix]} {
    error "scan_stitch.tcl: synchronizer stage $name has no second stage"
  }
  set next [dict get $second $prefix]
  lappend units [list {*}[centre $inst] [list $inst $next]]
  dict set paired [$next getName] 1
}
dict for {name inst} $flops {
  if {[regexp {^(.*)stage1\M} $name] || [dict exists $paired $name]} continue
  lappend units [list {*}[centre $inst] [list $inst]]
}

# Units are ordered in a serpentine over horizontal bands, then cut into
# chains of equal length, so that each chain covers one compact region.
# The chain count follows the scan ports: at the top, each lane takes as many
# chains as it has scan inputs, from chain 0 on, and the top's own come last.
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kf_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set per_lane 0
if {[llength $lanes]} {
  set per_lane [llength [lsearch -all -glob [lmap mterm [[[lindex $lanes 0] getMaster] getMTerms] {$mterm getName}] {scan_in\[*}]]
}
set chains {}
for {set chain [expr {[llength $lanes] * $per_lane}]} {$chain < $ports} {incr chain} {
  lappend chains $chain
}
if {![llength $chains]} {
  error "scan_stitch.tcl: no scan port is left for the flops of $level"
}
set bands [expr {2 * [llength $chains]}]
set low [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit 1}]]
set high [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 1}]]
set height [expr {max(1, ($high - $low + 1) / double($bands))}]
set keyed {}
foreach unit $units {
  lassign $unit x y members
  set band [expr {int(($y - $low) / $height)}]
  lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

# At the top, the gated trees end up hundreds of picoseconds apart, and every
# hop of a chain from one tree to another is a hold path with no logic on it.
# There the serpentine runs through one clock net's flops after another, so
# that a chain changes tree only between groups.
if {[info exists ::env(OPALEYE_SCAN_BY_CLOCK)] && $::env(OPALEYE_SCAN_BY_CLOCK)} {
  set groups [dict create]
  foreach unit $keyed {
    set clock [[[lindex $unit 2 0] findITerm CLK] getNet]
    dict lappend groups [expr {$clock eq "NULL" ? "" : [$clock getName]}] $unit
  }
  set keyed {}
  foreach name [lsort [dict keys $groups]] {
    lappend keyed {*}[dict get $groups $name]
  }
}
set ordered {}
foreach unit $keyed {
  lappend ordered {*}[lindex $unit 2]
}

set total [llength $ordered]
set count [llength $chains]
set length [expr {int(ceil($total / double($count)))}]
# Chains over the limit are still stitched, so that the database serves the
# later stages, and check_floorplan.py fails them.
if {$length > $max_length} {
  puts "scan_stitch: WARNING $total flops make chains of $length, over $max_length"
}
set start 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  incr index
  set end [expr {int(round($index * $total / double($count)))}]
  # Keep a synchronizer pair together across the cut.
  if {$end < $total && [regexp {stage1\M} [[lindex $ordered [expr {$end - 1}]] getName]]} {
    incr end
  }
  set members [lrange $ordered $start [expr {$end - 1}]]
  stitch $block $members "scan_in\[$chain\]" "scan_out\[$chain\]"
  puts $report "chain $chain: [llength $members] flops"
  set start $end
}
if {$start != $total} {
  error "scan_stitch.tcl: [expr {$total - $start}] flops left off the chains"
}

# lane chains
# At the top, the first chains run through the lanes in order. Each leaves the lane
# through a lockup latch on the lane's own clock, which holds the lane's last
# bit for the half cycle by which the lane's clock can trail the top's.
set latch [$db findMaster DLLx1_ASAP7_75t_R]
foreach inst $lanes {
  set lane [lsearch -exact $lanes $inst]
  set name [$inst getName]
  set clock [[$inst findITerm clk] getNet]
  set box [$inst getBBox]
  for {set bit 0} {$bit < $per_lane} {incr bit} {
    set chain [expr {$per_lane * $lane + $bit}]
    set from_port [port_net $block "scan_in\[$chain\]"]
    connect_pin [$inst findITerm "scan_in\[$bit\]"] $from_port
    prune_loads $block $from_port

    # A buffer at the port drives the long net to the lane, so that the setup
    # repair after placement can split it. A net driven by a port is left alone.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${name}_scan_in_buffer_$bit"]
    set to_lane [odb::dbNet_create $block "${name}_scan_in_$bit"]
    [$buffer findITerm A] connect $from_port
    [$buffer findITerm Y] connect $to_lane
    connect_pin [$inst findITerm "scan_in\[$bit\]"] $to_lane
    set port [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$port xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    set lane_out [$inst findITerm "scan_out\[$bit\]"]
    set from_lane [odb::dbNet_create $block "${name}_scan_out_$bit"]
    connect_pin $lane_out $from_lane
    set lockup [odb::dbInst_create $block $latch "${name}_scan_lockup_$bit"]
    [$lockup findITerm D] connect $from_lane
    [$lockup findITerm CLK] connect $clock
    set from_lockup [odb::dbNet_create $block "scan_out_${chain}_lockup"]
    [$lockup findITerm Q] connect $from_lockup
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "${name}_scan_out_buffer_$bit"]
    set to_port [odb::dbNet_create $block "scan_out_${chain}_buffer"]
    [$port_buffer findITerm A] connect $from_lockup
    [$port_buffer findITerm Y] connect $to_port
    drive_port $block "scan_out\[$chain\]" $to_port

    # The latch goes just outside the lane, beside the lane's pin.
    set pin [$lane_out getBBox]
    set gap [expr {2 * [$block getDbUnitsPerMicron]}]
    set x [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $gap : [$box xMin] - $gap}]
    $lockup setLocation $x [$pin yMin]
    $lockup setPlacementStatus PLACED
    $port_buffer setLocation $x [$pin yMin]
    $port_buffer setPlacementStatus PLACED
    puts $report "chain $chain: through $name, lockup [$lockup getName]"
  }
}
close $report
global_connect
puts "scan_stitch: [dict size $flops] flops on [llength $chains] chains of at most $length"
