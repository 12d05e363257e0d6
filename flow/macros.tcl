# Macro places from floorplan.py

source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]

foreach macro [dict get $floorplan macros] {
  set name [dict get $macro name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macros.tcl: no macro $name"
  }
  if {[[$inst getMaster] getName] ne [dict get $macro master]} {
    error "macros.tcl: $name is a [[$inst getMaster] getName], not a [dict get $macro master]"
  }
  place_macro -macro_name $name -orientation [dict get $macro orient] \
    -location [list [dict get $macro x] [dict get $macro y]]
}

# Every macro must have a place, or the macro placer would add its own.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macros.tcl: macro [$inst getName] has no place in the floorplan"
  }
}
