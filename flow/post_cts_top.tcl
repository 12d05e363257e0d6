# After the top's clock tree: the top's subtrees delayed to the lanes' insertion

set block [ord::get_db_block]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
lassign [opaleye_subtrees $block] units groups lanes
set latencies [opaleye_latencies]
set target [opaleye_target $lanes]

# Root delays
# A string of buffers at a root delays its whole subtree. Within each unit
# the groups are first brought to the latest of them, each at its own root,
# and then the unit to the lanes at the unit's root, so that the delay that
# all groups share is built once. The string goes in ahead of the root's
# driver, at its input, so that the driver still drives the subtree and every
# buffer of the string drives only the next one. Strings that ran from the
# driver toward the loads took part of the wire, and one buffer measured at
# one root added 53.3 ps at SS where others added about 40, so that every
# other root came out short (trial E of run closure-4).
proc opaleye_root_delay {name net count} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  opaleye_pin_delay $input $count $name
}

proc opaleye_group_means {latencies groups} {
  set means [dict create]
  foreach group $groups {
    lassign $group name net
    set registers [opaleye_registers_below $net]
    if {[llength $registers]} {
      dict set means $name [list [opaleye_mean $latencies $registers slow] [opaleye_mean $latencies $registers fast]]
    }
  }
  return $means
}

set ::opaleye_delay_count 0

