# The top's clock balanced again on the global routes
#
# The tree stage (post_cts_top.tcl) delays each of the top's subtrees to the
# lanes' insertion by a string of buffers at its root, counted on placement
# estimates of the wires. The global router does not always take a clock net
# the way the estimate does: in the second top build of run closure-9 it took
# the return unit's chain across the east arm's stub banks around them, over
# the south-east lane, at 18 to 21 fF a net where the tree stage had
# estimated 5, and the output registers arrived 92.7 ps after the clock's
# mean at global route (120 of 497 port registers beyond the port-skew
# limit) where the tree stage had balanced them. So the top's global-route
# stage, right after its first global route (pre_global_route_top.tcl), times
# the clock on the global routes' parasitics, compares each unit root's
# registers with the lanes' registers as the tree stage does (midway between
# early and late, at SS and FF, counted in the least squares), and moves the
# unit's delay string by whole buffers: out of the string where the unit is
# late, at most as many as it has, and into it where the unit is early. The
# nets that change are routed again incrementally. The lanes' own delay is
# their view's and is not moved; the gates' strings within a unit are not
# moved either.

source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

proc opaleye_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The input pin of the driver of a unit's net, where its delay string ends,
# and the string's buffers from that pin back toward the trunk
proc opaleye_string_pin {net} {
  set driver [opaleye_net_driver $net]
  $driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
}
proc opaleye_root_string {unit net} {
  set string {}
  set pin [opaleye_string_pin $net]
  while 1 {
    set driver [opaleye_net_driver [$pin getNet]]
    if {$driver eq "NULL" || ![regexp "^clock_delay_[string map {\[ \\\[ \] \\\]} $unit]_g?\[0-9\]+\$" [$driver getName]]} {
      return $string
    }
    lappend string $driver
    set pin [$driver findITerm A]
  }
}

# The tree stage marks the clock buffers do-not-touch, which also guards
# their pins' connections, so a change clears the mark on the instances whose
# pins it moves and sets it again after.
proc opaleye_reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# One buffer of a string taken out: its loads move to its input net.
proc opaleye_string_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm eq [$inst findITerm Y]} continue
    opaleye_reconnect $iterm $input
  }
  $inst setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers put into a string, ahead of the pin where it ends
proc opaleye_string_add {unit pin count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(OPALEYE_ROOT_DELAY_BUFFER)]
  lassign [$pin getAvgXY] ok x y
  set input [$pin getNet]
  for {set i 1} {$i <= $count} {incr i} {
    set name clock_delay_${unit}_g[incr ::opaleye_rebalance_count]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::opaleye_rebalance_added $inst
    set input $net
  }
  opaleye_reconnect $pin $input
}

# How far each unit's registers fall short of the lanes' registers, at SS
# and FF, in ps
proc opaleye_unit_shorts {units target latencies} {
  set shorts [dict create]
  dict for {unit entry} $units {
    set registers [opaleye_registers_below [lindex $entry 1]]
    if {![llength $registers]} continue
    dict set shorts $unit [lmap corner {slow fast} {
      expr {[dict get $target $corner] - [opaleye_mean $latencies $registers $corner]}
    }]
  }
  return $shorts
}

proc opaleye_clock_rebalance {} {
  set block [ord::get_db_block]
  if {![namespace exists ::clock_arrival]} {
    source /opt/signoff/sdc.tcl
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  lassign [opaleye_subtrees $block] units groups lanes
  # A lane gate's net fed its scan lockup latches through a buffer of their
  # own, and the tree stage put the lockups' string ahead of that buffer, so
  # the gate's load is now the string's first buffer. The lockups' net is
  # the one below the string; without this step the lockups of the first
  # build of this step stood 75.4 ps after the clock's mean at SS (fall
  # edge) with their string counted as none.
  dict for {unit entry} $units {
    lassign $entry pin net
    while {[string match clock_delay_* [[opaleye_net_driver $net] getName]]} {
      set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
      set net [[$load findITerm Y] getNet]
    }
    dict set units $unit [list $pin $net]
  }
  set latencies [opaleye_latencies]
  set target [opaleye_target $lanes]
  opaleye_balance_report "clock_rebalance before" $lanes $units $target

  # The delay of one string buffer at each corner: the median over the
  # strings' buffers that drive another of their string
  set delays {slow {} fast {}}
  foreach inst [$block getInsts] {
    if {![string match clock_delay_* [$inst getName]]} continue
    set next [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$next eq "" || ![string match clock_delay_* [$next getName]]} continue
    foreach corner {slow fast} {
      dict lappend delays $corner [expr {[opaleye_arrival [get_pins "[$inst getName]/Y"] $corner] -
        [opaleye_arrival [get_pins "[$inst getName]/A"] $corner]}]
    }
  }
  if {![llength [dict get $delays slow]]} {
    error "clock_rebalance.tcl: no delay string buffer to measure a stage on"
  }
  set stage [lmap corner {slow fast} {
    set sorted [lsort -real [dict get $delays $corner]]
    lindex $sorted [expr {[llength $sorted] / 2}]
  }]
  puts [format "clock_rebalance: one %s adds %.1f ps at SS and %.1f ps at FF (median of %d)" \
    $::env(OPALEYE_ROOT_DELAY_BUFFER) {*}$stage [llength [dict get $delays slow]]]

  set changes {}
  dict for {unit short} [opaleye_unit_shorts $units $target $latencies] {
    set net [lindex [dict get $units $unit] 1]
    set registers [opaleye_registers_below $net]
    set string [opaleye_root_string $unit $net]
    set count [expr {max(-[llength $string], [opaleye_signed_stages $short $stage])}]
    puts [format "clock_rebalance: %s, %d registers, %+.1f ps short at SS and %+.1f ps at FF, string of %d, %+d buffers" \
      $unit [llength $registers] {*}$short [llength $string] $count]
    if {$count} {
      lappend changes [list $unit $net $count $string]
    }
  }
  if {![llength $changes]} {
    puts "clock_rebalance: no string changed"
    return
  }
  set ::opaleye_rebalance_count 0
  set ::opaleye_rebalance_added {}
  set removed 0
  opaleye_global_route -start_incremental
  foreach change $changes {
    lassign $change unit net count string
    if {$count < 0} {
      foreach inst [lrange $string 0 [expr {-$count - 1}]] {
        opaleye_string_remove $inst
        incr removed
      }
    } else {
      opaleye_string_add $unit [opaleye_string_pin $net] $count
    }
  }
  # Supplies first, since global_connect skips do-not-touch instances. The
  # connections leave the supply nets' parasitics marked stale, which an
  # estimate on the global routes does not clear (these nets have none), and
  # the repair after this stage stopped on it (EST-0104); an estimate on
  # placement clears them, as at the tree stage.
  global_connect
  estimate_parasitics -placement
  foreach inst $::opaleye_rebalance_added {
    $inst setDoNotTouch 1
  }
  detailed_placement
  opaleye_global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_rebalance.rpt
  puts "clock_rebalance: $removed buffers taken out of strings, $::opaleye_rebalance_count put in"

  # The port budgets count from the mean arrival, which the strings moved.
  read_sdc $::env(OPALEYE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  opaleye_balance_report "clock_rebalance after" $lanes $units $target
  dict for {unit short} [opaleye_unit_shorts $units $target [opaleye_latencies]] {
    puts [format "clock_rebalance after: %s, %+.1f ps short at SS and %+.1f ps at FF" $unit {*}$short]
  }
}

opaleye_clock_rebalance
