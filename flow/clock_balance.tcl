# Procedures of the top's clock balance, shared by the tree stage
# (post_cts_top.tcl) and the balance on the global routes (clock_rebalance.tcl)

# Lane insertion
# The lanes' registers arrive after their clock pin by the clock tree path of
# the lane's timing view, midway between its least and its greatest.
proc opaleye_lane_insertion {master corner} {
  set key [string toupper $corner]_LIB_FILES
  foreach file $::env($key) {
    if {![string match "${master}*" [file tail $file]]} continue
    set stream [open $file]
    set text [read $stream]
    close $stream
    regexp {time_unit\s*:\s*"1([munp]?s)"} $text -> unit
    set scale [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1.0} $unit]
    set pattern {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
    set found {}
    foreach side {min max} {
      if {[regexp [string map [list SIDE $side] $pattern] $text -> value]} {
        lappend found [expr {$value * $scale}]
      }
    }
    if {[llength $found] != 2} {
      error "clock_balance.tcl: no clock tree path in $file"
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2}]
  }
  error "clock_balance.tcl: no $corner view of $master in $key"
}

# Registers below a clock net, through buffers, inverters and gates. The
# builder leaves some buffers with no output net, as dummy loads.
proc opaleye_registers_below {net} {
  set registers {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers {*}[opaleye_registers_below [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend registers {*}[opaleye_registers_below [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm CLK] eq $iterm} {
      lappend registers [string map {\\ {}} "[$inst getName]/CLK"]
    }
  }
  return $registers
}

# Register latencies of each clock at each corner as the port budgets take
# them, midway between early and late, in ps
proc opaleye_latencies {} {
  set latencies [dict create]
  foreach clock [get_clocks {core_clk ctrl_clk}] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict set latencies $name [get_full_name $pin] [dict map {corner time} $corners {expr {$time * 1e12}}]
    }
  }
  return $latencies
}

proc opaleye_mean {latencies pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    dict for {clock times} $latencies {
      if {[dict exists $times $pin $corner]} {
        set total [expr {$total + [dict get $times $pin $corner]}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "clock_balance.tcl: no latency at $corner for [llength $pins] registers"
  }
  expr {$total / $count}
}

# Subtree roots
# Every unit root (a root gate other than a lane's, or a clock_ungated_root_*)
# drives the group buffers of pre_cts_top.tcl, through any buffers that the
# tree builder put on a long wire. The other root gates are the lanes'. A
# lane gate's net also clocks the scan lockup latches where the chains leave
# the lane, on a subtree of their own that is delayed like a unit, since a
# chain's last latch drives a scan_out port.
proc opaleye_root_driver {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match clock_ungated_root_* [$inst getName]]} {
      return [list $inst $net]
    }
  }
}

proc opaleye_block_below {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [opaleye_block_below [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The subtrees that the balance delays: every unit root with the groups below
# it, and the lanes' root gates with their lanes. Returns the units (name:
# root pin and the net below the root's delay string), the groups (unit: name
# and net of each group) and the lanes (root gate and lane).
proc opaleye_subtrees {block} {
  set units [dict create]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_group_(.+)_(gates|registers)_[0-9]$} [$inst getName] -> unit group]} {
      dict lappend groups $unit [list [$inst getName] [[$inst findITerm Y] getNet]]
      lassign [opaleye_root_driver $inst] driver net
      set pin [expr {[string match clock_ungated_root_* [$driver getName]] ? "[$driver getName]/A" : "[$driver getName]/CLK"}]
      set own [$block findInst clock_unit_$unit]
      if {$own ne "NULL"} {
        set net [[$own findITerm Y] getNet]
      }
      dict set units $unit [list $pin $net]
    }
  }
  set lanes {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(OPALEYE_ROOT_GATES) [$inst getName]] &&
        "[$inst getName]/CLK" ni [lmap {unit entry} $units {lindex $entry 0}]} {
      set lane [opaleye_block_below [[$inst findITerm GCLK] getNet]]
      if {$lane eq ""} {
        error "clock_balance.tcl: root gate [$inst getName] has neither a lane nor groups below it"
      }
      lappend lanes [list $inst $lane]
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]] &&
            [opaleye_block_below [[$load findITerm Y] getNet]] eq ""} {
          set name lockups_[llength $lanes]
          dict set groups $name [list [list $name [[$load findITerm Y] getNet]]]
          dict set units $name [list "[$inst getName]/CLK" [[$load findITerm Y] getNet]]
        }
      }
    }
  }
  list $units $groups $lanes
}

# Target
# The lanes' registers at each corner, midway between early and late as the
# port budgets take every register
proc opaleye_target {lanes} {
  set target [dict create]
  foreach corner {slow fast} {
    set total 0.0
    foreach entry $lanes {
      lassign $entry gate lane
      set pin [get_pins "[$lane getName]/clk"]
      set arrival [expr {([opaleye_arrival $pin $corner min] + [opaleye_arrival $pin $corner max]) / 2}]
      set total [expr {$total + $arrival + [opaleye_lane_insertion [[$lane getMaster] getName] $corner]}]
    }
    dict set target $corner [expr {$total / [llength $lanes]}]
  }
  return $target
}

# One buffer, at the first root that needs any, gives the delay of a stage
# at both corners. The rest is counted from the latencies read at the start,
# so that no count rests on an incremental update of the timer. A subtree
# and the lanes scale differently from FF to SS, so each count is the one
# that comes nearest at both corners together, in the least squares.
# With its sign, where a subtree may also be late, a positive count is buffers
# to add and a negative one buffers to take out.
proc opaleye_signed_stages {short stage} {
  lassign $short slow fast
  lassign $stage slow_stage fast_stage
  expr {round(($slow * $slow_stage + $fast * $fast_stage) / ($slow_stage ** 2 + $fast_stage ** 2))}
}
proc opaleye_stages {short stage} {
  expr {max(0, [opaleye_signed_stages $short $stage])}
}

# Report: the trunk ends, the lanes' registers, and each clock's registers
# with the port registers' greatest distance from their mean, by corner
proc opaleye_balance_report {label lanes units target} {
  set block [ord::get_db_block]
  set latencies [opaleye_latencies]
  set port_registers [opaleye_port_registers $block]
  foreach corner {slow fast} {
    set ends {}
    foreach entry $lanes {
      lappend ends [opaleye_arrival [get_pins "[[lindex $entry 0] getName]/CLK"] $corner]
    }
    dict for {unit entry} $units {
      lappend ends [opaleye_arrival [get_pins [lindex $entry 0]] $corner]
    }
    puts [format "%s: %s, trunk ends %.1f to %.1f ps, lanes' registers at %.1f ps" \
      $label $corner [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] [dict get $target $corner]]
    dict for {clock times} $latencies {
      set values [lmap pin [dict keys $times] {expr {[dict exists $times $pin $corner] ? [dict get $times $pin $corner] : [continue]}}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set port_skew 0.0
      set ports 0
      dict for {name inst} $port_registers {
        set pin [string map {\\ {}} $name/CLK]
        if {[dict exists $times $pin $corner]} {
          set port_skew [expr {max($port_skew, abs([dict get $times $pin $corner] - $mean))}]
          incr ports
        }
      }
      puts [format "%s: %s %s, %d registers %.1f to %.1f ps, mean %.1f ps, %d port registers within %.1f ps of it" \
        $label $corner $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $ports $port_skew]
    }
  }
}
