# Refit lane kf_lane: constraints of the modes func, shift and mbist (ps, fF)

set mode implementation
foreach name {SIGNOFF_MODE MODE} {
  if {[info exists ::$name]} {
    set mode [set ::$name]
    break
  } elseif {[info exists ::env($name)]} {
    set mode $::env($name)
    break
  }
}
if {$mode ni {func shift mbist implementation}} {
  error "kf_lane.sdc: unknown mode $mode"
}
set root [expr {[info exists ::env(OPALEYE_ROOT)] ? $::env(OPALEYE_ROOT) : "."}]
source $root/constraints/kf_lane.vars.tcl

# clocks
if {$mode eq "shift"} {
  set clock scan_clk
  create_clock -name scan_clk -period $scan_period_ps [get_ports clk]
} else {
  set clock core_clk
  create_clock -name core_clk -period $core_period_ps [get_ports clk]
}
set_clock_uncertainty -setup $setup_uncertainty_ps [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty_ps [all_clocks]

# on-chip variation
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
foreach macro $typical_only_macros {
  set_timing_derate -cell_delay -early [expr {1.0 - $typical_only_derate}] [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late [expr {1.0 + $typical_only_derate}] [get_lib_cells */$macro]
}

# test and memory test modes
# Each mode holds the static test inputs at its own values so that it times
# only its own paths. The implementation mode leaves them free, so that the
# flow repairs the shift paths against the core clock as well.
switch $mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  mbist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports mbist_mode]
  }
}

# drivers and loads
if {![info exists ::env(OPALEYE_NO_PORT_DRIVER)]} {
  set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
}
set_load $port_load_ff [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set boundary $boundary_delay_ps($clock)

# The implementation mode times the static test inputs as ordinary inputs
# from the core clock, so that their large trees are built to one cycle.
# They count from the mean clock arrival like every other port, or hold
# repair after the tree would delay them by the whole insertion delay.
if {$mode eq "implementation"} {
  set_input_delay {*}$outside 0 [get_ports {test_mode scan_en mbist_mode}]
}

proc lane_inputs {outside boundary ports} {
  set_input_delay {*}$outside -max $boundary $ports
  set_input_delay {*}$outside -min 0 $ports
}
proc lane_outputs {outside boundary ports} {
  set_output_delay {*}$outside -max $boundary $ports
  set_output_delay {*}$outside -min 0 $ports
}

# dispatch
lane_inputs $outside $boundary [get_ports {disp_valid disp_data[*]}]
lane_outputs $outside $boundary [get_ports {disp_word_credit disp_track_credit disp_event_credit}]

# stub bank
lane_outputs $outside $boundary [get_ports {bank_ren bank_addr[*]}]
lane_inputs $outside $boundary [get_ports {bank_data[*]}]

# return
lane_outputs $outside $boundary [get_ports {ret_valid ret_data[*]}]
lane_inputs $outside $boundary [get_ports ret_credit]

# configuration
lane_inputs $outside $boundary [get_ports {cfg_valid cfg_copy cfg_addr[*] cfg_data[*]}]

# memory test
lane_inputs $outside $boundary [get_ports {mbist_valid mbist_write mbist_addr[*] mbist_data}]
lane_outputs $outside $boundary [get_ports mbist_fail]

# reset, synchronous to the lane clock
lane_inputs $outside $boundary [get_ports rst_n]

# scan chains
lane_inputs $outside $boundary [get_ports {scan_in[*]}]
lane_outputs $outside $boundary [get_ports {scan_out[*]}]
