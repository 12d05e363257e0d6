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
# the nearest leaf net of its own clock's tree, one that drives registers, so
# the memory sees about the edge of the registers around it without a long
# wire from a distant leaf. A net higher in the tree can pass nearer but is
# hundreds of picoseconds early, which the top's candidate stores lost on
# their address setup (run top-route-2).
proc opaleye_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match "BUF*" $master] && ![string match "CLKBUF*" $master]} {
      return 1
    }
  }
  return 0
}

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
    if {![opaleye_leaf_net $candidate]} {
      continue
    }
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
  set name "macro_clkbuf_$::opaleye_macro_buffers"
  set leaf [opaleye_macro_buffer $inst $iterm $best]
  dict set macro_leaves $inst_name $leaf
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

# Level-specific work between the tree and the repair
if {[info exists ::env(OPALEYE_POST_CTS_LEVEL_TCL)]} {
  source $::env(OPALEYE_POST_CTS_LEVEL_TCL)
}

# The top bounds the setup passes: its root gate enables lose the tree's
# insertion delay, and passes on them gain nothing (flow/opaleye_kf/config.mk).
repair_timing_helper {*}[expr {[info exists ::env(OPALEYE_CTS_REPAIR_ARGS)] ? $::env(OPALEYE_CTS_REPAIR_ARGS) : ""}]
# On the top the helper's hold repair made one pass and stopped at -124.4 ps
# with 2,572 buffers, held at a synchronizer's scan input, and the ECO after
# routing needed 4,105 more, whose reroute did not converge (run closure-6).
# A hold-only repair follows, so that the flow places and routes them.
if {[info exists ::env(OPALEYE_CTS_HOLD_MARGIN)]} {
  repair_timing -hold -hold_margin $::env(OPALEYE_CTS_HOLD_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
report_tns
report_worst_slack -max
report_worst_slack -min

# Clock wires at double spacing on M4 and M5
if {[info exists ::env(OPALEYE_CLOCK_NDR_SPACING)]} {
  create_ndr -name clock_spacing -spacing $::env(OPALEYE_CLOCK_NDR_SPACING)
  assign_ndr -ndr clock_spacing -all_clocks
}
