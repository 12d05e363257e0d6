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
  $buffer setLocation $x $my
  $buffer setPlacementStatus PLACED
  return $net
}
set ::opaleye_macro_buffers 0
