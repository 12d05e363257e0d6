# Clock trunk of the top, built ahead of the tree builder

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set segment [expr {round($::env(OPALEYE_TRUNK_SEGMENT) * $units)}]
set trunk_master [[ord::get_db] findMaster $::env(OPALEYE_TRUNK_BUFFER)]
set root_master [[ord::get_db] findMaster $::env(OPALEYE_TRUNK_ROOT_BUFFER)]

source [file join [file dirname [info script]] port_registers.tcl]

# Clock gates of the top
# Each gate drives its subtree's root over a wire of tens of microns. An ICGx1
# of the return unit took 161.5 ps at FF there, and its registers were clocked
# 190 ps after the lane whose outputs they capture (run closure-2), so every
# gate at the top takes the stronger cell before the tree is built.
set gate_master [[ord::get_db] findMaster $::env(OPALEYE_TOP_GATE_CELL)]
set resized 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "pre_cts_top: $resized clock gates resized to [$gate_master getName]"

# Lanes and junction
# The memories' clock pins are off the tree by now (pre_cts.tcl), so the
# blocks with a connected clock pin are the lanes. The junction is the middle
# of the cross between their inner edges.
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 4} {
  error "pre_cts_top.tcl: expected four lanes on the clock, found [llength $lanes]"
}
proc opaleye_center {inst axis} {
  set box [$inst getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}
set by_x [lsort -command {apply {{a b} {expr {[opaleye_center $a x] - [opaleye_center $b x]}}}} $lanes]
set by_y [lsort -command {apply {{a b} {expr {[opaleye_center $a y] - [opaleye_center $b y]}}}} $lanes]
set west_edge [tcl::mathfunc::max {*}[lmap inst [lrange $by_x 0 1] {[$inst getBBox] xMax}]]
set east_edge [tcl::mathfunc::min {*}[lmap inst [lrange $by_x 2 3] {[$inst getBBox] xMin}]]
set south_edge [tcl::mathfunc::max {*}[lmap inst [lrange $by_y 0 1] {[$inst getBBox] yMax}]]
set north_edge [tcl::mathfunc::min {*}[lmap inst [lrange $by_y 2 3] {[$inst getBBox] yMin}]]
set junction [list [expr {($west_edge + $east_edge) / 2}] [expr {($south_edge + $north_edge) / 2}]]

# Nearest point on a placement row, so that no trunk cell lands in a macro
# or its halo. The flow sources this file inside a procedure, so the rows
# are kept in a global.
set ::opaleye_row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::opaleye_row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc opaleye_on_row {point} {
  lassign $point x y
  set best {}
  set best_distance -1
  foreach box $::opaleye_row_boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + 500), $x1 - 1500)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Point at a given length along a path of corner points
proc opaleye_along {path length} {
  set from [lindex $path 0]
  foreach to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $step && $step > 0} {
      set share [expr {double($length) / $step}]
      return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set length [expr {$length - $step}]
    set from $to
  }
  return $from
}

proc opaleye_length {path} {
  set total 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $total
}

proc opaleye_add_buffer {master name point input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign [opaleye_on_row $point] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Feed from the clock port to the root
# The feed leaves the port at right angles to its edge, with its first
# buffer at the port, so that the outside driver sees one pin.
set port [$block findBTerm $::env(OPALEYE_ROOT_CLOCK_PORT)]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set die [$block getDieArea]
if {[lindex $port_point 1] <= [$die yMin] || [lindex $port_point 1] >= [$die yMax]} {
  set feed_path [list $port_point [list [lindex $port_point 0] [lindex $junction 1]] $junction]
} else {
  set feed_path [list $port_point [list [lindex $junction 0] [lindex $port_point 1]] $junction]
}
set feed_length [opaleye_length $feed_path]
set feed_count [expr {max(1, int(ceil(double($feed_length) / $segment)))}]
set net [opaleye_add_buffer $trunk_master clock_feed_0 $port_point $port_net]
for {set i 1} {$i < $feed_count} {incr i} {
  set net [opaleye_add_buffer $trunk_master clock_feed_$i \
    [opaleye_along $feed_path [expr {$i * $feed_length / $feed_count}]] $net]
}
set root_net [opaleye_add_buffer $root_master clock_root $junction $net]

# Root gates and their enable registers
# Each enable register is the register that drives its gate's enable pin,
# through buffers and inverters only (the scan flops have only QN). The
# control clock's gate has logic there, and its divider also drives the
# ctrl_phase port, so it stays on the balanced tree.
proc opaleye_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc opaleye_enable_register {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver [opaleye_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[$driver findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
      return $driver
    } else {
      return NULL
    }
  }
  return NULL
}

set root_gates {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(OPALEYE_ROOT_GATES) [$inst getName]]} {
    lappend root_gates $inst
  }
}

