# Lane abstract and the timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
load_design $stage.odb $stage.sdc

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# The model would count the port driver's own delay into every arc, and the
# clock's source latency belongs to the top.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/kf_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/kf_lane.lef
}
