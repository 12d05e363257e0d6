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

# Split point sets (used by the gate clones below and the cluster trees)
proc opaleye_cluster_split {points size diameter gap} {
  # points: {iterm x y} each; returns a list of parts
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $diameter} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {[llength $sorted] / 2}]
  set widest 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$step > $widest} {
      set widest $step
      set at $i
    }
  }
  if {$widest >= $gap} {
    set cut $at
  }
  concat [opaleye_cluster_split [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter $gap] \
    [opaleye_cluster_split [lrange $sorted $cut end] $size $diameter $gap]
}
proc opaleye_middle {points} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
# Clones of far-spread clock gates
# A gate whose registers spread far needs a deep tree below it, so its own
# clock arrives that much before its registers', and its enable loses it. In
# a probe of the top on the lane's tree-stage views, the return unit's output
# and held gates (u_return/u_out_gate, u_held_gate) drove 120 registers spread
# over 151 um beside the east arm, their clock arrived 268 ps before the port
# budgets' reference register, and the enable from track_ready (530 ps of its
# budget outside) missed setup at the output gate by 22 ps after the tree
# stage's repair; the entry gates of lanes 1 and 3 drove registers over 174
# um. Each gate below the root gates whose registers spread over
# OPALEYE_GATE_CLONE_SPAN (width plus height) is therefore cloned: its
# registers are split as the cluster trees split them (at the widest gap or
# the median, along the longer side) into parts that each fit the span, and
# each part after the first gets a copy of the gate on the same clock,
# enable and test inputs at its middle. Sign-off's equivalence check proves
# clock gates as enables and takes cloned gates.
set clone_span [expr {$::env(OPALEYE_GATE_CLONE_SPAN) * $units}]
set clone_gap [expr {$::env(OPALEYE_LEAF_GAP) * $units}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $root_gates} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set points {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] ne $iterm} {
      set points {}
      break
    }
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm $x $y]
  }
  if {[llength $points] < 2} continue
  set parts [opaleye_cluster_split $points [llength $points] $clone_span $clone_gap]
  if {[llength $parts] < 2} continue
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach point $part {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [opaleye_on_row [opaleye_middle $part]] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
  lassign [opaleye_on_row [opaleye_middle [lindex $parts 0]]] x y
  $gate setLocation $x $y
  puts [format "pre_cts_top: %s cloned into %d gates of %s registers" [$gate getName] [llength $parts] \
    [join [lmap part $parts {llength $part}] ", "]]
}
puts "pre_cts_top: $clones gate clones"