# Gates within their groups
# The builder gives each gate's net a tree of its own and balances none of
# them against another: the gates of one group arrived up to 197 ps apart at
# FF, and 841 paths inside the candidate path missed hold by up to 131 ps
# (trial A of run closure-4). Each gate right below a group buffer is
# therefore delayed at its clock pin to the latest gate of its group, or to
# the lanes' registers where these come first, by a string of root delay
# buffers: as many as come nearest at both corners, counted with the delay of
# one buffer measured at the first gate that needs any.
proc opaleye_gate_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_group_* [$driver getName]]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# A string of delay buffers ahead of a pin, beside it. The buffers are made
# by opaleye_add_buffer of pre_cts_top.tcl, which the tree stage sourced in
# this session before the builder ran.
proc opaleye_pin_delay {iterm count {name gate}} {
  set master [[ord::get_db] findMaster $::env(OPALEYE_ROOT_DELAY_BUFFER)]
  lassign [$iterm getAvgXY] ok x y
  set input [$iterm getNet]
  for {set i 1} {$i <= $count} {incr i} {
    set input [opaleye_add_buffer $master clock_delay_${name}_[incr ::opaleye_delay_count] [list $x $y] $input]
  }
  $iterm disconnect
  $iterm connect $input
}
set gate_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set group [opaleye_gate_group $inst]
  if {$group eq ""} continue
  set registers [opaleye_registers_below [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  dict lappend gate_groups $group [list $inst [opaleye_mean $latencies $registers slow] \
    [opaleye_mean $latencies $registers fast] $registers]
}
set stage {}
set gate_delays 0
dict for {group gates} $gate_groups {
  set goal_slow [expr {min([dict get $target slow], [tcl::mathfunc::max {*}[lmap gate $gates {lindex $gate 1}]])}]
  set goal_fast [expr {min([dict get $target fast], [tcl::mathfunc::max {*}[lmap gate $gates {lindex $gate 2}]])}]
  foreach gate $gates {
    lassign $gate inst slow fast registers
    set short [list [expr {$goal_slow - $slow}] [expr {$goal_fast - $fast}]]
    if {$stage eq {} && [lindex $short 0] > 0 && [lindex $short 1] > 0} {
      opaleye_pin_delay [$inst findITerm CLK] 1
      incr gate_delays
      estimate_parasitics -placement
      set after_latencies [opaleye_latencies]
      set stage [list [expr {[opaleye_mean $after_latencies $registers slow] - $slow}] \
        [expr {[opaleye_mean $after_latencies $registers fast] - $fast}]]
      set short [list [expr {[lindex $short 0] - [lindex $stage 0]}] [expr {[lindex $short 1] - [lindex $stage 1]}]]
      puts [format "post_cts_top: one %s at a gate adds %.1f ps at SS and %.1f ps at FF" \
        $::env(OPALEYE_ROOT_DELAY_BUFFER) {*}$stage]
    }
    set count [expr {$stage eq {} ? 0 : [opaleye_stages $short $stage]}]
    if {$count} {
      opaleye_pin_delay [$inst findITerm CLK] $count
      incr gate_delays $count
    }
  }
  puts [format "post_cts_top: %s, %d gates brought to %.1f ps at SS and %.1f ps at FF" \
    $group [llength $gates] $goal_slow $goal_fast]
}
puts "post_cts_top: $gate_delays buffers at gates"
estimate_parasitics -placement
set latencies [opaleye_latencies]

set means [dict create]
dict for {unit members} $groups {
  dict set means $unit [opaleye_group_means $latencies $members]
}


set stage {}
dict for {unit unit_means} $means {
  # A group later than the lanes' registers is not followed by the others.
  set latest_slow [expr {min([dict get $target slow], [tcl::mathfunc::max {*}[lmap {name mean} $unit_means {lindex $mean 0}]])}]
  set latest_fast [expr {min([dict get $target fast], [tcl::mathfunc::max {*}[lmap {name mean} $unit_means {lindex $mean 1}]])}]
  set nets [dict create {*}[concat {*}[dict get $groups $unit]]]
  set shorts [dict map {name mean} $unit_means {
    list [expr {$latest_slow - [lindex $mean 0]}] [expr {$latest_fast - [lindex $mean 1]}]
  }]
  dict set shorts $unit [list [expr {[dict get $target slow] - $latest_slow}] [expr {[dict get $target fast] - $latest_fast}]]
  dict set nets $unit [lindex [dict get $units $unit] 1]
  dict for {name short} $shorts {
    if {$stage eq {} && [lindex $short 0] > 0} {
      set registers [opaleye_registers_below [dict get $nets $name]]
      set before [list [opaleye_mean $latencies $registers slow] [opaleye_mean $latencies $registers fast]]
      opaleye_root_delay $unit [dict get $nets $name] 1
      estimate_parasitics -placement
      set after_latencies [opaleye_latencies]
      set stage [list [expr {[opaleye_mean $after_latencies $registers slow] - [lindex $before 0]}] \
        [expr {[opaleye_mean $after_latencies $registers fast] - [lindex $before 1]}]]
      set short [list [expr {[lindex $short 0] - [lindex $stage 0]}] [expr {[lindex $short 1] - [lindex $stage 1]}]]
      puts [format "post_cts_top: one %s adds %.1f ps at SS and %.1f ps at FF" \
        $::env(OPALEYE_ROOT_DELAY_BUFFER) {*}$stage]
    }
    set count [expr {$stage eq {} ? 0 : [opaleye_stages $short $stage]}]
    if {$count} {
      opaleye_root_delay $unit [dict get $nets $name] $count
    }
    puts [format "post_cts_top: %s %.1f ps short at SS and %.1f ps at FF, %d buffers" $name {*}$short $count]
  }
}

# Supplies of the cells added since the floorplan
# The tree builder's buffers and this script's and pre_cts_top.tcl's trunk and
# delay buffers were left off the supply nets: the sign-off grid check of the
# trial top of run closure-2 found 1,463 clock buffers with floating supply
# pins. The rules of the floorplan's grid script connect them here, ahead of
# the do-not-touch marks below, which global_connect skips. The connections
# leave the estimated parasitics out of step (EST-0104 in the repair that
# follows), so they are estimated again.
global_connect
estimate_parasitics -placement

# The clock buffers are kept as they are from here on. Setup repair swapped
# 367 cells to faster flavours, clock buffers among them, and took the top's
# registers 170 ps earlier than the lanes.
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "post_cts_top: $kept clock buffers kept from repair"

# The port budgets count from the mean arrival, which the delays have moved.
read_sdc $::env(OPALEYE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post_cts_top: $::opaleye_delay_count buffers at subtree roots"

# Report
opaleye_balance_report post_cts_top $lanes $units $target
