# Top power grid: rails on M1 and M2, straps on M5 to M7, bump mesh on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# outline
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [list [expr {[$die xMin] / $dbu}] [expr {[$die xMax] / $dbu}]]
set die_y [list [expr {[$die yMin] / $dbu}] [expr {[$die yMax] / $dbu}]]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]

# Centre of the first strap from the core edge, for straps at target plus
# whole pitches. pdngen measures -offset to the strap centre.
proc first_strap {target core_edge pitch width} {
  set distance [expr {$target - $core_edge}]
  set offset [expr {$distance - floor($distance / $pitch) * $pitch}]
  if {$offset < $width / 2.0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# Bumps on a 50 um grid centred on the die, as many as fit with their pads.
# scripts/bumps.py places them by the same rule.
proc bump_origin {edges pitch pad} {
  lassign $edges low high
  set count [expr {int(floor(($high - $low - $pad) / $pitch)) + 1}]
  return [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2.0}]
}
set bump_pitch 50.0
set bump_pad 16.0
set bump_x [bump_origin $die_x $bump_pitch $bump_pad]
set bump_y [bump_origin $die_y $bump_pitch $bump_pad]

# Bump mesh: a VDD and a VSS strap side by side every 6.25 um on M8 and on M9,
# with a pair centred on each bump row and column, VDD on the low side. Every
# bump then sits over a strap of its own net on both layers, and the two cross
# 1.5 um from the bump centre. The straps are as wide as M8 and M9 allow, at
# the wide-metal spacing, because M9 is thin (specification, Power grid).
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.25
set mesh_shift [expr {($mesh_width + $mesh_spacing) / 2.0}]
set m9_offset [first_strap [expr {$bump_x - $mesh_shift}] $core_x $mesh_pitch $mesh_width]
set m8_offset [first_strap [expr {$bump_y - $mesh_shift}] $core_y $mesh_pitch $mesh_width]

# M7 straps in pairs, VDD and VSS side by side, about every 10.8 um, with a
# pair on the centre line of each column of lanes and the pitch stretched so
# that both columns get one. The lanes' M6 straps are fed where the pairs cross
# them. The drop analysis draws each M6 strap's current at its middle, so a
# pair there keeps that current off the M6 and the V6 cuts of other crossings.
set m7_width 0.544
set m7_spacing 0.256
set m7_shift [expr {($m7_width + $m7_spacing) / 2.0}]
set lane_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kf_lane"} {
    set box [$inst getBBox]
    lappend lane_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set lane_centres [lsort -real -unique $lane_centres]
set m7_pitch 10.8
set m7_centre [expr {([lindex $die_x 0] + [lindex $die_x 1]) / 2.0}]
if {[llength $lane_centres] > 0} {
  set m7_centre [lindex $lane_centres 0]
  set span [expr {[lindex $lane_centres end] - $m7_centre}]
  if {$span > 0} {
    set m7_pitch [format %.3f [expr {$span / max(1, round($span / $m7_pitch))}]]
  }
}
set m7_offset [first_strap [expr {$m7_centre - $m7_shift}] $core_x $m7_pitch $m7_width]

# standard cells and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Plain V6 arrays between these straps stand closer than the deck allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Plain V8 arrays between the wide straps break the GDS check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes, fed through their M6 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells kf_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, whose M4 rails meet the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram_256x128} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