# Enable paths beside far clones
# The clones stand by their registers, but the logic that forms their shared
# enable stands where global placement put it for the one gate, before the
# clones existed. Where an input of that logic comes from a clone's side of
# the die, its path runs out to the logic and back to the clone: the return
# unit's held and output gates take track_ready from the east edge through
# logic at the unit's centre, and their clones by the east edge are enabled
# from there (the held gate's clone 61.6 ps short of setup at SS on the
# closure-11 top). A gate or clone that stands over
# OPALEYE_ENABLE_COPY_DISTANCE from the driver of its enable therefore gets
# its own copy of the cells on the paths from the enable logic's inputs on
# its side (whose way through that driver is the longer by over that
# distance) to its enable, placed beside it, where those cells are at most
# OPALEYE_ENABLE_COPY_CELLS within OPALEYE_ENABLE_COPY_DEPTH levels. The copies' other inputs read the nets
# that the original cells read, those from the far side through a buffer.
set ::copy_distance [expr {$::env(OPALEYE_ENABLE_COPY_DISTANCE) * $units}]
set copy_limit $::env(OPALEYE_ENABLE_COPY_CELLS)
set copy_depth $::env(OPALEYE_ENABLE_COPY_DEPTH)
proc opaleye_point_of {inst} {
  list [opaleye_center $inst x] [opaleye_center $inst y]
}
proc opaleye_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
# Where a net's value comes from: its input port, the pin of the block that
# drives it, or its driver. A lane's output pins stand on its edge, up to
# 160 um from its centre, so the centre would put a lane output on the far
# side of a gate that stands beside the pin.
proc opaleye_source_point {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "pre_cts_top: no shape of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      return [list $x $y]
    }
  }
  set driver [opaleye_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  return [opaleye_point_of $driver]
}
# Whether an input from a source is on the gate's side: its way through the
# enable's driver is longer than its straight way to the gate by more than
# OPALEYE_ENABLE_COPY_DISTANCE. Lane 3's ret_valid leaves the lane's corner
# 68 um from the return entries' enable logic, and their clones stand along
# the channel up to 147 um from the pin and 215 um beyond the logic: a clone
# at 147 um took no copy while the test was which of the two the source stood
# nearer, and missed setup by 27.6 ps at SS (top of run closure-12).
proc opaleye_near_source {source gate_point root_point} {
  expr {[opaleye_distance $source $gate_point] + $::copy_distance <
    [opaleye_distance $source $root_point] + [opaleye_distance $root_point $gate_point]}
}
# The logic cell that drives a net, or NULL at a port, a register, a clock
# gate, a block or an undriven net
proc opaleye_logic_driver {net} {
  if {[llength [$net getBTerms]]} {
    return NULL
  }
  set driver [opaleye_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
    return NULL
  }
  return $driver
}
# Whether a cell within the depth lies on a path from a near input; the
# verdicts are kept in the array named by memo
proc opaleye_on_near_path {cell depth gate_point root_point memo_name} {
  upvar $memo_name memo
  set name [$cell getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set memo($name) 0
  set on 0
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [opaleye_logic_driver $net]
    if {$driver eq "NULL"} {
      set source [opaleye_source_point $net]
      if {[llength $source] && [opaleye_near_source $source $gate_point $root_point]} {
        set on 1
      }
    } elseif {$depth > 1 && [opaleye_on_near_path $driver [expr {$depth - 1}] $gate_point $root_point memo]} {
      set on 1
    }
  }
  set memo($name) $on
  return $on
}
# The copy's inputs from the far side (nearer to the enable's driver than to
# the gate) come through one buffer a net, beside the net's source, so that
# the original cells' nets keep their own load and wire: read straight from
# the nets, they cost the gates that the original logic enables, by the unit's
# centre, up to 90 ps at SS in a probe of the tree stage.
set ::opaleye_side_buffers [dict create]
proc opaleye_side_buffer {net point} {
  set name [$net getName]
  if {[dict exists $::opaleye_side_buffers $name]} {
    return [dict get $::opaleye_side_buffers $name]
  }
  set block [ord::get_db_block]
  set index [dict size $::opaleye_side_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(OPALEYE_ENABLE_SIDE_BUFFER)] \
    "opaleye_enable_side_$index"]
  set out [odb::dbNet_create $block "opaleye_enable_side_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lassign [opaleye_on_row $point] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::opaleye_side_buffers $name $out
  return $out
}
proc opaleye_copy_path {cells enable name gate_point root_point} {
  set block [ord::get_db_block]
  set copies [dict create]
  set index 0
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set copies [[$iterm getNet] getName] [odb::dbNet_create $block "${name}_net_[incr index]"]
      }
    }
  }
  lassign [opaleye_on_row $gate_point] x y
  set index 0
  foreach cell $cells {
    set copy [odb::dbInst_create $block [$cell getMaster] "${name}_[incr index]"]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [$copy findITerm [[$iterm getMTerm] getName]]
      if {[dict exists $copies [$net getName]]} {
        $pin connect [dict get $copies [$net getName]]
      } elseif {[$iterm isInputSignal]} {
        set source [opaleye_source_point $net]
        if {![llength $source] || [opaleye_near_source $source $gate_point $root_point]} {
          $pin connect $net
        } else {
          $pin connect [opaleye_side_buffer $net $source]
        }
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  # output nets that nothing reads (a copied cell whose output the original
  # sent out of the paths) go again
  dict for {net_name net} $copies {
    if {[llength [$net getITerms]] < 2 && $net_name ne [$enable getName]} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  return [dict get $copies [$enable getName]]
}
set copied 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $root_gates} continue
  set ena [$gate findITerm ENA]
  set enable [$ena getNet]
  if {$enable eq "NULL"} continue
  set root [opaleye_logic_driver $enable]
  if {$root eq "NULL"} continue
  set gate_point [opaleye_point_of $gate]
  set root_point [opaleye_point_of $root]
  set distance [expr {[opaleye_distance $gate_point $root_point] / double($units)}]
  if {$distance * $units <= $::copy_distance} continue
  array unset memo
  if {![opaleye_on_near_path $root $copy_depth $gate_point $root_point memo]} continue
  set cells {}
  foreach name [array names memo] {
    if {$memo($name)} {
      lappend cells [$block findInst $name]
    }
  }
  if {[llength $cells] > $copy_limit} {
    puts [format "pre_cts_top: %s %.1f um from its enable logic, whose paths from its side have %d cells, left" \
      [$gate getName] $distance [llength $cells]]
    continue
  }
  set copy_net [opaleye_copy_path $cells $enable "[$gate getName]_enable" $gate_point $root_point]
  $ena disconnect
  $ena connect $copy_net
  incr copied
  puts [format "pre_cts_top: %s %.1f um from its enable logic, %d cells copied beside it: %s" [$gate getName] \
    $distance [llength $cells] [join [lsort [lmap cell $cells {[$cell getMaster] getName}]] " "]]
}
puts "pre_cts_top: enable paths copied for $copied gates, [dict size $::opaleye_side_buffers] side nets buffered"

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