# Branch ends
# A lane gate sits beside its lane's clock pin, on the nearest row outside
# the lane. The unit gates and the root buffer of the ungated registers sit
# at the same trunk length from the junction, up or down the spine toward the
# middle of their loads. The way back to their loads belongs to their
# subtrees, whose insertion has to reach the lanes' own anyway.
proc opaleye_lane_of {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc opaleye_load_middle {net} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {round($xs / $count)}] [expr {round($ys / $count)}]
}

set offset [expr {2 * $units}]
set branches {}
set unit_gates {}
foreach gate $root_gates {
  set lane [opaleye_lane_of $gate]
  if {$lane eq "NULL"} {
    lappend unit_gates $gate
    continue
  }
  lassign [[$lane findITerm clk] getAvgXY] ok px py
  set box [$lane getBBox]
  set sides [list \
    [list [expr {$px - [$box xMin]}] [expr {-$offset}] 0] \
    [list [expr {[$box xMax] - $px}] $offset 0] \
    [list [expr {$py - [$box yMin]}] 0 [expr {-$offset}]] \
    [list [expr {[$box yMax] - $py}] 0 $offset]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] gap dx dy
  set end [opaleye_on_row [list [expr {$px + $dx}] [expr {$py + $dy}]]]
  if {abs([lindex $end 1] - [lindex $junction 1]) >= abs([lindex $end 0] - [lindex $junction 0])} {
    set path [list $junction [list [lindex $junction 0] [lindex $end 1]] $end]
  } else {
    set path [list $junction [list [lindex $end 0] [lindex $junction 1]] $end]
  }
  lappend branches [list $gate $path]
}
set trunk_length [tcl::mathfunc::max {*}[lmap branch $branches {opaleye_length [lindex $branch 1]}]]

set ungated_middle [opaleye_load_middle $port_net]
set ends [lmap gate $unit_gates {list $gate [opaleye_load_middle [[$gate findITerm GCLK] getNet]]}]
lappend ends [list ungated $ungated_middle]
foreach end $ends {
  lassign $end gate middle
  set direction [expr {[lindex $middle 1] < [lindex $junction 1] ? -1 : 1}]
  set point [opaleye_on_row [list [lindex $junction 0] [expr {[lindex $junction 1] + $direction * $trunk_length}]]]
  lappend branches [list $gate [list $junction [list [lindex $junction 0] [lindex $point 1]] $point]]
}

# Branches
# Every branch has the same number of equal buffers at equal spacing. Its
# first buffer sits at the root, so that the root drives a star of short
# wires rather than one Steiner tree shared by the branches.
set stages [expr {max(1, int(ceil(double($trunk_length) / $segment)))}]
set tap_nets {}
set index 0
set enable_registers {}
if {$::env(OPALEYE_TRUNK_ENABLE_REGISTERS)} {
  set enable_registers [lmap gate $root_gates {expr {[opaleye_enable_register $gate] ne "NULL" ? [opaleye_enable_register $gate] : [continue]}}]
}
set ungated_loads [lmap iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  expr {[$iterm isInputSignal] && $inst ni $root_gates && $inst ni $enable_registers && [$inst getName] ne "clock_feed_0" ? $iterm : [continue]}
}]
set unit_nets {}
set trunk_ends {}
foreach branch $branches {
  lassign $branch gate path
  set length [opaleye_length $path]
  set net [opaleye_add_buffer $trunk_master clock_branch_${index}_0 $junction $root_net]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [opaleye_add_buffer $trunk_master clock_branch_${index}_$stage \
      [opaleye_along $path [expr {$stage * $length / $stages}]] $net]
  }
  lassign [lindex $path end] x y
  if {$gate eq "ungated"} {
    # Root of the ungated registers and of the gates below them
    set inst [odb::dbInst_create $block $trunk_master clock_ungated_root]
    set tap [odb::dbNet_create $block clock_ungated]
    $tap setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $tap
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm $ungated_loads {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend unit_nets [list ungated $inst $tap]
    lappend trunk_ends $inst
    puts [format "pre_cts_top: branch %d to the ungated root, %d loads, at (%.1f, %.1f)" \
      $index [llength $ungated_loads] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  } else {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set register [opaleye_enable_register $gate]
    set moved ""
    if {$register in $enable_registers} {
      set register_clock [$register findITerm CLK]
      $register_clock disconnect
      $register_clock connect $net
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      set moved ", enable register [$register getName]"
    }
    if {[opaleye_lane_of $gate] eq "NULL"} {
      lappend unit_nets [list [file tail [file dirname [$gate getName]]] $gate [[$gate findITerm GCLK] getNet]]
    } else {
      lappend tap_nets [[$gate findITerm GCLK] getNet]
    }
    lappend trunk_ends $gate
    puts [format "pre_cts_top: branch %d to %s at (%.1f, %.1f)%s" \
      $index [$gate getName] [expr {$x / double($units)}] [expr {$y / double($units)}] $moved]
  }
  incr index
}
puts [format "pre_cts_top: junction (%.1f, %.1f), feed %d buffers over %.1f um, %d branches of %d buffers over %.1f um" \
  [expr {[lindex $junction 0] / double($units)}] [expr {[lindex $junction 1] / double($units)}] \
  $feed_count [expr {$feed_length / double($units)}] [llength $branches] [expr {$stages + 1}] \
  [expr {$trunk_length / double($units)}]]

# Groups below each unit root
# The builder gives every listed net a tree of its own and balances none of
# them against another, and a gate above 1,500 registers adds levels that a
# gate above 8 does not. The gates of each unit are therefore grouped by the
# number of registers behind them (up to 16, 64, 256, 1,024 and more), and
# the unit's own registers form one more group in each quarter of the die.
# Each group hangs on a buffer of its own beside the unit's root, where
# post_cts_top.tcl adds the delay that brings the group to the lanes'
# insertion. The buffers stay beside the root, so that the gate drives a
# short net and the long wires start at a strong buffer.
proc opaleye_register_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr count [opaleye_register_count [[$inst findITerm GCLK] getNet]]
    } elseif {[$inst findITerm CLK] eq $iterm} {
      incr count
    }
  }
  return $count
}

