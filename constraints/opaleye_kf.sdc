# Top level opaleye_kf: constraints of the modes func, shift and mbist (ps, fF)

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
  error "opaleye_kf.sdc: unknown mode $mode"
}
set root [expr {[info exists ::env(OPALEYE_ROOT)] ? $::env(OPALEYE_ROOT) : "."}]
source $root/constraints/opaleye_kf.vars.tcl

# clocks
# A flat netlist names the gate u_a.u_b where a hierarchical one names it u_a/u_b.
set gate_pins [get_pins -quiet $ctrl_gate_pin]
if {![llength $gate_pins]} {
  set gate_instance [string map {/ .} [file dirname $ctrl_gate_pin]]
  set gate_pins [get_pins -quiet "$gate_instance/[file tail $ctrl_gate_pin]"]
}
if {![llength $gate_pins]} {
  error "opaleye_kf.sdc: control clock gate output $ctrl_gate_pin not found"
}
if {$mode eq "shift"} {
  set clock scan_clk
  create_clock -name scan_clk -period $scan_period_ps [get_ports clk]
} else {
  set clock core_clk
  create_clock -name core_clk -period $core_period_ps [get_ports clk]
  # The control clock is the core clock through a gate that opens every other
  # cycle, so it keeps the core clock's high phase: edges 1, 2 and 5 of core_clk.
  create_generated_clock -name ctrl_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} $gate_pins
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
set core [at_mean_arrival $clock]
if {$mode eq "shift"} {
  set ctrl $core
} else {
  set ctrl [at_mean_arrival ctrl_clk]
}

# The implementation mode times the static test inputs as ordinary inputs
# from the core clock, so that their large trees are built to one cycle. They
# leave at the clock's source, because they also reach the root gates near the
# root. Their hold is not checked, because they never change while the clock
# runs, and a check against the built tree would delay them by its whole
# insertion delay.
if {$mode eq "implementation"} {
  set static [get_ports {test_mode scan_en mbist_mode}]
  set_input_delay -clock core_clk 0 $static
  set_false_path -hold -from $static
}

# In the flow's session with both corners loaded, the control clock takes the
# slow corner's latency up to its gate at the fast corner too, so every
# crossing between the core and control clocks looks up to 400 ps short of
# hold, and repair after the tree stalled on thousands of such endpoints. The
# flow leaves their hold to the sign-off modes, which time one corner at a time.
if {$mode eq "implementation" && [llength [get_clocks -quiet ctrl_clk]]} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
  set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
}

proc external {outside delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# candidate stream, west
external $core $external_delay_ps(cand) \
  [get_ports {cand_valid cand_data[*]}] [get_ports cand_ready]

# stub stream, west
external $core $external_delay_ps(stub) \
  [get_ports {stub_valid stub_data[*]}] [get_ports stub_ready]

# track stream, east
external $core $external_delay_ps(track) \
  [get_ports track_ready] [get_ports {track_valid track_data[*]}]

# AXI4-Lite control, south
external $ctrl $external_delay_ps(axi) \
  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}] \
  [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# status outputs
# ctrl_phase is sampled by the integrator's core-clock logic to align its AXI
# master, and mbist_done and mbist_fail by the tester on the core clock. All
# three come from flops, so half a core period outside is ample.
external $core $status_delay_ps {} [get_ports {ctrl_phase mbist_done mbist_fail}]

# scan chains
# The tester shifts at scan_clk. In the other modes the chains carry no data,
# but their ports keep a budget on the mode's clock so that every endpoint
# stays timed.
external $core $scan_delay_ps($clock) [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]

# A chain leaves its lane through a lockup latch that opens on the falling
# edge, so the half-cycle port budget is spent before the latch passes the
# bit. Outside shift the chains carry no data, so the setup check from the
# latches to the ports is dropped there, and their hold check stays. The
# latches exist once the chains are stitched after global placement.
set lockups [get_cells -quiet *_scan_lockup_*]
if {$mode ne "shift" && [llength $lockups]} {
  set_false_path -setup -from $lockups -to [get_ports {scan_out[*]}]
}

# For the same reason the setup check from the scan inputs is dropped outside
# shift. Those paths end in the lanes' timing views, which keep the scan
# input's setup arc whatever scan_en holds, and the shift mode times them on
# the scan clock.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# asynchronous inputs
# Both resets and mbist_start are asserted without regard to the clock and
# enter through two-stage synchronizers. The bound keeps each pin close to its
# first stage, and hold is not checked because no clock launches them.
set asynchronous [get_ports $asynchronous_inputs]
set_max_delay -ignore_clock_latency $async_max_delay_ps -from $asynchronous
set_false_path -hold -from $asynchronous
