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

# Root gate enables
# The tree builder balances a root gate's enable register with every other
# register, at about the insertion delay of the gated subtrees, so the enable
# reaches its gate that much late. Each register named in
# OPALEYE_ENABLE_REGISTERS that misses setup on its output moves to an earlier
# net of the ungated tree, by half the difference between the slack of its
# input and that of its output, so both end with the same slack. Only the
# registers that feed nothing but their gate are named, since an earlier
# launch takes hold margin from every path that leaves the register.
proc opaleye_ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match "BUF*" $master] && ![string match "CLKBUF*" $master]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets {*}[opaleye_ungated_nets [$out getNet]]
      }
    }
  }
  return $nets
}

proc opaleye_worst_slack {pins} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[info exists ::env(OPALEYE_ENABLE_REGISTERS)]} {
  set root_net [[$block findBTerm $::env(OPALEYE_ROOT_CLOCK_PORT)] getNet]
  set taps {}
  foreach net [opaleye_ungated_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $driver] arrival_max_rise]
        lappend taps [list $net $arrival [lrange [$iterm getAvgXY] 1 2]]
      }
    }
  }
  set registers [get_cells $::env(OPALEYE_ENABLE_REGISTERS)]
  if {[llength $registers] == 0} {
    error "post_cts.tcl: no register matches $::env(OPALEYE_ENABLE_REGISTERS)"
  }
  foreach cell $registers {
    set name [get_full_name $cell]
    set output_slack [opaleye_worst_slack [get_pins -of_objects $cell -filter "direction==output"]]
    set input_slack [opaleye_worst_slack [get_pins $name/D]]
    set shift [expr {($input_slack - $output_slack) / 2.0}]
    if {$output_slack >= 0 || $shift <= 0} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set target [expr {$arrival - $shift}]
    set clock_iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    lassign [$clock_iterm getAvgXY] ok rx ry
    set best {}
    set best_cost -1
    foreach tap $taps {
      lassign $tap net tap_arrival xy
      lassign $xy x y
      set cost [expr {abs($tap_arrival - $target) + 0.2 * (abs($x - $rx) + abs($y - $ry)) / double($units)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $tap
        set best_cost $cost
      }
    }
    lassign $best net tap_arrival
    $clock_iterm disconnect
    $clock_iterm connect $net
    puts [format "post_cts: %s from %.0f ps to %s at %.0f ps (slack in %.0f, out %.0f)" \
      $name $arrival [$net getName] $tap_arrival $input_slack $output_slack]
  }
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] port_registers.tcl]