# Branch ends
# A lane gate sits beside its lane's clock pin, on the nearest row outside
# the lane. The unit gates and the roots of the ungated loads sit at most the
# lanes' trunk length from the junction, along the way to the middle of their
# loads. The rest of the way belongs to their subtrees, whose insertion has
# to reach the lanes' own anyway. The ungated loads (registers and the gates
# of the units that have no root gate) had one root, and with it at the south
# end of the spine the return unit's entry gates of lanes 1 and 3, in the east
# arm, clocked their registers 264 ps after the lanes' registers at FF
# (trial A of run closure-4). So each unit with enough ungated loads gets a
# root of its own toward its loads, and the others join the largest.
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

set enable_registers {}
if {$::env(OPALEYE_TRUNK_ENABLE_REGISTERS)} {
  set enable_registers [lmap gate $root_gates {expr {[opaleye_enable_register $gate] ne "NULL" ? [opaleye_enable_register $gate] : [continue]}}]
}
set ungated_loads [lmap iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  expr {[$iterm isInputSignal] && $inst ni $root_gates && $inst ni $enable_registers && [$inst getName] ne "clock_feed_0" ? $iterm : [continue]}
}]
proc opaleye_unit_of {inst} {
  set name [$inst getName]
  set cut [string first / $name]
  expr {$cut < 0 ? "top" : [string range $name 0 [expr {$cut - 1}]]}
}
set by_unit [dict create]
foreach iterm $ungated_loads {
  dict lappend by_unit [opaleye_unit_of [$iterm getInst]] $iterm
}
set largest [lindex [lsort -integer -decreasing -index 1 [lmap {unit iterms} $by_unit {list $unit [llength $iterms]}]] 0 0]
set ungated_roots [dict create]
dict for {unit iterms} $by_unit {
  dict lappend ungated_roots [expr {[llength $iterms] >= $::env(OPALEYE_UNGATED_ROOT_LOADS) ? $unit : $largest}] {*}$iterms
}

