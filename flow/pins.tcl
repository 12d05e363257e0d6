# Pin places from floorplan.py

source $::env(FLOORPLAN_DATA)
set pins [dict get $floorplan pins]
set width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set depth 0.24

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    error "pins.tcl: floorplan.py gave port $name no place"
  }
  set place [dict get $pins $name]
  set layer [dict get $place layer]
  if {[dict get $place edge] in {west east}} {
    set size [list $depth [dict get $width $layer]]
  } else {
    set size [list [dict get $width $layer] $depth]
  }
  place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
    -location [list [dict get $place x] [dict get $place y]]
}
