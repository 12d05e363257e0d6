# Rows inside a macro halo

# Where a bank's halo lies within a lane's halo, the row cutter keeps short rows
# between the bank halos, next to the lane. Their rails meet no strap, so the
# rows and the end caps on them are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc inside_keepout {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set removed {}
foreach row [$block getRows] {
  if {[inside_keepout [$row getBBox] $keepouts]} {
    lappend removed [$row getBBox]
    odb::dbRow_destroy $row
  }
}

set caps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  set box [$inst getBBox]
  foreach row $removed {
    if {[$box xMin] < [$row xMax] && [$row xMin] < [$box xMax] \
          && [$box yMin] < [$row yMax] && [$row yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr caps
      break
    }
  }
}
puts "trim_rows: [llength $removed] rows and $caps end caps inside macro halos removed"
