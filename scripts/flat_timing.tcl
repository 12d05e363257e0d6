# Flat timing of opaleye_kf with every lane as its netlist, one mode and one corner a session
#
# Run as: MODE=func CORNER=SS TOP_NETLIST=... LANE_NETLIST=... TOP_SPEF=... LANE_SPEF=... sta -no_splash -exit scripts/flat_timing.tcl
# Without parasitics (placed databases only): PARASITICS=none, and IDEAL_CLOCKS=1 before the clock tree.

proc stop {message} {
  puts "FLAT ERROR $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    stop "$name: no file $path"
  }
  return $path
}

# The constraints come from OPALEYE_ROOT when it is set, else from this checkout.
if {[info exists ::env(OPALEYE_ROOT)]} {
  set root [file normalize $::env(OPALEYE_ROOT)]
} else {
  set root [file normalize [file dirname [info script]]/..]
}
set platform [setting FLOW_HOME]/platforms/asap7
set mode [setting MODE]
set corner [setting CORNER]
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]

# every input before the long steps
set lane_netlist [input_file LANE_NETLIST]
set top_netlist [input_file TOP_NETLIST]
if {$parasitics eq "spef"} {
  set top_spef [input_file TOP_SPEF]
  set lane_spef [input_file LANE_SPEF]
} elseif {$parasitics ne "none"} {
  stop "PARASITICS must be spef or none"
}
foreach name {opaleye_kf.sdc opaleye_kf.vars.tcl kf_lane.vars.tcl} {
  if {![file isfile $root/constraints/$name]} {
    stop "no file $root/constraints/$name"
  }
}

# kit cells of the corner in every flavour, and the macros
# The macros have a typical view alone, which the constraints derate.
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  stop "the libraries' time unit is not 1 ps"
}

# netlists
# No Liberty view of kf_lane is read, so every lane instance links to the
# lane's own netlist.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design opaleye_kf

set lanes [get_cells -filter "ref_name == kf_lane" *]
if {[llength $lanes] != 4} {
  stop "[llength $lanes] instances of kf_lane, expected 4"
}
foreach lane $lanes {
  set name [get_full_name $lane]
  if {![llength [get_cells -quiet $name/*]]} {
    stop "$name did not link to the lane netlist"
  }
}

# parasitics
# The top's SPEF goes first, because each lane's SPEF joins its nets to the
# top's, and a top read after them would cut the boundary nets at the lane
# edge again. Delays are computed after every read, because a second read
# with no delay calculation since the first adds every wire twice.
proc read_parasitics {lanes top_spef lane_spef} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
  sta::find_delays
}

if {$parasitics eq "spef"} {
  read_parasitics $lanes $top_spef $lane_spef
}

# constraints of the top in this mode
# The port budgets count from the mean arrival over every register of the flat
# design, lanes included, where sign-off of the top alone takes its own
# registers. Only the port paths can see the difference.
set ::env(OPALEYE_ROOT) $root
set ::clock_tree_built [expr {!$ideal}]
read_sdc $root/constraints/opaleye_kf.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift every gated flop would go untimed. test_mode drives only
# the gates' test enables, so it is left free here. The shift port budgets
# were set just before, against the registers on ungated branches.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Every flop must see the rising clock edge, or its paths drop out unseen.
# check_setup -no_clock misses a flop behind a gate that passes no edge, so
# the arrival is read at each clock pin. Every flop of this design is
# rising-edge.
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[catch {expr {abs($arrival) < 1e20}} clocked] || !$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  puts [join [lrange $unclocked 0 9] \n]
  stop "[llength $unclocked] flops see no rising clock edge in mode $mode"
}

# The lane's register files have a typical view alone. The lane's own
# constraints give them the doubled derate, and the top's do not name them.
interp create lane_settings
lane_settings eval [list source $root/constraints/kf_lane.vars.tcl]
set lane_macros [lane_settings eval {set typical_only_macros}]
set lane_derate [lane_settings eval {set typical_only_derate}]
interp delete lane_settings
foreach macro $lane_macros {
  set cells [get_lib_cells */$macro]
  set_timing_derate -cell_delay -early [expr {1.0 - $lane_derate}] $cells
  set_timing_derate -cell_delay -late [expr {1.0 + $lane_derate}] $cells
}

# A load set after the SPEF is timed wrongly until the SPEF is read again,
# and the constraints set the output loads.
if {$parasitics eq "spef"} {
  read_parasitics $lanes $top_spef $lane_spef
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  puts $annotation
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    stop "no parasitic annotation report"
  }
  if {$partial > 0} {
    stop "$partial drivers reach loads that no SPEF covers"
  }
}

# whole design
puts "FLAT mode $mode corner $corner parasitics $parasitics clocks [expr {$ideal ? "ideal" : "propagated"}]"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

foreach {name check} {setup max hold min} {
  set slack [worst_slack -$check]
  if {$slack > 1e30} {
    stop "no $name check in mode $mode"
  }
  puts "FLAT figure ${name}_wns_ps [format %.1f $slack]"
  puts "FLAT figure ${name}_tns_ps [format %.1f [total_negative_slack -$check]]"
}

# across the lane edge
# Paths into a lane pass its input pins, and paths out of it its output pins.
# The clock pin carries no data path.
set into {}
set out_of {}
foreach lane $lanes {
  foreach pin [get_pins [get_full_name $lane]/*] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}

foreach {direction pins} [list into $into out_of $out_of] {
  foreach {name check} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      stop "no $name path found $direction the lanes"
    }
    set slack [get_property [lindex $ends 0] slack]
    puts "FLAT figure ${direction}_lanes_${name}_ps [format %.1f $slack]"
    report_checks -through $pins -path_delay $check -group_path_count 5 -format end
    report_checks -through $pins -path_delay $check -fields {slew cap fanout} -digits 1
  }
}

puts "FLAT done"
