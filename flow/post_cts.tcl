# After the clock tree: memories on the register tree, then timing repair

set block [ord::get_db_block]

# Every net of a memory's own clock tree, from its root down through the
# buffers that the tree builder added
proc opaleye_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "macro_clkbuf_*" [$inst getName]]} {
      continue
    }
    if {[string match "BUF*" $master] || [string match "CLKBUF*" $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets {*}[opaleye_tree_nets [$out getNet]]
        }
      }
    }
  }
  return $nets
}

proc opaleye_net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# Each memory gets a clock buffer of its own beside its clock pin, fed from
# the net of its own clock's tree that passes nearest. The buffer stands in
# for the last level of the tree, so the memory sees about the edge of the
# registers around it without a long wire from a distant leaf.
set buffer_master [[ord::get_db] findMaster $::env(OPALEYE_MACRO_CLOCK_BUFFER)]
set units [$block getDbUnitsPerMicron]
set hung 0
set macro_leaves [dict create]
foreach entry $::opaleye_macro_clocks {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[dict exists $macro_leaves $inst_name]} {
    $iterm connect [dict get $macro_leaves $inst_name]
    incr hung
    continue
  }
  set net [$block findNet $net_name]
  lassign [$iterm getAvgXY] ok mx my
  set best $net
  set best_distance -1
  foreach candidate [opaleye_tree_nets $net] {
    set xy [opaleye_net_driver_xy $candidate]
    if {$xy eq {}} {
      continue
    }
    lassign $xy x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set name "macro_clkbuf_[dict size $macro_leaves]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  dict set macro_leaves $inst_name $leaf
  set box [$inst getBBox]
  if {abs($mx - [$box xMin]) < abs($mx - [$box xMax])} {
    set x [expr {max([$box xMin] - 3 * $units, 0)}]
  } else {
    set x [expr {[$box xMax] + 1 * $units}]
  }
  $buffer setLocation $x $my
  $buffer setPlacementStatus PLACED
  incr hung
  puts "post_cts: $inst_name/$pin on $name from [$best getName], [expr {$best_distance / double($units)}] um away"
}
if {$hung != [llength $::opaleye_macro_clocks]} {
  error "post_cts.tcl: $hung of [llength $::opaleye_macro_clocks] memory clock pins connected again"
}
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before any repair. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(OPALEYE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The top bounds the setup passes: its root gate enables lose the tree's
# insertion delay, and passes on them gain nothing (flow/opaleye_kf/config.mk).
repair_timing_helper {*}[expr {[info exists ::env(OPALEYE_CTS_REPAIR_ARGS)] ? $::env(OPALEYE_CTS_REPAIR_ARGS) : ""}]
detailed_placement
check_placement -verbose
report_tns
report_worst_slack -max
report_worst_slack -min