# Parts of a unit's ungated loads
# The return unit's output and held gates clock 239 registers at the east end
# of the east arm, beside the track_ ports, 90 to 150 um from the rest of the
# unit. On the unit's one root their clock ran through the unit's delay
# string and then through a chain of its own across the arm's stub banks. The
# global router took that chain's nets around the banks, over the south-east
# lane on M6 and M7 (a 22 um net routed as a staircase down to y = 138 um and
# back, 18 to 21 fF where the tree stage had estimated 5), and the output
# registers arrived 92.7 ps after the clock's mean at global route in the
# second top build of run closure-9, where the tree stage had balanced them.
# The late part had no delay of its own that could be taken back. So a unit's
# loads are split by place as the cluster trees split registers, a gate
# standing at the middle of the registers below it, into parts that fit
# OPALEYE_UNGATED_ROOT_SPAN (width plus height); each part with at least
# OPALEYE_UNGATED_ROOT_LOADS registers below it gets a trunk branch, a root
# and a delay string of its own (named after the unit with a number), which
# clock_rebalance.tcl adjusts on the global routes, and a smaller part joins
# the unit's largest.
proc opaleye_register_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend points {*}[opaleye_register_points [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[$inst findITerm CLK] eq $iterm} {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y]
    }
  }
  return $points
}
set root_span [expr {$::env(OPALEYE_UNGATED_ROOT_SPAN) * $units}]
set split_roots [dict create]
set root_middles [dict create]
dict for {unit iterms} $ungated_roots {
  set points {}
  set weights [dict create]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set below {}
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set below [opaleye_register_points [[$inst findITerm GCLK] getNet]]
    }
    if {[llength $below]} {
      lassign [opaleye_middle [lmap point $below {list {} {*}$point}]] x y
    } else {
      lassign [$iterm getAvgXY] ok x y
      set below [list [list $x $y]]
    }
    lappend points [list $iterm $x $y]
    dict set weights $iterm [llength $below]
  }
  set parts [opaleye_cluster_split $points [llength $points] $root_span [expr {$::env(OPALEYE_LEAF_GAP) * $units}]]
  set counted [lsort -integer -decreasing -index 0 [lmap part $parts {
    list [tcl::mathop::+ 0 {*}[lmap point $part {dict get $weights [lindex $point 0]}]] $part
  }]]
  set index 0
  foreach entry $counted {
    lassign $entry registers part
    if {$index == 0 || $registers >= $::env(OPALEYE_UNGATED_ROOT_LOADS)} {
      set name [expr {$index == 0 ? $unit : "${unit}_$index"}]
      incr index
    } else {
      set name $unit
    }
    dict lappend split_roots $name {*}[lmap point $part {lindex $point 0}]
    dict lappend root_middles $name {*}[lmap point $part {
      set iterm [lindex $point 0]
      list $iterm [expr {[lindex $point 1] * [dict get $weights $iterm]}] [expr {[lindex $point 2] * [dict get $weights $iterm]}] [dict get $weights $iterm]
    }]
  }
  if {$index > 1} {
    puts "pre_cts_top: the ungated loads of $unit split by place into $index roots ([join [lmap entry $counted {format "%d registers" [lindex $entry 0]}] {, }])"
  }
}
set ungated_roots $split_roots