foreach entry $unit_nets {
  lassign $entry unit driver net
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set registers [opaleye_register_count [[$inst findITerm GCLK] getNet]]
      set group gates_[expr {min(4, max(0, int(ceil(log(max($registers, 1)) / log(4))) - 2))}]
    } else {
      lassign [$iterm getAvgXY] ok x y
      set group registers_[expr {($x < [lindex $junction 0]) + 2 * ($y < [lindex $junction 1])}]
    }
    dict lappend groups $group $iterm
  }
  lassign [$driver getLocation] x y
  # A gate's output net also runs through the module ports, and a string of
  # buffers added on it after the tree was timed short in the same session.
  # A buffer of our own takes the groups, so that the net behind it is plain.
  if {[$driver getName] ne "clock_ungated_root"} {
    set name clock_unit_$unit
    set inst [odb::dbInst_create $block $trunk_master $name]
    set unit_net [odb::dbNet_create $block ${name}_clock]
    $unit_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $unit_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend trunk_ends $inst
    set net_name [$net getName]
    set net $unit_net
  } else {
    set net_name [$net getName]
  }
  dict for {group iterms} $groups {
    set name clock_group_${unit}_$group
    set inst [odb::dbInst_create $block $trunk_master $name]
    set group_net [odb::dbNet_create $block ${name}_clock]
    $group_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $group_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend trunk_ends $inst
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $group_net
    }
    lappend tap_nets $group_net
  }
  # A memory on the unit's net hangs on the tree of the unit's own
  # registers in its quarter of the die, so that post_cts.tcl puts it on a
  # leaf of that tree and not on one that drives gates, which arrives a gated
  # subtree earlier.
  set ::opaleye_macro_clocks [lmap entry $::opaleye_macro_clocks {
    lassign $entry memory pin memory_net
    if {$memory_net ne $net_name} {
      set entry
    } else {
      lassign [[[$block findInst $memory] findITerm $pin] getAvgXY] ok mx my
      set group registers_[expr {($mx < [lindex $junction 0]) + 2 * ($my < [lindex $junction 1])}]
      if {![dict exists $groups $group]} {
        set group [lindex [lsearch -all -inline [dict keys $groups] registers_*] 0]
      }
      expr {$group eq "" ? $entry : [list $memory $pin clock_group_${unit}_${group}_clock]}
    }
  }]
  puts "pre_cts_top: $unit, [dict size $groups] groups ([join [lmap {group iterms} $groups {format "%s %d" $group [llength $iterms]}] {, }])"
}
detailed_placement

# The trunk and the group buffers stay where they are: the tree builder
# would otherwise move each gate and root buffer to the middle of its loads.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(feed|branch)_} [$inst getName]] || [$inst getName] eq "clock_root" || $inst in $trunk_ends} {
    $inst setPlacementStatus FIRM
  }
}

# Nets for the tree builder
# The builder is given the nets below the trunk, each gate's output among
# them, so that it leaves the trunk as placed. A gated net that is not listed
# gets no tree.
set clock_nets {}
set queue $tap_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$net getName] in $clock_nets} continue
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend queue [[$inst findITerm GCLK] getNet]
    }
  }
}
# The builder splits the names at spaces and takes each one as it stands.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"
puts "pre_cts_top: [llength $clock_nets] nets for the tree builder"

# Trunk ends at both corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach corner {slow fast} {
  set arrivals {}
  foreach branch $branches {
    set gate [lindex $branch 0]
    set pin [expr {$gate eq "ungated" ? "clock_ungated_root/A" : "[$gate getName]/CLK"}]
    lappend arrivals [format %.1f [opaleye_arrival [get_pins $pin] $corner]]
  }
  puts "pre_cts_top: trunk ends at $corner, ps: $arrivals"
}
unset_propagated_clock [all_clocks]
