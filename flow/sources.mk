# RTL file lists of both levels, packages first

RTL_DIR ?= $(OPALEYE_ROOT)/rtl
LANE_RTL = $(RTL_DIR)/opaleye_pkg.sv $(RTL_DIR)/kf_config_pkg.sv \
  $(RTL_DIR)/opaleye_clock_gate.sv \
  $(filter-out %/kf_config_pkg.sv,$(sort $(wildcard $(RTL_DIR)/kf_*.sv)))
TOP_RTL = $(RTL_DIR)/opaleye_pkg.sv $(RTL_DIR)/kf_config_pkg.sv \
  $(filter-out %/opaleye_pkg.sv %/kf_config_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
