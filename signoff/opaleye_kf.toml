include = ["signoff/opaleye_kf.limits.toml", "signoff/opaleye_kf.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/opaleye_kf/results/asap7/opaleye_kf/base/1_2_yosys.v"
odb = "build/opaleye_kf/results/asap7/opaleye_kf/eco_pass3/6_final.odb"
gds = "build/opaleye_kf/results/asap7/opaleye_kf/eco_pass3/6_final.gds"

[timing]
max_delay_ns = 1.176

# Ports that the specification gives no budget (status, scan) get half a core
# period outside; in shift the stream budgets stay on the scan clock.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctrl_rst_n", "mbist_start"]
reason = "asynchronous pins, each sampled by a two-stage synchronizer on the ungated core clock"

[[mode]]
name = "func"
sdc = ["constraints/opaleye_kf.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/opaleye_kf.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/opaleye_kf.sdc"]
vars = { MODE = "mbist" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "kf_lane"
lef = "build/kf_lane/views/kf_lane.lef"
gds = "build/kf_lane/views/kf_lane.gds"
lib = { slow = "build/kf_lane/views/kf_lane_slow.lib", fast = "build/kf_lane/views/kf_lane_fast.lib", typical = "build/kf_lane/views/kf_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the project's own script"

[[coverage.exclude]]
module = "kf_kalman"
text = ["else if (p00_sum > 40'sd268435455)", "else if (p11_sum > 40'sd268435455)"]
reason = "P00 and P11 only ever shrink, because each gain is its PH times the positive reciprocal of S, so K0 PH0 and K1 PH1 are never negative and a sum never passes the 28-bit maximum of the old value. The in-range arm has its coverage point on the same line and drops out with it."

[[allow]]
what = "constant_output"
names = ["track_data[0]", "track_data[1]", "track_data[2]", "track_data[3]", "track_data[4]", "track_data[5]", "track_data[6]", "track_data[7]"]
reason = "the eight reserved bits of the track word, which the word format fixes at zero"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "the AXI4-Lite responses are always OKAY, as the interface document gives"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word-aligned and 16 bits wide, so the two low address bits, the upper half-word and its strobes are not read"

[[allow]]
what = "latch"
names = ["u_lane*_scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a lane, one per chain, inserted by flow/scan_stitch.tcl"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func", "mbist"]
reason = "scan inputs, held outside shift; in func and mbist scan_en is low, so no flip-flop selects them"