set ends [lmap gate $unit_gates {list $gate [opaleye_load_middle [[$gate findITerm GCLK] getNet]]}]
dict for {unit entries} $root_middles {
  # the middle of the registers below the root's loads
  set total [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]]
  lappend ends [list ungated_$unit [list \
    [expr {round([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double($total))}] \
    [expr {round([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / double($total))}]]]
}
foreach end $ends {
  lassign $end gate middle
  lassign $junction jx jy
  lassign $middle mx my
  set corner [expr {abs($my - $jy) >= abs($mx - $jx) ? [list $jx $my] : [list $mx $jy]}]
  set path [list $junction $corner $middle]
  set point [opaleye_on_row [opaleye_along $path [expr {min($trunk_length, [opaleye_length $path])}]]]
  set corner [expr {abs($my - $jy) >= abs($mx - $jx) ? [list $jx [lindex $point 1]] : [list [lindex $point 0] $jy]}]
  lappend branches [list $gate [list $junction $corner $point]]
}

# Branches
# Every branch has the same number of equal buffers at equal spacing. Its
# first buffer sits at the root, so that the root drives a star of short
# wires rather than one Steiner tree shared by the branches.
set stages [expr {max(1, int(ceil(double($trunk_length) / $segment)))}]
set tap_nets {}
set index 0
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
  if {[string match ungated_* $gate]} {
    # Root of one unit's ungated registers and of the gates below them
    set unit [string range $gate 8 end]
    set inst [odb::dbInst_create $block $trunk_master clock_ungated_root_$unit]
    set tap [odb::dbNet_create $block clock_ungated_$unit]
    $tap setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $tap
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [dict get $ungated_roots $unit] {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend unit_nets [list $gate $inst $tap]
    lappend trunk_ends $inst
    puts [format "pre_cts_top: branch %d to the ungated root of %s, %d loads, at (%.1f, %.1f)" \
      $index $unit [llength [dict get $ungated_roots $unit]] [expr {$x / double($units)}] [expr {$y / double($units)}]]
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
  if {![string match clock_ungated_root_* [$driver getName]]} {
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
  # A memory on the unit's net gets its clock buffer here, beside its clock
  # pin, and the buffer's input joins the unit's registers in its quarter of
  # the die as one more sink of their cluster tree below. Hung on the nearest
  # leaf of that tree after the tree was built (post_cts.tcl), the stub banks'
  # buffers were fed from leaves 75 to 144 um away, over wires that took up
  # to 183 ps at FF, and the banks' inputs missed hold by up to 175 ps
  # (final stage of run closure-4).
  set ::opaleye_macro_clocks [lmap entry $::opaleye_macro_clocks {
    lassign $entry memory pin memory_net
    if {$memory_net ne $net_name} {
      set entry
    } else {
      set macro [$block findInst $memory]
      set macro_pin [$macro findITerm $pin]
      lassign [$macro_pin getAvgXY] ok mx my
      set group registers_[expr {($mx < [lindex $junction 0]) + 2 * ($my < [lindex $junction 1])}]
      if {![dict exists $groups $group]} {
        set group [lindex [lsearch -all -inline [dict keys $groups] registers_*] 0]
      }
      if {$group eq ""} {
        set entry
      } else {
        set input [$block findNet clock_group_${unit}_${group}_clock]
        opaleye_macro_buffer $macro $macro_pin $input
        puts "pre_cts_top: $memory/$pin on a buffer of its own, a sink of [$input getName]"
        continue
      }
    }
  }]
  puts "pre_cts_top: $unit, [dict size $groups] groups ([join [lmap {group iterms} $groups {format "%s %d" $group [llength $iterms]}] {, }])"
}

# Cluster trees below the unit roots
# The builder made no leaf clusters on the return unit's entry nets (about
# 120 registers each, spread from x = 175 to 347 um), and its tree, which
# halves the sinks' bounding box by sink count, left eight leaf buffers in a
# bank gap driving registers up to 100 um away: 467 ps of clock slew and the
# top's worst hold (probe N4 of run closure-3). Given leaf clusters of ours it
# drove up to 13 of them from one buffer, and it drove a group's gates spread
# over 150 um from one buffer too, over wires that took 57 to 121 ps at FF
# (trials B to D of run closure-4). So the top's trees below the unit roots are
# built here, net by net, from the deepest gate up:
# - the registers of a net are split along the longer side of their box, at
#   the widest gap where that gap is wide and at the median otherwise, until
#   each part fits a leaf cluster, and each part hangs on a leaf buffer at its
#   middle;
# - the leaf buffers, or a group's gates, are clustered the same way into
#   parts of at most eight within twice the diameter of the level below (80 um
#   at most), each on a tree buffer, while a level has more than four buffers
#   and clustering still joins some;
# - the net's driver reaches each buffer of the last level through a chain of
#   tree buffers of its own, one every trunk segment along the way, with the
#   same number of buffers in every chain of a register net;
# - a gate moves to the middle of its last level first, so that its chains
#   are short and its group's chains cover the distance.
# Every register of a net is then the same number of buffers below its gate.
# The builder builds only the nets left over, the lanes' among them.
# The way of a chain from its driver to a load: of the two L-shaped ways, the
# one with less of its length over the blocks (lanes and memories), the
# horizontal leg first where both have the same. The return unit's gate
# chain of the closure-9 top left its root in the spine at y = 135.5 um and
# ran east through the south-east lane's box, so its buffers stood on the
# first row above the lane, beside the lane's bank pins; routed, its nets
# took 23 to 25 fF each where the tree stage had estimated 5 fF, and its
# output registers arrived 120 ps after the clock's mean at SS.
set ::opaleye_block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::opaleye_block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc opaleye_blocked_length {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set total 0
  foreach box $::opaleye_block_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1} {
      if {$y0 <= $by0 || $y0 >= $by1} continue
      set total [expr {$total + max(0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
    } else {
      if {$x0 <= $bx0 || $x0 >= $bx1} continue
      set total [expr {$total + max(0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
    }
  }
  return $total
}
proc opaleye_chain_path {from to} {
  lassign $from dx dy
  lassign $to x y
  set best {}
  set best_blocked -1
  foreach corner [list [list $x $dy] [list $dx $y]] {
    set blocked [expr {[opaleye_blocked_length $from $corner] + [opaleye_blocked_length $corner $to]}]
    if {$best_blocked < 0 || $blocked < $best_blocked} {
      set best [list $from $corner $to]
      set best_blocked $blocked
    }
  }
  return $best
}
# A clock buffer of the tree at a point, between two nets
proc opaleye_tree_buffer {master name input point} {
  opaleye_add_buffer $master $name $point $input
  set inst [[ord::get_db_block] findInst $name]
  lappend ::opaleye_cluster_insts $inst
  return $inst
}
# One level: a buffer at the middle of each part, driving the part's pins.
# Returns the buffers' input pins with their places.
proc opaleye_cluster_level {net parts master prefix} {
  set inputs {}
  set index 0
  foreach part $parts {
    set inst [opaleye_tree_buffer $master ${prefix}_$index $net [opaleye_middle $part]]
    set part_net [[$inst findITerm Y] getNet]
    foreach point $part {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $part_net
    }
    lassign [$inst getLocation] x y
    lappend inputs [list [$inst findITerm A] $x $y]
    incr index
  }
  return $inputs
}
# The tree of one net whose loads are registers (with memories' clock
# buffers) or gates alone; 0 where the net has other loads
proc opaleye_cluster_tree {net leaf_master tree_master segment units} {
  set points {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set macro_buffer [expr {[string match macro_clkbuf_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
    if {[$master isBlock] || ([$inst findITerm CLK] ne $iterm && !$macro_buffer)} {
      return 0
    }
    if {![string match ICG* [$master getName]]} {
      incr registers
    }
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm $x $y]
  }
  if {![llength $points] || ($registers && $registers != [llength $points])} {
    return 0
  }
  set gap [expr {$::env(OPALEYE_LEAF_GAP) * $units}]
  set diameter [expr {$::env(OPALEYE_LEAF_DIAMETER) * $units}]
  set prefix "clock_tree_[regsub -all {\W} [$net getName] _]"
  set level 0
  if {$registers} {
    set parts [opaleye_cluster_split $points $::env(OPALEYE_LEAF_SIZE) $diameter $gap]
    set points [opaleye_cluster_level $net $parts $leaf_master ${prefix}_[incr level]]
  }
  while {[llength $points] > 4} {
    set diameter [expr {min(2 * $diameter, 80 * $units)}]
    set parts [opaleye_cluster_split $points 8 $diameter $gap]
    if {[llength $parts] == [llength $points]} break
    set points [opaleye_cluster_level $net $parts $tree_master ${prefix}_[incr level]]
  }

  set driver [opaleye_driver $net]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    lassign [opaleye_on_row [opaleye_middle $points]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  lassign [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getAvgXY] ok dx dy
  set far 0
  foreach point $points {
    lassign $point iterm x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set longest [expr {max(0, int(ceil(double($far) / $segment)) - 1)}]
  set count $longest
  # A gate drives one tree buffer beside it, which drives the chains. An
  # ICGx4 that drove the first buffers of three chains itself saw 49.6 fF and
  # 209 ps of slew at SS, and its return entry's registers arrived 200 ps after
  # the lanes' (final stage of run closure-4).
  set source $net
  if {[string match ICG* [[$driver getMaster] getName]] && [llength $points] > 1} {
    set inst [opaleye_tree_buffer $tree_master ${prefix}_gate $net [list $dx $dy]]
    set source [[$inst findITerm Y] getNet]
  }
  set index 0
  foreach point $points {
    lassign $point iterm x y
    set path [opaleye_chain_path [list $dx $dy] [list $x $y]]
    set length [opaleye_length $path]
    # The chains to a group's gates are as long as each needs, since the
    # gates are balanced one by one after the tree is built. With the longest
    # chain's count in every chain, the near gates of the return unit's group
    # waited for its farthest, and the group's output registers arrived 134
    # ps after the mean at SS (trial G of run closure-4).
    if {!$registers} {
      set count [expr {max(0, int(ceil(double($length) / $segment)) - 1)}]
    }
    set input $source
    for {set i 1} {$i <= $count} {incr i} {
      set inst [opaleye_tree_buffer $tree_master ${prefix}_chain_${index}_$i $input \
        [opaleye_along $path [expr {$i * $length / ($count + 1)}]]]
      set input [[$inst findITerm Y] getNet]
    }
    $iterm disconnect
    $iterm connect $input
    incr index
  }
  dict incr ::opaleye_tree_shapes [expr {$registers ? "$level levels, $count in each chain" : "gates, $level levels, chains up to $longest"}]
  return 1
}

set leaf_master [[ord::get_db] findMaster $::env(OPALEYE_LEAF_BUFFER)]
set tree_master [[ord::get_db] findMaster $::env(OPALEYE_TREE_BUFFER)]
set gated_nets {}
set queue $tap_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && $gated ni $gated_nets} {
        lappend gated_nets $gated
        lappend queue $gated
      }
    }
  }
}
set ::opaleye_cluster_insts {}
set ::opaleye_tree_shapes [dict create]
set built {}
foreach net [concat [lreverse $gated_nets] $tap_nets] {
  if {[opaleye_cluster_tree $net $leaf_master $tree_master $segment $units]} {
    lappend built $net
  }
}
puts "pre_cts_top: [llength $built] of [llength [concat $gated_nets $tap_nets]] nets given trees of\
  [llength $::opaleye_cluster_insts] buffers"
dict for {shape nets} $::opaleye_tree_shapes {
  puts "pre_cts_top:   $nets nets of $shape"
}
detailed_placement

# The trunk, the group buffers and the leaf buffers stay where they are: the
# tree builder would otherwise move each gate and root buffer to the middle of
# its loads.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(feed|branch)_} [$inst getName]] || [$inst getName] eq "clock_root" || $inst in $trunk_ends} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $::opaleye_cluster_insts {
  $inst setPlacementStatus FIRM
}

# Nets for the tree builder
# The builder is given the nets below the trunk that have no tree of ours, so
# that it leaves the trunk as placed. A gated net that is not listed gets no
# tree.
set clock_nets {}
foreach net [concat $tap_nets $gated_nets] {
  if {$net ni $built && [$net getName] ni $clock_nets} {
    lappend clock_nets [$net getName]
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
    set pin [expr {[string match ungated_* $gate] ? "clock_ungated_root_[string range $gate 8 end]/A" : "[$gate getName]/CLK"}]
    lappend arrivals [format %.1f [opaleye_arrival [get_pins $pin] $corner]]
  }
  puts "pre_cts_top: trunk ends at $corner, ps: $arrivals"
}
unset_propagated_clock [all_clocks]
