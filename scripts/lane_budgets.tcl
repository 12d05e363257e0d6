# Lane port budgets as the top's paths use them, by interface

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(OPALEYE_BUDGET_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
read_sdc $::env(OPALEYE_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The lane's budgets count from the mean clock arrival of its registers, which
# the top balances to its own mean. Late arrivals are read at SS and early
# ones at FF, each against that corner's mean.
set period [get_property [get_clocks core_clk] period]
set mean [mean_clock_arrival core_clk slow]
set mean_fast [mean_clock_arrival core_clk fast]

# Inputs of a lane: when the top's data reaches the pin, after the mean edge.
# Outputs: how much of the cycle the top's path from the pin takes (max), and
# how long the data must hold after the mean edge (min), as set_output_delay
# gives them.
set groups {disp_ bank_ ret_ cfg_ mbist_ rst_n scan_}
set table [dict create]
foreach lane [get_cells -filter "ref_name == kf_lane" *] {
  foreach pin [get_pins -of_objects $lane] {
    set port [get_property $pin lib_pin_name]
    set group ""
    foreach prefix $groups {
      if {[string match $prefix* $port]} {
        set group $prefix
      }
    }
    if {$group eq ""} continue
    set direction [get_property $pin direction]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set setup_slack [get_property $pin slack_max]
    set hold_slack [get_property $pin slack_min]
    if {$late eq "" || $setup_slack eq "" || abs($setup_slack) > 1e9} continue
    if {$direction eq "input"} {
      set max [expr {$late - $mean}]
      set min [expr {$early - $mean_fast}]
      set key "$group in"
    } else {
      set max [expr {$mean + $period - ($late + $setup_slack)}]
      set min [expr {$mean_fast - ($early - $hold_slack)}]
      set key "$group out"
    }
    if {![dict exists $table $key]} {
      dict set table $key [list $max $min [get_full_name $pin] [get_full_name $pin] 1]
      continue
    }
    lassign [dict get $table $key] worst_max worst_min max_pin min_pin count
    if {$max > $worst_max} {
      set worst_max $max
      set max_pin [get_full_name $pin]
    }
    if {$min < $worst_min} {
      set worst_min $min
      set min_pin [get_full_name $pin]
    }
    dict set table $key [list $worst_max $worst_min $max_pin $min_pin [incr count]]
  }
}

puts [format "lane budgets from %s: period %.1f ps, mean clock arrival %.1f ps at SS, %.1f ps at FF" \
  $stage $period $mean $mean_fast]
puts [format "%-12s %6s %9s %9s  %s" interface pins max min "worst pins (max, min)"]
foreach key [lsort [dict keys $table]] {
  lassign [dict get $table $key] max min max_pin min_pin count
  puts [format "%-12s %6d %9.1f %9.1f  %s, %s" $key $count $max $min $max_pin $min_pin]
}
