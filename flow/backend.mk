# Settings of the clock tree, routing and final stages of both levels

# clock tree
# Port budgets follow the built tree, so timing repair moves after the SDC
# is read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export OPALEYE_SDC = $(SDC_FILE)
export OPALEYE_MACRO_CLOCK_BUFFER ?= BUFx24_ASAP7_75t_R
# the macros' row halo (1.08 um) and a micron more
export OPALEYE_MACRO_CLOCK_CLEARANCE = 2.16
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
# Repair after the tree stalled for over a thousand passes on the last few
# endpoints of the lane, so it stops at the worst fifth of the violations.
export TNS_END_PERCENT = 20

# reports
export SKIP_REPORT_METRICS = 1

# routing and final report
# ASAP7 has no antenna rules, so there is nothing for the repair to do.
export SKIP_ANTENNA_REPAIR = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
