# The top's third ECO pass (variant eco_pass3), on the second (variant eco)
#
# The second pass routes again only the nets that it changes, and some of
# those come out of the detailed router far longer than the estimate that its
# repairs were judged on: where the stub store's memories fill the channel
# between the lanes, a net whose load the pass had resized went from 92 to
# 272 um of wire, and its 35 loads from 131 to 589 ps of slew at SS; setup
# read +10.66 ps in the pass's own view and -27.6 ps at sign-off (top of run
# closure-12). The third pass is the second's script again, on the second's
# routed database and extracted wires, and changes fewer nets.

.PHONY: top-eco_pass3 top-eco_pass3-route top-eco_pass3-final
top-eco_pass3 top-eco_pass3-route top-eco_pass3-final: private override FLOW_CORES := $(FLOW_ECO_CORES)
$(eval $(call flow_eco_rules,top,opaleye_kf,$(FLOW_TOP_SETTINGS) $(FLOW_TOP_SDC),$(LANE_VIEWS)/kf_lane.gds,eco_pass3,top-eco-final,eco-final,eco,$(FLOW_TOP_ECO_SETTINGS) OPALEYE_ECO_GLOBAL_ROUTE=incremental,$(FLOW_TOP_ECO_MODES)))
