# After the top's clock tree: the top's subtrees delayed to the lanes' insertion

set block [ord::get_db_block]
source [file join [file dirname [info script]] port_registers.tcl]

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
      error "post_cts_top.tcl: no clock tree path in $file"
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2}]
  }
  error "post_cts_top.tcl: no $corner view of $master in $key"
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
    error "post_cts_top.tcl: no latency at $corner for [llength $pins] registers"
  }
  expr {$total / $count}
}

# Subtree roots
# Every unit root (a root gate other than a lane's, or clock_ungated_root)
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
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst getName] eq "clock_ungated_root"} {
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

set units [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_group_(.+)_(gates|registers)_[0-9]$} [$inst getName] -> unit group]} {
    dict lappend groups $unit [list [$inst getName] [[$inst findITerm Y] getNet]]
    lassign [opaleye_root_driver $inst] driver net
    set pin [expr {[$driver getName] eq "clock_ungated_root" ? "[$driver getName]/A" : "[$driver getName]/CLK"}]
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
      error "post_cts_top.tcl: root gate [$inst getName] has neither a lane nor groups below it"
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

# Target
# The lanes' registers at each corner, midway between early and late as the
# port budgets take every register
set latencies [opaleye_latencies]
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

# Root delays
# A string of buffers at a root delays its whole subtree. Within each unit
# the groups are first brought to the latest of them, each at its own root,
# and then the unit to the lanes at the unit's root, so that the delay that
# all groups share is built once. The strings run from the root's driver
# toward its loads.
proc opaleye_root_delay {name net count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(OPALEYE_ROOT_DELAY_BUFFER)]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] ok x0 y0
  set xs 0.0
  set ys 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr loads
  }
  # Each new buffer goes between the driver and the one made before it, so
  # the first one sits nearest the loads.
  set output $net
  for {set i $count} {$i >= 1} {incr i -1} {
    set share [expr {double($i) / ($count + 1)}]
    set buffer_name clock_delay_${name}_[incr ::opaleye_delay_count]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set input [odb::dbNet_create $block ${buffer_name}_clock]
    $input setSigType CLOCK
    $driver disconnect
    $driver connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set output $input
    $buffer setLocation [expr {round($x0 + $share * ($xs / $loads - $x0))}] [expr {round($y0 + $share * ($ys / $loads - $y0))}]
    $buffer setPlacementStatus PLACED
  }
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
set means [dict create]
dict for {unit members} $groups {
  dict set means $unit [opaleye_group_means $latencies $members]
}

# One buffer, at the first root that needs any, gives the delay of a stage
# at both corners. The rest is counted from the latencies read at the start,
# so that no count rests on an incremental update of the timer. A subtree
# and the lanes scale differently from FF to SS, so each count is the one
# that comes nearest at both corners together, in the least squares.
proc opaleye_stages {short stage} {
  lassign $short slow fast
  lassign $stage slow_stage fast_stage
  expr {max(0, round(($slow * $slow_stage + $fast * $fast_stage) / ($slow_stage ** 2 + $fast_stage ** 2)))}
}

set stage {}
dict for {unit unit_means} $means {
  set latest_slow [tcl::mathfunc::max {*}[lmap {name mean} $unit_means {lindex $mean 0}]]
  set latest_fast [tcl::mathfunc::max {*}[lmap {name mean} $unit_means {lindex $mean 1}]]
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
set latencies [opaleye_latencies]
puts "post_cts_top: $::opaleye_delay_count buffers at subtree roots"

# Report
set port_registers [opaleye_port_registers $block]
foreach corner {slow fast} {
  set ends {}
  foreach entry $lanes {
    lappend ends [opaleye_arrival [get_pins "[[lindex $entry 0] getName]/CLK"] $corner]
  }
  dict for {unit entry} $units {
    lappend ends [opaleye_arrival [get_pins [lindex $entry 0]] $corner]
  }
  puts [format "post_cts_top: %s, trunk ends %.1f to %.1f ps, lanes' registers at %.1f ps" \
    $corner [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] [dict get $target $corner]]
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
    puts [format "post_cts_top: %s %s, %d registers %.1f to %.1f ps, mean %.1f ps, %d port registers within %.1f ps of it" \
      $corner $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $ports $port_skew]
  }
}