proc opaleye_subtree_top {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc opaleye_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Gated subtrees
# The tree builder balances a clock gate's input with the registers, so every
# register behind a gate arrives the gate and its own subtree later than the
# free ones. On the top the registers then fell into two groups, 900 to
# 1,150 ps (the free registers, level with the lanes' own) and 1,250 to
# 1,450 ps (behind the gates of the input ports, the return and the stub
# store), and hold repair at the input ports stopped at -463 ps after 6,369
# buffers (top-route-3, first tree). Where OPALEYE_GATE_WINDOW is set, each
# gate whose registers, its nested gates' included, lie on average further
# than that share of the period from the mean of all registers moves its clock
# input to the net of its own parent subtree whose driver comes nearest the
# arrival that would put them on the mean, a few gates to a net. Gates nearer
# the root go first, and three passes follow the mean as it moves. The lanes'
# gates stay, since the builder balanced them against the lanes' own trees,
# and so do the control clock's gates, whose registers have a mean of their
# own.
proc opaleye_is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc opaleye_gate_registers {net} {
  set registers {}
  foreach tree_net [opaleye_ungated_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[opaleye_is_gate $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers {*}[opaleye_gate_registers [[$inst findITerm GCLK] getNet]]
        }
      } elseif {[$inst findITerm CLK] eq $iterm} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Whether a subtree clocks a hardened block, whose own tree the builder has
# balanced against the registers from the block's timing view. The memories,
# hung on leaf nets above, are not counted.
proc opaleye_clocks_block {net memories} {
  foreach tree_net [opaleye_ungated_nets $net] {
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![[$inst getMaster] isBlock]} continue
      if {![dict exists $memories [$inst getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc opaleye_gate_depth {inst} {
  set depth 0
  set net [opaleye_subtree_top [[$inst findITerm CLK] getNet]]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![opaleye_is_gate $driver]} {
      return $depth
    }
    incr depth
    set net [opaleye_subtree_top [[$driver findITerm CLK] getNet]]
  }
}

if {[info exists ::env(OPALEYE_GATE_WINDOW)]} {
  set period [get_property [get_clocks core_clk] period]
  set window [expr {$::env(OPALEYE_GATE_WINDOW) * $period}]
  set by_depth [dict create]
  foreach inst [$block getInsts] {
    if {![opaleye_is_gate $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set top_pin [opaleye_driver_pin [opaleye_subtree_top $clock_net]]
    if {[info exists ::env(OPALEYE_PORT_REGISTER_SKIP)] && [string match $::env(OPALEYE_PORT_REGISTER_SKIP) $top_pin]} continue
    if {[info exists ::env(OPALEYE_PORT_REGISTER_SKIP)] && [string match $::env(OPALEYE_PORT_REGISTER_SKIP) "[$inst getName]/GCLK"]} continue
    if {[opaleye_clocks_block [[$inst findITerm GCLK] getNet] $macro_leaves]} continue
    dict lappend by_depth [opaleye_gate_depth $inst] $inst
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    # Sign-off takes each register's arrival midway between its early and
    # late one; the late arrivals read here are 5% over that.
    set mean [expr {[mean_clock_arrival core_clk slow] * 1.05}]
    set taken [dict create]
    set moved 0
    set outside 0
    foreach depth [lsort -integer [dict keys $by_depth]] {
      foreach inst [dict get $by_depth $depth] {
        set registers [opaleye_gate_registers [[$inst findITerm GCLK] getNet]]
        if {![llength $registers]} continue
        set total 0.0
        foreach register $registers {
          set total [expr {$total + [opaleye_clock_arrival $register]}]
        }
        set shift [expr {$total / [llength $registers] - $mean}]
        if {abs($shift) <= $window} continue
        incr outside
        set clock_iterm [$inst findITerm CLK]
        set net [$clock_iterm getNet]
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        set own [opaleye_driver_pin $net]
        set last [expr {$own eq "" ? 0.0 : $arrival - [get_property [get_pins $own] arrival_max_rise]}]
        set target [expr {$arrival - $shift}]
        lassign [$clock_iterm getAvgXY] ok gx gy
        set best ""
        set best_cost [expr {abs($shift)}]
        foreach candidate [opaleye_ungated_nets [opaleye_subtree_top $net]] {
          if {$candidate eq $net} continue
          if {[dict exists $taken [$candidate getName]] && [dict get $taken [$candidate getName]] >= 6} continue
          set pin [opaleye_driver_pin $candidate]
          if {$pin eq ""} continue
          lassign [opaleye_net_driver_xy $candidate] x y
          set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($units)}]
          set estimate [expr {[get_property [get_pins $pin] arrival_max_rise] + $last + 0.1 * $distance}]
          set cost [expr {abs($estimate - $target) + 0.2 * $distance}]
          if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
          }
        }
        if {$best eq ""} continue
        $clock_iterm disconnect
        $clock_iterm connect $best
        dict incr taken [$best getName]
        incr moved
        puts [format "post_cts: gate %s, %d registers %.0f ps off the mean, from %.0f ps to %s" \
          [$inst getName] [llength $registers] $shift $arrival [$best getName]]
      }
      estimate_parasitics -placement
    }
    puts [format "post_cts: gate pass %d, mean arrival %.1f ps, %d gates outside %.1f ps, %d moved" \
      $pass $mean $outside $window $moved]
  }
}

# Port registers
# The port budgets count from the mean clock arrival of all registers, and
# the tree builder leaves the registers on port paths wherever their branch
# ends: the top's input registers sat 140 ps after the mean, which hold repair
# answered with 1,877 buffers and sign-off still read -293 ps (run
# top-route-2). Where OPALEYE_PORT_REGISTER_WINDOW is set, each port register
# further from the mean than that share of the period moves to the net of its
# own subtree (below the same gate) whose driver, with the register's own last
# stage added, comes nearest the mean, a few registers to a net. Subtrees of
# another clock (OPALEYE_PORT_REGISTER_SKIP, the control clock's gate) have a
# mean of their own and are left as built.

if {[info exists ::env(OPALEYE_PORT_REGISTER_WINDOW)]} {
  set period [get_property [get_clocks core_clk] period]
  set window [expr {$::env(OPALEYE_PORT_REGISTER_WINDOW) * $period}]
  # Sign-off takes each register's arrival midway between its early and late
  # one; the late arrivals read here are 5% over that.
  set mean [expr {[mean_clock_arrival core_clk slow] * 1.05}]
  set port_registers [opaleye_port_registers $block]
  set taken [dict create]
  set moved 0
  set left 0
  dict for {name inst} $port_registers {
    set arrival [opaleye_clock_arrival $inst]
    if {abs($arrival - $mean) <= $window} continue
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    set own [opaleye_driver_pin $net]
    set top_pin [opaleye_driver_pin [opaleye_subtree_top $net]]
    if {[info exists ::env(OPALEYE_PORT_REGISTER_SKIP)] && [string match $::env(OPALEYE_PORT_REGISTER_SKIP) $top_pin]} {
      continue
    }
    if {$own eq ""} {
      incr left
      continue
    }
    set last [expr {$arrival - [get_property [get_pins $own] arrival_max_rise]}]
    lassign [$clock_iterm getAvgXY] ok rx ry
    set best ""
    set best_cost [expr {abs($arrival - $mean)}]
    foreach candidate [opaleye_ungated_nets [opaleye_subtree_top $net]] {
      if {$candidate eq $net || ([dict exists $taken [$candidate getName]] && [dict get $taken [$candidate getName]] >= 4)} continue
      set pin [opaleye_driver_pin $candidate]
      if {$pin eq ""} continue
      lassign [opaleye_net_driver_xy $candidate] x y
      set distance [expr {(abs($x - $rx) + abs($y - $ry)) / double($units)}]
      set estimate [expr {[get_property [get_pins $pin] arrival_max_rise] + $last + 0.1 * $distance}]
      set cost [expr {abs($estimate - $mean) + 0.2 * $distance}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      incr left
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    dict incr taken [$best getName]
    incr moved
  }
  estimate_parasitics -placement
  set after 0
  dict for {name inst} $port_registers {
    if {abs([opaleye_clock_arrival $inst] - $mean) > $window} {
      incr after
    }
  }
  puts [format "post_cts: %d port registers, mean arrival %.1f ps, %d moved, %d without a better net, %d still outside %.1f ps" \
    [dict size $port_registers] $mean $moved $left $after $window]
}

# The top bounds the setup passes: its root gate enables lose the tree's
# insertion delay, and passes on them gain nothing (flow/opaleye_kf/config.mk).
repair_timing_helper {*}[expr {[info exists ::env(OPALEYE_CTS_REPAIR_ARGS)] ? $::env(OPALEYE_CTS_REPAIR_ARGS) : ""}]
detailed_placement
check_placement -verbose
report_tns
report_worst_slack -max
report_worst_slack -min
