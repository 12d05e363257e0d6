# A memory's clock buffer, for the memories that pre_cts.tcl takes off the
# clock tree: made by post_cts.tcl, or ahead of the tree by a level's own
# script (pre_cts_top.tcl). Sourced by pre_cts.tcl.

# The buffer stands beside the memory's clock pin, just beyond the memory's
# halo, on full rows under the standard-cell grid. In the halo it drew its
# current through cut rails and took the lane's worst static drop (sign-off
# run of lane-route-2). Returns the net that the buffer drives.
proc opaleye_macro_buffer {macro macro_pin input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set name macro_clkbuf_$::opaleye_macro_buffers
  incr ::opaleye_macro_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(OPALEYE_MACRO_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  lassign [$macro_pin getAvgXY] ok mx my
  set box [$macro getBBox]
  set clearance [expr {round($::env(OPALEYE_MACRO_CLOCK_CLEARANCE) * $units)}]
  if {abs($mx - [$box xMin]) < abs($mx - [$box xMax])} {
    set x [expr {max([$box xMin] - $clearance - 2 * $units, 0)}]
  } else {
    set x [expr {[$box xMax] + $clearance}]
  }
  # Beyond the halo the rails begin, and a cell there draws its current along
  # the rail from the first strap: the memory clock buffers were the lane's
  # worst supply pins at 0.42% to 0.57% in probes of run closure-6, and 0.32%
  # with the buffers moved onto the first strap. A level that sets
  # OPALEYE_MACRO_CLOCK_ON_STRAP puts the buffer's middle on the first VDD
  # strap of its M5 grid beyond the halo, for the legalizer to settle.
  if {[info exists ::env(OPALEYE_MACRO_CLOCK_ON_STRAP)] && $::env(OPALEYE_MACRO_CLOCK_ON_STRAP)} {
    set width [[$buffer getMaster] getWidth]
    set x [opaleye_strap_column $block $x $my [expr {$x > [$box xMax] ? 1 : -1}] $width]
  }
  $buffer setLocation $x $my
  $buffer setPlacementStatus PLACED
  return $net
}

# The left edge for a cell of the given width whose middle stands on the
# nearest VDD M5 strap of the standard-cell grid at height y, from x on in the
# given direction (1 east, -1 west). Straps that end short of the row, such
# as a memory grid's, are not taken.
proc opaleye_strap_column {block x y direction width} {
  set best ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] > $y || [$box yMax] < $y} continue
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set distance [expr {$direction * ($middle - ($x + $width / 2))}]
      if {$distance < 0} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $middle]
      }
    }
  }
  if {$best eq ""} {
    error "macro_clock.tcl: no VDD M5 strap at y [expr {$y / double([$block getDbUnitsPerMicron])}] um beyond x [expr {$x / double([$block getDbUnitsPerMicron])}] um"
  }
  return [expr {[lindex $best 1] - $width / 2}]
}
set ::opaleye_macro_buffers 0
